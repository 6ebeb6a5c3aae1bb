speed-1: where the 1.2 GHz grade of the drop stands with release 1.3's flow
===========================================================================

The drop was built at a core clock of 833 ps with release 1.3's flow,
floorplan, pins and spares, changing only the period and the port budgets
(``constraints/func_1200.sdc`` from ``scripts/grade_sdc.py``), from synthesis to
global route:

``make -f flow/grade_1200.mk build/flow/drop_1200/5_1_grt.odb THREADS=8``, on
2026-12-29 from 05:09 to 06:06 UTC (55 min), the RTL of release 1.3's drop
unchanged.

Timing below is the functional mode as sign-off reads it (scan_en and
test_mode low), at SS with the 5% derates, 28 ps of setup uncertainty and
propagated clocks. Parasitics come from the global routes stored in the
database. The groups come from ``scripts/speed_paths.py`` (every endpoint up
to the given slack, one path each, grouped by start and end register).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - what the stage shows
   * - synthesis
     - \-
     - \-
     - The netlist is byte-identical to release 1.3's drop (``1_synth.v``): the
       ABC speed script maps for delay and does not read the target between 833
       and 938 ps.
   * - placement (ideal clocks)
     - +0.3 ps
     - 0
     - 55,390 cells against release 1.3's 53,857; SLVT 9.8%. With ideal clocks the
       logic fits the period.
   * - clock tree, before repair
     - -147.7 ps
     - -19.6 ns
     - The worst endpoint is the gating check of ``u_gate_datapath.gate/ENA``,
       whose clock arrives about 110 ps from the root while its enable leaves a
       register at the leaves (the reset term of the gate, ``u_reset.delayed_rst_n``).
   * - clock tree, after repair
     - -45.1 ps
     - -2.55 ns
     - The repair resized 1,178 cells and inserted 86 buffers (one to split a
       load); 2,460 hold buffers;
       59,351 cells, cell area 9,167.5 um2 with taps.
   * - global route, before repair
     - -45.5 ps
     - -4.97 ns
     - No overflow (M2 40.0%, M3 42.9% of their resources).
   * - global route, after repair (``GRT_SETUP_MARGIN`` 25 ps)
     - **-26.9 ps**
     - **-271.9 ps**
     - 60,329 cells, SLVT 12.4%; hold +11.8 ps at SS and +10.1 ps at FF.

At global route 28 endpoints fail, one of them by more than 25 ps and none by
more than 50 ps; 194 more lie between 0 and +25 ps.

For scale, release 1.3's routed-for-938 ps drop timed at 833 ps on its own
global routes reads -79.7 ps, TNS -72.3 ns and 1,938 failing endpoints spread
over every unit (610 below -50 ps). The grade's repair at 833 ps takes all but
one group out of that list.

The clock tree
--------------

The tree is release 1.3's: BUFx12 clusters of at most 16 sinks, the SRAMs hung
on the register tree, pad buffers from ``CLOCK_PAD_FLOOR`` and the tuning at
global route. At the tree (``clock_tree.py``, SS, placement parasitics) the
registers' insertion delay is 515.0 to 555.6 ps, register skew 40.6 ps, port
registers within 16.5 ps of their mean (529.8 ps), clock-pin slew 33.6 ps at TT.
The tuning on the first global route brought the register skew from 65.0 to
36.3 ps with 28 swaps.

What the tree costs a path is the launch latency, late by 5%, less the capture
latency, early by 5%, less the pessimism removed on their common part. On the
failing paths the launch clock arrives at 511.9 to 529.5 ps and the capture
clock at 438.8 to 465.7 ps. The common part ends at the output of the datapath's
gate ``u_gate_datapath`` (about 190 ps), so only 24 ps of pessimism is removed,
and none on paths from the sequencer, which leaves the ungated tree before that
gate. The clock's net cost on the failing groups is 46 to 81 ps, of which about
40 ps is nominal skew (the accumulators sit behind a second gate,
``u_datapath.u_gate_tree*``, on a shorter branch) and the rest the derates on
about 300 ps of unshared tree.

Insertion delay is a planned figure of the grade's tree, not a result: the plan
keeps release 1.3's tree and its 515 to 556 ps at SS. A shallower tree would
lower the derates' share by about 10% of what it saves, a few ps a path, and it
would not move the failing group, whose deficit lies in its logic.

Failing paths by group at global route
--------------------------------------

