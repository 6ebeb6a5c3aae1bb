eco-1: buffer and sizing ECO on the routed base-5 and drop-5
=============================================================

The ECO stage now repairs slew, hold and setup with new and resized cells
and reroutes what it changed, instead of threshold swaps alone. It runs in
two OpenROAD sessions. The first extracts the routed database and writes its
SPEF. The second reads that SPEF at both corners and reports each mode as
sign-off holds its test inputs. It then swaps thresholds on failing hold
paths and runs ``repair_design``, ``repair_timing -setup`` (sizing, threshold
and pin swaps, no new buffers) and ``repair_timing -hold``. New and resized
cells are legalized with every other cell locked. The wires of each net whose
pins, cells or places changed are removed, and the stage closes the
incremental global route and runs ``detailed_route``. The database is written
before it is extracted again, because extraction drops the router's patches
from its session. ``5_3_eco.rpt`` holds the before and after figures and the
counts.

Both runs started from the sign-off databases of base-5 and drop-5
(``5_2_route.odb`` and ``5_2_route_drc.rpt``, linked into
``build/eco_dev/REV``), with::

    make -f flow/flow.mk build/eco_dev/drop/5_3_eco.odb OUT_DIR=build/eco_dev/drop REV=drop \
      THREADS=6 -o build/eco_dev/drop/5_2_route.odb

and the same for the base.

Drop
----

This run used the first version of the script, with a hold margin of 5 ps,
and it required zero router violations. From ``logs/5_3_eco.log``::

    eco:   52 s, routed func: setup WNS -24.1 ps, TNS -85.0 ps, hold WNS -7.4 ps, slew 140, capacitance 0, fanout 0
    eco:  107 s, 42 threshold swaps, hold WNS -1.1 ps
    [INFO RSZ-0034] Found 52 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 41 buffers in 53 nets.
    [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0043] Swapped pins on 15 instances.
    eco:  227 s, setup repair: setup WNS 0.2 ps
    [INFO RSZ-0046] Found 226 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 228 hold buffers.
    eco:  241 s, 269 cells added, 2 resized
    eco:  245 s, 583 nets to route
    [INFO DRT-0199]   Number of violations = 1610.
    [INFO DRT-0199]   Number of violations = 241.
    [INFO DRT-0199]   Number of violations = 206.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 03:27:40, elapsed time = 00:37:44, memory = 24796.18 (MB), peak = 26678.71 (MB)
    Error: eco.tcl, 324 eco: 1 router violations remain (build/eco_dev/drop/5_3_eco_drc.rpt)

The 583 nets routed clean. The one violation left is the one that the routed
database already had: an M2 spacing of net ``_26652_`` to the notch's
obstruction at x = 105.3 um. That net runs from ``_63028_`` at (103.2, 171.2)
um around the notch's corner to ``_63029_`` at (151.8, 104.0) um. The router
moved the violation from y = 137.61 to y = 156.51 um but did not clear it in
36 more iterations. The stage now accepts as many router violations as
``5_2_route_drc.rpt`` lists and no more. The run took 46 minutes, 38 of them
in detailed routing.

The 228 hold buffers came from the 5 ps margin. The flow's view of hold
(test inputs free) was at -1.1 ps after the swaps, so the margin is now 2 ps.
The database was not written, so there are no extracted figures after the
ECO. The resizer's own figures before routing were +0.2 ps setup and +5.0 ps
hold, with new nets counted as pin loads only.

Base
----

The current script, from ``logs/5_3_eco.log``::

    eco:   43 s, routed func: setup WNS 4.6 ps, TNS 0.0 ps, hold WNS -7.3 ps, slew 39, capacitance 0, fanout 0
    eco:   58 s, routed shift: setup WNS 740.7 ps, TNS 0.0 ps, hold WNS -1.6 ps, slew 39, capacitance 0, fanout 0
    eco:   82 s, 14 threshold swaps, hold WNS -0.1 ps
    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 33 hold buffers.
    eco:  172 s, 43 cells added, 0 resized, 0 removed
    eco:  176 s, 86 nets to route
    [INFO DRT-0199]   Number of violations = 447.
    [INFO DRT-0199]   Number of violations = 165.
    [ERROR DRT-1231] Pin u_datapath.tree_sum1\[0\]\[76\]_reg/SI does not have access point
    eco: 1944 s, DRT-1231 on u_datapath.tree_sum1\[0\]\[76\]_reg/SI, wires of its cell removed
    [INFO DRT-0199]   Number of violations = 681.
    [INFO DRT-0199]   Number of violations = 335.
    [INFO DRT-0199]   Number of violations = 324.
    [INFO DRT-0199]   Number of violations = 169.
    [INFO DRT-0199]   Number of violations = 164.
    Error: eco.tcl, 346 eco: 164 router violations, 0 before (build/eco_dev/base/5_3_eco_drc.rpt)

DRT-1231 stopped the first route in its third iteration, 27 minutes in, on a
flop that no edit had touched. The stage removed the wires of that flop's
nets and routed again, and the second route passed that point. It then
stayed at 164 violations from its fifth iteration to its fortieth. Of these,
150 are metal spacing (103 on M2, 52 on M1), and 147 involve clock nets with
the tree's non-default rule (``clknet_0_*``, ``clknet_1_*``, ``delaynet_*``
and the gated clocks), mostly against the VDD and VSS rails. None of those
nets had changed. The router's first iteration costs as much CPU as the
whole route of base-5 did (1:13 h against 1:23 h), so it rips up and routes
every net again, clock trunks included, and here it could not put the trunks
back clean. We have not found why the drop's trunks came back clean and the
base's did not. The run took 64 minutes.

