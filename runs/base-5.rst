base-5 and drop-5: the second make signoff, to GDS and sign-off
===============================================================

``make signoff`` on a clean clone of commit 88cb787: the flow of ``base-4``
with registers kept through synthesis (the keep attribute on every
register, so that no equal registers are merged), both revisions side by
side. Synthesis, placement, clock trees, global and detailed routing ran in
that one command. The ECO stage did not: the rework of commits edfa928 to
13db41b failed on the base (below), the stage went back to threshold swaps
(commit 9457c64), and ``make -f flow/flow.mk gds`` then rebuilt the ECO,
fill, final database and GDS of each revision from its routed database with
``flow/eco.tcl`` and ``flow/flow.mk`` of that commit. ``make signoff-check``
ran the sign-off of both revisions and the project's own scripts on the
result. Nothing else in the clone differs from 88cb787.

Flow figures
------------

SS, functional mode, the flow's view (test inputs free) up to routing; the
final line is from ``6_final_timing.rpt`` (extracted parasitics, each mode as
sign-off holds its test inputs):

.. list-table::
   :header-rows: 1

   * - figure
     - base-5
     - drop-5
   * - cells after placement (taps and SRAMs not counted)
     - 50,902
     - 53,892
   * - utilization after placement (flow's report)
     - 46.9%
     - 49.7%
   * - setup WNS after the clock tree (ps)
     - -8.2
     - -12.9
   * - setup WNS at global route, before and after repair (ps)
     - -51.3, 0.0
     - -199.2, -35.0
   * - global-route overflow
     - 0
     - 0
   * - detailed route: violations, time
     - 0, 26 min
     - 1, 34 min
   * - routed, extracted: setup / hold WNS (ps)
     - +4.6 / -7.3
     - -24.1 / -7.4
   * - ECO: threshold swaps, hold WNS after (ps)
     - 31, -1.7
     - 89, -2.2
   * - final: setup SS / hold FF, func (ps)
     - +4.6 / -0.1
     - -24.1 / -1.1

The drop's one router violation is an M2 spacing to an obstruction at
(105.29, 137.61) um, on the west edge of the notch.

The drop misses setup by 24 ps. Its worst path at global route, from
``u_array.recombine.result_valid_reg`` to ``u_datapath.round_sum[2][43]_reg``,
is launched on the datapath's register tree at 467 ps and captured behind the
round-sum gate at 372 ps: the tree builder gives the gated branches three
buffer levels below their gate's input tree and the registers beside them
six. The same RTL with the registers merged by synthesis (``drop-4``) met
setup at global route, so the margin here is a few tens of picoseconds and
depends on the tree's draw.

The ECO rework
--------------

The stage was to buffer hold and slew misses and reroute what it touched.
On this run's base, from ``logs/5_3_eco.log`` of the first rework:

::

    eco: routed: setup WNS 4.6 ps, hold WNS -7.3 ps, slew violations 39
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_66582_/Y' and net '_30822_' ... found route to 1 pins, expected 2

and of the second (placement parasitics for slew, hold buffers from the
extracted timing):

::

    [INFO RSZ-0038] Inserted 10 buffers in 7 nets.
    eco: hold round 1, 82 endpoints buffered, hold WNS 2.0 ps
    eco: 92 cells new or resized, 5282 nets to reroute
    eco: repaired, before routing: setup WNS -16.4 ps, hold WNS 2.0 ps, slew violations 11
    [INFO DRT-0199]   Number of violations = 7029.
    [INFO DRT-0199]   Number of violations = 598.
    [ERROR DRT-1231] Pin u_array.queue\[243\]_reg/SE does not have access point
    eco: detailed route stopped (DRT-1231); routing every net again
    [INFO DRT-0199]   Number of violations = 16661.
    ...
    [INFO DRT-0199]   Number of violations = 598.

With the wires of every net removed, the router stalled at 598 violations
(metal spacing and shorts, mostly on M1 to M3) for more than 50 iterations and was stopped.
Rerouting after buffer insertion has therefore not closed on this design, and
the ECO is a threshold swap again. The slew misses it cannot reach stay open.

Sign-off
--------

``make signoff-check`` (``build/signoff/own/results.txt``), before the
pending list was brought up to date::

    signoff_base 1 SIGNOFF FAIL jamesonite (not signed off): 22 passed; failed: rtl, ir, slack, clocks; open: electrical; ...

``rtl``, ``ir`` and ``slack`` failed only on pending rows under which nothing
failed any more (``remove the row``), and ``clocks`` on such rows and on the
port skew. With the pending list brought up to date (commit 8399eaa and the
drop's routing row after it), ``signoff run`` of both configurations on the
same databases printed::

    SIGNOFF OPEN jamesonite (not signed off): 26 passed; open: clocks, electrical; ...
    SIGNOFF OPEN jamesonite_drop (not signed off): 25 passed; open: routing, slack, clocks, electrical; ...

The figures of the base:

.. list-table::
   :header-rows: 1

   * - check
     - base-3
     - base-5
   * - setup SS / hold FF (ps)
     - +3.7 / -0.98
     - +4.6 / +0.3
   * - RTL proof (registers)
     - 1,793 of 8,077 unproved
     - proved; 366 of 27,892 compare points on random cycles
   * - IR drop VDD / VSS
     - 3.72% / not reached
     - 1.31% / 1.00%
   * - clock-pin slew at TT (at most 60 ps)
     - 85.0 ps, 23 pins over
     - 57.1 ps
   * - port skew at SS (at most 46.9 ps)
     - 52.2 ps, 13 registers over
     - 47.9 ps, 15 of 772 over
   * - signal slew (at most 320 ps)
     - 75 to 88 pins over, 414 ps
     - 28 to 39 pins over, 514 ps
   * - power on the workload at SS
     - 87.4 mW
     - 87.9 mW
   * - DRC, LVS, routing, equivalence, gate simulation
     - pass
     - pass

The project's own scripts
-------------------------

From the same ``make signoff-check`` (``build/signoff/own/``), on the final
databases of both revisions::

    reset_xcheck: PASS
    scan_shift (base): 8761 scan flops in 8 chains, 5 plain flops; every chain 0 mismatches; PASS
    scan_shift (drop): 9443 scan flops in 8 chains, 5 plain flops; every chain 0 mismatches; PASS
    vt_share: PASS, SLVT share 9.4% (base) and 9.6% (drop) within the limit of 32%
    utilization: 49.8% (base) and 54.0% (drop) of 17398.5 um2, final cells with fill excluded
    compare_revisions: PASS, outline, pins, SRAMs and power grid are identical

Clock trees at SS, functional mode, extracted parasitics
(``scripts/clock_tree.py``)::

    base   clock      sinks SRAMs gates buffers levels  min ps mean ps  max ps skew ps OCV skew ps
           clk         8644    10    13    1024   7-13   337.4   388.1   447.4   110.0       154.8
           ring_clk     132     0     0      33      3   102.9   104.5   107.3     4.4        18.3
    drop   clk         9326    10    14    1118   7-13   376.5   420.5   499.3   122.8       168.6
           ring_clk     132     0     0      32      3   102.9   105.1   106.7     3.8        17.6

No SDC sets ``set_max_transition -clock_path``, so the script reads no
clock-path slew; sign-off's own clock-pin slew check covers it (57.1 ps at
TT on the base).
