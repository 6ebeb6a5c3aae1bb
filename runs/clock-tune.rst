clock-tune: the routed clk trees of closure-2, and tuning them after routing
============================================================================

``scripts/clock_tree.py`` missed its design targets on both routed trees of
``closure-2`` (register skew 64.6 ps on the base and 148.4 ps on the drop
against 60 ps; clock-pin slew 55.8 and 126.5 ps at TT against 45 ps), while
the same trees, estimated at the clock-tree stage, met them (33.8 and
40.1 ps of skew, 26.7 and 27.0 ps of slew). This record gives the diagnosis
and the second attempt at the targets. The first attempt is the designed
tree of ``closure-1`` and ``closure-2``; the third, the tree with halfway
buffers and this tuning together, is ``release-1.0``.

Where the routed tree departs from its estimate
-----------------------------------------------

The final databases of ``closure-2`` (``6_final.odb`` with ``6_final.spef``)
were read at SS in the functional mode, once with the SPEF and once with
placement estimates of several kinds, and the late arrival at every register
clock pin of ``clk`` was compared (SPEF less estimate):

.. list-table::
   :header-rows: 1

   * - parasitics
     - base skew (ps)
     - base difference, mean / sd / min / max (ps)
     - drop skew (ps)
     - drop difference, mean / sd / min / max (ps)
   * - SPEF of the routed layout
     - 64.6
     -
     - 148.4
     -
   * - placement, clock wires as M5 (the flow's estimate)
     - 35.0
     - -22.7 / 8.7 / -37.8 / +5.1
     - 39.0
     - -20.9 / 10.7 / -42.3 / +102.5
   * - placement, clock wires as M4
     - 37.9
     - -35.9 / 9.0 / -55.5 / -8.2
     - 41.3
     - -33.4 / 10.9 / -62.6 / +89.8
   * - placement, the platform's clock wire
     - 97.9
     - -45.9 / 10.8 / -136.9 / -13.3
     - 122.3
     - -45.4 / 14.0 / -150.4 / +79.2
   * - global route (``5_1_grt.odb`` routed again)
     - 51.3
     - -35.8 / 7.9 / -53.2 / -7.4
     - 68.1
     - -38.1 / 9.0 / -67.4 / +62.1

No wire model removes the spread: the estimate is about 20 ps slow on
average, and the routed arrivals scatter around it by 8 to 14 ps (one
standard deviation). Grouped by the leaf buffer that drives each register,
that scatter is all between leaves (standard deviation 9.1 ps on the base's
652 leaf nets and 14.3 ps on the drop's 720) and none inside one (0.3 ps).
It comes from the routed branch nets above the leaves, which the router
draws longer than their Steiner estimate.

The drop's late tail is 50 ``send_value`` registers behind the gate
``u_datapath.u_gate_send`` (574 to 635 ps against a mean of 520 ps). The
gate's tree spreads over 100 by 75 um, and one of its branch nets
(``clknet_4_2__leaf_u_datapath.send_clk``) fed three leaf buffers 20 to
40 um away from one BUFx12: it carried 36.6 fF and 4.7 kOhm of routed wire
(about 170 um for a Steiner length near 60 um), and its registers arrived
100 ps later than estimated. The gate itself was fed over 54 um from a leaf
buffer of ``datapath_clk``, and its clock pin had the 126.5 ps of slew at TT.
The base's worst clock pins (``u_leg0.read_data[*]_reg``) sit on one leaf net
of nine registers whose routed wire has 2.3 kOhm for a bounding box of
27 um. Every other leaf net of the base stays at 31 ps or less at SS.

Tuning after routing (attempt 2)
--------------------------------

Since the scatter is between leaf nets and fixed once the layout is routed,
``flow/clock_tune.tcl`` corrects it on the routed database, in the ECO
stage's repair session on the extracted parasitics, before any data-path
repair. Leaf buffers and the cells above them take their threshold twins
(same footprint and pins, so no wire moves): the leaf at the late end of the
range takes its faster twin, the leaf at the early end its slower one, and
where a leaf has no twin left that helps, the buffers above it are tried in
turn. A swap stays only if the leaf's end moves inwards, the whole range does
not grow, setup keeps 5 ps (or the worst slack already there) and hold 2 ps.
It stops at ``CLOCK_TUNE_SKEW`` (50 ps, 10 ps inside the target) or after
``CLOCK_TUNE_SECONDS`` (900 s).

Run on the routed databases of ``closure-2`` (``5_2_route.odb`` and its
``5_3_eco_input.spef``, three threads, ``ECO_BUFFERS=0``), and read back by
``scripts/clock_tree.py`` on the SPEF extracted from the written
``5_3_eco.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - base routed
     - base tuned
     - drop routed
     - drop tuned
   * - clock swaps
     -
     - 27
     -
     - 7
   * - register skew at SS (ps, target 60)
     - 64.6
     - 49.9
     - 148.4
     - 113.1
   * - port registers from the mean (ps, target 25)
     - 12.9
     - 13.0
     - 27.4
     - 27.4
   * - clock-pin slew at TT (ps, target 45)
     - 55.8
     - 54.5
     - 126.5
     - 126.5
   * - setup WNS at SS, functional (ps)
     - +22.4
     - +22.4
     - -1.6
     - +3.4
   * - hold WNS, functional (ps)
     - -8.0
     - -8.0
     - -1.3
     - -0.9
   * - time (s)
     -
     - 17
     -
     - 75

The base's skew is met with 27 swaps. Its slew is not, since a twin changes
the driver and not the wire. The drop stops at 113.1 ps: the late end is the
``send_value`` leaves, whose whole chain up to the gate is then on its
fastest twin, and their extra 100 ps lies in wire. The drop's setup miss of
-1.6 ps closed as a side effect: its capture register's leaf was at the early
end and took its slower twin. The ECO's threshold swaps then closed hold on
both (+2.9 and +2.2 ps in the ECO's own view).

What was not run
----------------

Neither tuned database went through finishing or sign-off here. In a whole
run the tuning is part of the ECO stage (``release-1.0``).

``scripts/clock_tree.py`` on a routed database without ``--spef`` extracted
the layout in its own session and read arrivals about 150 ps lower than the
SPEF of the same layout gave (277 to 399 ps against 432 to 482 ps on the
tuned base). That path was never used at sign-off, which passes each
revision's ``6_final.spef``; the script now fails on a routed database given
without its SPEF, and we have not found why the in-session extraction reads
lower.
