closure-2: make signoff of both revisions with the designed trees
=================================================================

``make signoff`` on a clean clone of commit 1cf9560, with the designed clock
tree, the scan-enable tree, the repair margins, the notch keep-off and the
buffering ECO of ``closure-1``, ``notch`` and ``eco-1``. Before either ECO
stage began, the clone was brought to 408285b, whose only change to the flow
is the ECO's fallback to threshold swaps when its reroute does not close. The
drop's ECO stage did not finish in that run (below), so it was run again from
the same routed database with ``ECO_BUFFERS=0`` at 8163771, and finishing, GDS,
``make handoff`` and ``make signoff-check`` followed by make at 95f79ac. No
stage before the ECO was run twice, and the files that those stages read are
the same at all four commits.

Stages
------

Both revisions ran side by side with seven threads each, and their detailed
routes took turns with twelve.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - drop
   * - synthesis to the power grid
     - 2 min
     - 2 min
   * - global placement, scan, placement repair
     - 6 min
     - 6 min
   * - clock tree with balance and repair, tree report
     - 8 min
     - 8 min
   * - global route with repair
     - 6 min
     - 17 min
   * - detailed route
     - 26 min, 0 violations
     - 31 min, 0 violations
   * - ECO
     - 2 min, one threshold swap, after 32 min waiting for the drop's detailed route
     - see below
   * - fill, final timing, GDS
     - 6 min
     - 4 min

From synthesis to the base's GDS took 88 minutes.

Timing by stage
---------------

