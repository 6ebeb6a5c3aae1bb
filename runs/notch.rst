notch: the drop's M2 spacing marker at the notch's west edge
=============================================================

The detailed route of run ``drop-5`` ended with one violation, and
sign-off reported it as ``routing rules/Metal_Spacing/M2``. The base of the
same run routed clean. From the drop's ``5_2_route_drc.rpt``::

    violation type: Metal Spacing
        srcs: obstruction:  obstruction: (30 in all)  net:_26652_
        bbox = (105.2870, 137.6100) - (105.3000, 137.6280) on Layer M2

The router was down to this one violation after its 7th iteration and kept
it to the last (``Number of violations = 1``), so it could not repair it.

Cause
-----

``initialize_floorplan`` models the notch as one obstruction on each of the
30 layers of the technology over (105.3, 105.3) to (210.6, 210.6) um. These
are the 30 obstruction sources of the marker. The M3 tracks run at
0.009 + n x 0.036 um, so the last M3 track west of the notch lies at
x = 105.273 um, 27 nm from the edge. An M3 wire there spans 105.264 to
105.282 um and keeps exactly the 18 nm minimum spacing, so the router takes
the track as free along the whole west edge of the notch. A via on that track
is too wide, though. The M2 pad of ``VIA23`` (+-14 nm in x) reaches
105.287 um, 13 nm from the obstruction, and the M4 pad of ``VIA34``
(+-20 nm) reaches 105.293 um, 7 nm from it against 24 nm.

In the drop, net ``_26652_`` runs from an XOR2 at (103.25, 171.18) um in the
northwest to an AND2 at (151.85, 103.95) um in the southeast leg. It climbs
this track on M3 from y = 104.805 to 137.619 um and drops to M2 there. From
``6_final.def``::

    NEW M3 ( 105273 104805 ) ( * 137619 )
    NEW M2 ( 104913 137619 ) ( 105273 * )
    NEW M2 ( 105273 137619 ) VIA23 ;

The stream file shows the same pad. We searched both final GDS files with
KLayout for any M2 to M7 shape closer to the notch than its layer's minimum
spacing. The drop has exactly one, the M2 of ``VIA_VIA23`` at
(105.259, 137.610) to (105.287, 137.628) um, 13 nm away. The base has none.
The sign-off DRC deck does not see the notch, so DRC passed on both.

The base has the same track and the same obstruction. None of its nets uses
the M3 track at x = 105.273 north of the notch corner. The only base shapes
within 40 nm of the notch are those of ``net7086`` on the M2 track at
y = 105.255 um below its south edge, 36 nm away. The drop's global route
filled the channel between the core edge (104.22 um) and the notch's west edge
(the record of run drop-2 found a full gcell there), so the router reached for
the last track in the drop. The base was clean because no net happened to need that
track, not because its geometry differed.

We checked the last track on the other routing layers against both inner
edges. On every other layer and edge, the last track that a wire can use
leaves its vias enough room. Gaps are to the notch, in nm, with the minimum
spacing in parentheses:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - last usable track (um)
     - wire gap
     - nearest via pad gap
   * - west (x = 105.3)
     - M3
     - 105.273
     - 18 (18)
     - 13 (18) M2 of VIA23, 7 (24) M4 of VIA34
   * - west
     - M5
     - 105.228 (105.276 too close)
     - 60 (24)
     - 49 (24) M4 of VIA45, 49 (32) M6 of VIA56
   * - west
     - M7
     - 105.232 (105.296 overlaps)
     - 52 (32)
     - 41 (32) M6 of VIA67
   * - south (y = 105.3)
     - M2
     - 105.255 (105.300 overlaps)
     - 36 (18)
     - 31 (18) M3 of VIA23
   * - south
     - M4
     - 105.228 (105.276 too close)
     - 60 (24)
     - 49 (24) M5 of VIA45
   * - south
     - M6
     - 105.232 (105.296 overlaps)
     - 52 (32)
     - 41 (24) M5 of VIA56

Fix
---

``flow/floorplan.tcl`` now puts an M3 obstruction over the last M3 track west
of the notch, right after the tracks are made. It is found from the M3 track
grid and spans x = 105.273 to 105.300 um, from the notch corner at y = 105.3
to the top of the die. A wire on the track would now overlap it, and the
next track at 105.237 um keeps 27 nm from it, with the via pads there 49 nm
(M2) and 43 nm (M4) from the notch. Below the corner, a wire on the old
track must end 18 nm short of the obstruction, so its last via sits on the M2
track at y = 105.255 um or the M4 track at 105.228 um, and its pads stay 38 nm
or more from the corner.

The floorplan is shared, so both revisions get the obstruction. Pins, ports,
the outline, the SRAMs and the power grid are unchanged. The channel loses
one of its 30 M3 tracks. The challenge pins on M4 still have four M3 tracks
under them (105.129 to 105.237 um). The KLayout technology of the stream
step has ``produce-blockages`` off, so nothing of it reaches the GDS.

Results
-------

We rebuilt the floorplan stages of both revisions from the netlists of
``drop-5`` and ``base-5`` with the new script. The DEF of each ``2_4_pdn``
differs from that of the run only by the new blockage::

    BLOCKAGES 1 ;
        - LAYER M3 RECT ( 105273 105300 ) ( 105300 210600 ) ;
    END BLOCKAGES

We then took both on through global placement and scan, and
``scripts/check_floorplan.py`` passed on each (the pdn database and
``3_2_scan.odb``)::

    drop: utilization 48.5% (8444.6 um2 of cells and taps over 17398.5 um2), target 48.0 +- 2.0%
    base: utilization 46.0% (7995.7 um2 of cells and taps over 17398.5 um2), target 45.0 +- 2.0%
    check_floorplan: pass

.. list-table::
   :header-rows: 1

   * - figure
     - drop-5
     - new floorplan
   * - M3 obstruction at the notch's west edge
     - none
     - (105.273, 105.300) to (105.300, 210.600) um
   * - last M3 track open at the west edge (um)
     - 105.273
     - 105.237
   * - closest M2 or M4 via pad on it to the notch (nm)
     - 13 (M2), 7 (M4)
     - 49 (M2), 43 (M4)
   * - detailed-route violations at the notch (drop)
     - 1
     - not routed

What was not run
----------------

Neither revision was routed in full with the new floorplan, and ``signoff``
was not run on it. We tried to route again only the nets near the notch on a
copy of the drop's routed database with the obstruction added, but did not get
a usable result. With the rest of the design in place, the router went past
8 GB in its first iteration even for 457 nets. Replacing the die with a
rectangular window also removes the notch obstructions, since they belong to
the die polygon. Cutting away the cells outside the window left nets that
failed the router's connectivity check (``DRT-0206``). The pending row
``jamesonite_drop:routing:rules/Metal_Spacing/M2`` stays until the next
``make signoff`` routes both revisions with this floorplan.