Every endpoint up to +25 ps (the repair's margin), 222 in all. Depth is the
worst path's cells after the launch register; thresholds are its cells as
SLVT/LVT/RVT, the launch register included. Times are the group's means.

.. list-table::
   :header-rows: 1

   * - start -> end (register groups)
     - endpoints
     - worst (ps)
     - depth
     - SLVT/LVT/RVT
     - cells (ps)
     - wire (ps)
     - setup (ps)
     - launch (ps)
     - capture (ps)
     - pessimism removed (ps)
     - clock cost (ps)
   * - ``u_array.recombine.result_valid`` -> ``u_datapath.tree_sum1``
     - 39
     - -26.9
     - 22
     - 22/1/0
     - 681.3
     - 36.0
     - 27.4
     - 526.3
     - 447.0
     - 24.0
     - 55.3
   * - ``u_array.recombine.result_valid`` -> ``u_datapath.tree_sum0``
     - 37
     - -23.0
     - 22
     - 22/1/0
     - 682.0
     - 36.7
     - 27.7
     - 526.3
     - 451.8
     - 24.0
     - 50.5
   * - ``u_array.recombine.result_valid`` -> ``u_datapath.round_sum``
     - 28
     - -14.5
     - 22
     - 22/1/0
     - 685.2
     - 36.0
     - 23.7
     - 526.3
     - 455.9
     - 24.0
     - 46.4
   * - ``u_array.recombine.result_valid`` -> ``u_datapath.write_data``
     - 28
     - -12.1
     - 22
     - 22/1/0
     - 684.3
     - 36.0
     - 24.6
     - 526.3
     - 452.6
     - 24.0
     - 49.7
   * - ``u_sequencer.pipe_leaf`` -> ``u_datapath.tree_sum0``
     - 24
     - -9.2
     - 21
     - 21/1/0
     - 645.1
     - 43.2
     - 25.6
     - 525.3
     - 451.9
     - 0.0
     - 73.4
   * - ``u_sequencer.pipe_leaf`` -> ``u_datapath.tree_sum1``
     - 30
     - -9.0
     - 21
     - 21/1/0
     - 645.9
     - 39.8
     - 26.2
     - 525.3
     - 446.0
     - 0.0
     - 79.3
   * - ``u_sequencer.pipe_leaf`` -> ``u_datapath.write_data``
     - 14
     - +4.9
     - 20
     - 20/1/0
     - 648.3
     - 38.3
     - 26.6
     - 525.3
     - 451.2
     - 0.0
     - 74.1
   * - ``u_sequencer.pipe_leaf`` -> ``u_datapath.round_sum``
     - 8
     - +14.5
     - 20
     - 20/1/0
     - 649.8
     - 40.8
     - 26.3
     - 525.3
     - 458.5
     - 0.0
     - 66.8
   * - ``proof_ready`` (port) -> ``proof_data``
     - 4
     - +22.9
     - 8
     - 0/4/4
     - 364.5
     - 32.6
     - 18.4
     - 532.4
     - 459.9
     - 0.0
     - 72.5
   * - ``u_array.queue`` -> ``u_array.lanes.multiplier.stage1_q``
     - 4
     - +23.1
     - 13
     - 2/4/8
     - 682.2
     - 46.8
     - 21.6
     - 514.5
     - 448.9
     - 34.4
     - 31.3
   * - ``u_array.preadd.b_q``, ``difference_q`` -> ``u_array.queue``
     - 3
     - +24.1
     - 16
     - 8/2/7
     - 701.5
     - 12.1
     - 29.6
     - 522.0
     - 450.0
     - 34.4
     - 37.6
   * - ``tuple_data`` (port) -> ``u_ingest.head``
     - 1
     - +24.6
     - 5
     - 0/1/4
     - 201.9
     - 24.2
     - 28.1
     - 532.4
     - 463.9
     - 0.0
     - 68.5
   * - ``beat_value`` -> ``u_datapath.first_word``
     - 1
     - +24.7
     - 14
     - 8/2/5
     - 660.6
     - 34.0
     - 16.9
     - 529.5
     - 461.0
     - 0.0
     - 68.5
   * - ``u_sequencer.state`` -> ``u_datapath.send_value``
     - 1
     - +24.8
     - 13
     - 2/4/8
     - 633.6
     - 42.5
     - 30.2
     - 524.1
     - 450.2
     - 0.0
     - 73.9

By unit, the 28 failing endpoints are ``u_array -> u_datapath`` (25, worst
-26.9 ps) and ``u_sequencer -> u_datapath`` (3, worst -9.2 ps): all of them end
at the result's shared adder, in its accumulators and write register.

Where the worst path's time goes
--------------------------------

The worst path (``result_valid`` to ``tree_sum1[2][91]``, -26.9 ps) spends 71 ps
in the register's clock-to-output, 282 ps decoding the result's kind and
fanning its selects out over 124 bits (a buffer, an OR2, three buffers, an OR5
and an AND4 that fold the decode into the operand multiplexer, and two more
buffers), 370 ps in the shared M31 adder with its end-around carry, and 17 ps in
the ring's multiplexer. Every cell but one is SLVT already. The sequencer's
paths spend about 230 ps from ``pipe_leaf`` through its fanout and the
``write_add_first`` OR (a NAND2 here) into the same multiplexer.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - group
     - closes in
     - decision and reason
   * - ``result_valid``, ``result_tag`` -> accumulators and write register
     - RTL
     - The decode of the result's kind, set and first flag is registered beside
       the result, from the array's valid and tag a cycle early (the inputs of
       their registers in the recombination's second stage). Registers move
       across the decode; the loop keeps its cycles and the adder its single
       cycle. The threshold is spent (22 of 23 cells SLVT) and the repair has
       sized the path. Useful skew could give about 40 ps, by delaying the four
       gated subtrees of the accumulators, but that leaves the group at the
       routing loss seen in release 1.3's flow (up to 24 ps from global route to
       the extracted layout) and takes the same time from the accumulators'
       paths into the array (+55.5 ps). The decode and its fanout hold about
       280 ps of the path, so the registers free well over the deficit.
   * - ``pipe_leaf``, ``pipe_fold`` -> accumulators and write register
     - RTL
     - ``write_add_first`` becomes a register of its own, loaded from the pipes'
       stage before the last, so that the operand select leaves a register and
       not an OR of two. ``write_negate`` is a register already. Same reasons
       as above; the OR and the fanout ahead of it sit on a -9.2 ps path.
   * - clock gate ``u_gate_datapath``, enable from the reset
     - implementation
     - The worst endpoint before the tree's repair (-147.7 ps). The repair takes
       it up: at global route the gate's check is not among the endpoints
       within +25 ps.
   * - ports (``proof_ready``, ``tuple_data``), array, ``beat_value``,
       ``u_sequencer.state``
     - implementation
     - At +22.9 ps or more at global route. The flow's repair holds them there,
       and the closure ECO on the routed database takes up what routing costs.
       No change.

Nothing else of the design comes within 25 ps, so no placement regions,
bounds or useful skew are planned; if routing shows a group that the closure
ECO does not take up, it is decided from that run's paths.