The functional mode as sign-off holds it, from the flow's reports: placement
parasitics after the tree, global-route parasitics after global route, and
extracted parasitics after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - base setup SS / hold FF (ps)
     - drop setup SS / hold FF (ps)
   * - clock tree, after repair
     - +1.8 / +10.2
     - +9.3 / +9.9
   * - global route, after repair
     - +10.3 / +13.8
     - +9.4 / -5.7
   * - routed, extracted (ECO's view)
     - +22.4 / -8.0
     - -1.6 / -1.3
   * - final
     - +22.4 / +2.9
     - -1.6 / +0.9

Global route had no overflow in either revision (24% and 25% of the M2 to M7
capacity in use). The hold margin of 15 ps cost 7,241 hold buffers after the
tree in the base and 8,492 in the drop, nearly all on scan links, and cells
after the tree went from 51,456 to 60,042 (base) and 53,935 to 63,840 (drop).
Utilization after the tree is 51.4% and 54.5%. The drop's hold at global route
fell from +10.4 to -5.7 ps in the last slew repair and reroute, on a scan link
whose capture clock (``u_datapath.first_word[9][47]_reg``) arrived 80 ps after
its launch.

Clock tree
----------

At the clock-tree stage, with placement estimates, both trees met their
design targets (``4_1_clock_tree.log``)::

    base  register skew at SS  33.8 ps   port registers 16.8 ps from the mean   clock-pin slew at TT 26.7 ps
    drop  register skew at SS  40.1 ps   port registers 20.2 ps from the mean   clock-pin slew at TT 27.0 ps

On the routed base, ``scripts/clock_tree.py`` read the final SPEF::

    clk         8644    10    13    1301  11-16   432.4   457.0   497.0    64.6       120.2
    register skew at SS                         60.0        64.6  MISSED (8634 registers, 432.4 to 497.0 ps)
    port registers from the mean at SS          25.0        12.9  met (0 of 759 over, mean 457.0 ps)
    clock-pin slew at TT                        45.0        55.8  MISSED (u_leg0.read_data[41]_reg/CLK)

The skew at the registers fell from 110.0 ps in ``base-5`` to 64.6 ps, and the
port registers sit within 12.9 ps of the mean, against 47.9 ps before. Skew
and slew grow from the estimate to the routed tree because the leaf nets are
routed on lower and slower layers than the M5 that the estimate assumes.

The drop's ECO
--------------

The drop's routed database missed setup by 1.6 ps at one SRAM write-data
input and hold by 1.3 ps. Two threshold swaps cleared the hold. The stage
then sized the setup path clear (+3.4 ps before routing) and added 8 cells,
which changed 18 nets. Its detailed route reroutes the whole block: the first
attempt stopped after 23 minutes with DRT-1231 on
``u_datapath.tree_sum1[0][77]_reg/SI`` at 294 violations, and the retry began
at 688. We stopped it there for time and ran the stage again with
``ECO_BUFFERS=0``, which writes the two swaps alone::

    eco:  198 s, eco func: setup WNS -1.6 ps, TNS -1.6 ps, hold WNS 0.9 ps, slew 0, capacitance 0, fanout 0
    eco:  217 s, eco shift: setup WNS 748.2 ps, TNS 0.0 ps, hold WNS 5.9 ps, slew 0, capacitance 0, fanout 0

The failing path runs from ``u_datapath.write_data[63]_reg`` (clock at
514 ps) through eight hold buffers and the long distribution to
``u_leg0.u_sram_a0.u_macro/wd_in[63]`` in the northwest leg (clock at
442 ps). The hold buffers serve the SRAM's 50 ps hold time at FF, which comes
from its typical-only model.

Sign-off
--------

``make signoff-check`` ran both configurations with ``--record`` and the
project's own scripts (``build/signoff/own/results.txt``)::

    signoff_base 0 SIGNOFF PASS jamesonite: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff_drop 0 SIGNOFF OPEN jamesonite_drop (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
    clock_tree_base 1
    clock_tree_drop 1

Every other step passed: the four-state reset check, scan shift through all
eight chains of both revisions, SLVT share (9.0% and 8.6%), utilization
(51.5% and 55.2% of the L's rows), the comparison of the two floorplans, and
the eleven hand-off checks (LEF against DEF, Liberty pins against the
netlist, Liberty timing at SS, TT and FF, the two abstracts compared). The
drop's open item was the setup miss above, listed in ``signoff/pending``.

Second attempt at the drop's setup miss
---------------------------------------

The ECO's swap stage now also tries the faster twin (RVT to LVT, LVT to SLVT)
of each cell on a failing setup path, kept only where hold keeps its slack
(commit 67e2caf). Run on a copy of the drop's routed database
(``build/eco2/drop``, the same ``5_2_route.odb``)::

    eco:  108 s, 2 threshold swaps, hold WNS 0.9 ps
    eco:  109 s, 1 setup threshold swaps, setup WNS 3.4 ps, hold WNS 0.9 ps
    eco:  173 s, threshold swaps suffice

Finishing and GDS followed by make, then ``signoff run --record`` of the drop
on that database (``-D flow=build/eco2``), the drop's own scripts and its
hand-off views and checks::

    SIGNOFF PASS jamesonite_drop: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    scan_shift_drop 0, vt_share_drop 0 (8.6%), utilization_drop 0 (55.2%), compare_revisions 0, clock_tree_drop 1
    handoff-check: check_lef, check_liberty_ports, check_liberty_timing at SS, TT and FF, compare_revisions_lef all 0

.. list-table:: Sign-off figures (drop: the rebuilt database)
   :header-rows: 1

   * - figure
     - base
     - drop
   * - setup WNS, func, SS (ps)
     - +22.4
     - +3.4
   * - hold WNS, FF (ps)
     - +2.9
     - +0.9
   * - port registers from the mean, SS (ps, at most 46.9)
     - 19.7
     - 41.0
   * - clock-pin slew, TT (ps, at most 60)
     - 55.8
     - 53.0
   * - worst signal slew, SS (ps, at most 320)
     - 316.6
     - 310.7
   * - IR drop VDD / VSS
     - 1.19% / 0.98%
     - 1.26% / 0.98%
   * - power on the workload, SS (mW)
     - 88.6
     - 91.1
   * - cells (taps and SRAMs not counted), cell area (um2)
     - 60,546, 8,741.8
     - 65,324, 9,376.7
   * - router and DRC violations
     - 0, 0
     - 0, 0

Against ``base-5`` and ``drop-5``, the base gained 17.8 ps of setup and its
slew and port-skew misses are gone. The drop's 24 ps setup miss, its hold miss,
the 241 ps clock-pin slew, the 55 ps port skew, the 896 ps scan-enable slew and
the notch's M2 spacing are all gone.

Not run, and weaknesses
-----------------------

- The drop's final database is not the product of one ``make signoff``: its
  ECO stage ran three times on the same routed database (buffering, stopped;
  swaps only, 1.6 ps short; swaps with the setup twins, PASS). The two reruns
  were make targets on that database, not a new run from synthesis.
- The drop's buffering ECO did not complete, so no run of this flow has yet
  inserted buffers on a routed database and routed clean (``eco-1`` routed the
  drop-5 database down to its one violation from before).
- ``scripts/clock_tree.py`` fails on both routed trees (``signoff/pending``).
  The drop's tree reads 148.4 ps of skew after routing against 40.1 ps
  estimated, with 126.5 ps of slew at the clock pin of
  ``u_datapath.u_gate_send.gate``: pads of one ``BUFx2`` were placed at their
  node and then legalized away in the denser drop. Sign-off's own clock checks
  (port skew, clock-pin slew at its 60 ps limit) pass in both revisions.
- The hold margin of 15 ps added about 7,000 to 8,500 hold buffers after the
  tree. A smaller margin was not tried in a full run.