Fallback
--------

A route that stops or leaves more violations than the routed database had now
no longer stops the flow. The stage writes the threshold swaps alone onto a
fresh copy of ``5_2_route.odb``, as the earlier stage did, and says so in the
report (``database written: threshold swaps only``). We ran that branch on
the base with the router replaced by an error in a scratch copy of the
script::

    eco:  205 s, DRT-1231 on u_datapath.tree_sum1\[0\]\[76\]_reg/SI, wires of its cell removed
    eco:  205 s, detailed route stopped (DRT-9999)
    eco:  206 s, buffers not routed clean, threshold swaps only written

The written database had the same 63,658 instances as the routed one, 14 of
them on their threshold twin, none moved, and the wires of all 57,379 routed
nets.

Figures
-------

Routed figures are in functional mode as sign-off holds it, worst of both
corners. Nothing after the ECO was extracted, so the columns after repair are
the resizer's figures before routing, in the flow's view (test inputs free)
and with new nets counted as pin loads only:

.. list-table::
   :header-rows: 1

   * - figure
     - drop routed
     - drop after repair
     - base routed
     - base after repair
   * - setup WNS (ps)
     - -24.1
     - +0.2
     - +4.6
     - +4.6
   * - hold WNS (ps)
     - -7.4
     - +5.0
     - -7.3
     - +2.0
   * - slew violators (pins)
     - 140
     - not read
     - 39
     - not read
   * - cells added / resized
     -
     - 269 / 2
     -
     - 43 / 0
   * - nets routed again
     -
     - 583
     -
     - 86
   * - router violations
     - 1
     - 1
     - 0
     - 164

What was checked and what was not
---------------------------------

The router-violation check was seen to fail on both runs above. The
violator count fails on a listing with a ``(VIOLATED)`` line outside a
``max slew``, ``max capacitance`` or ``max fanout`` section. No buffered
database was written, so neither ``flow/finish.tcl`` nor sign-off has read
one, and the slew on the drop's scan-enable pins after the ECO is unknown.
The pass-through branch (nothing to repair) and the branch where the swaps
alone suffice did not run, since neither revision passes after the swaps.

eco-2: buffers routed clean by a route of the whole block from its guides
=========================================================================

Both reroutes of ``eco-1`` that stalled began from the old wires of a routed
block: the router read them back, and its first iteration cost as much as a
whole route while leaving clock nets with the tree's non-default rule in
spacing violations against the rails. The block's own first route, from its
guides, had ended clean. So the stage (``ECO_REROUTE=all``, the default) now
closes the incremental global route, which gives the changed nets their
guides, removes every signal wire, and routes the block again from its
guides with up to 64 iterations, as the route stage does. ``ECO_REROUTE=changed``
keeps the old way.

The run repeated the base trial of ``eco-1`` on the same routed database
(base-5's ``5_2_route.odb``) at commit 6baa9eb, with eight threads and the
clock tuning off (``CLOCK_TUNE_SKEW=0``), while ``make signoff`` of
``release-1.0`` ran beside it::

    make -f flow/flow.mk build/eco_demo/base/5_3_eco.odb OUT_DIR=build/eco_demo/base REV=base \
      THREADS=8 CLOCK_TUNE_SKEW=0 -o build/eco_demo/base/5_2_route.odb

From ``logs/5_3_eco.log``::

    eco:   93 s, 14 threshold swaps, hold WNS -0.1 ps
    eco:  184 s, repair_design: 10 buffers
    eco:  201 s, hold repair: 33 buffers, hold WNS 2.0 ps
    eco:  205 s, 43 cells added, 0 resized, 0 removed
    eco:  211 s, 57422 nets to route
    [INFO DRT-0199]   Number of violations = 16398.
    [INFO DRT-0199]   Number of violations = 2161.
    [INFO DRT-0199]   Number of violations = 1425.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:28:35, elapsed time = 00:44:14, memory = 23352.52 (MB), peak = 26181.20 (MB)
    eco: 3002 s, detailed route: 0 violations, 0 before
    eco: 3084 s, eco func: setup WNS 1.2 ps, TNS 0.0 ps, hold WNS 1.7 ps, slew 13, capacitance 0, fanout 0
    eco: 3100 s, eco shift: setup WNS 741.9 ps, TNS 0.0 ps, hold WNS 2.3 ps, slew 13, capacitance 0, fanout 0

The 43 new cells and the 14 threshold swaps routed with no violation, and the
database was written (``database written: buffers, sizing and reroute``).
Its figures after a new extraction, in each mode as sign-off holds it:

.. list-table::
   :header-rows: 1

   * - figure
     - base-5 routed
     - after eco-2
   * - setup WNS, functional (ps)
     - +4.6
     - +1.2
   * - hold WNS, functional / shift (ps)
     - -7.3 / -1.6
     - +1.7 / +2.3
   * - slew violators (pins)
     - 39
     - 13
   * - router violations
     - 0
     - 0
   * - cells added
     -
     - 43
   * - run time
     -
     - 52 min, 44 of them in detailed routing

The route of the whole block cost 3.4 ps of setup (the old wires are not
kept), and 13 slew violators were left: ``repair_design`` at a margin of 10%
sees new nets as pin loads only (EST-0027), and 13 pins came out over the
limit once routed. A first run of the same command, started at the same
commit, also routed to 0 violations (the same seven counts) and then stopped
on a Tcl error, because the script was edited while it ran; OpenROAD reads
its script as it goes. The report's row ``register skew of clk`` reads
``0.0`` in both columns when the tuning is off.

Not run: finishing and sign-off on this database, which is base-5's, built
by an older flow.
