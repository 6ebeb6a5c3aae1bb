release-1.2: both revisions released with the hold buffering taken back at its cause
=====================================================================================

Release 1.2 is the flow of ``recover-1`` with the tree builder's non-default
rule on the root nets kept (its attempt A5):

1. The scan chains are stitched along the clock tree's leaves once the tree is
   built (``flow/scan_order.tcl``), in the same 8 chains with the same ports.
2. The hold targets are 10 ps after the tree and at global route.
3. The tree's root nets keep the builder's rule (double spacing).
4. The clock leaves are tuned by threshold twins on a first global route,
   timed from a SPEF of its estimates, to 40 ps of register skew at SS
   (stage ``5_1_tune``).
5. The ECO runs a second round when its new route leaves the view under its
   margins.

It was made in two runs of the working checkout, each with ``build`` linked to
an empty folder, so that sign-off judged ``lock`` against the locked copy:

- step 1, ``make signoff`` at commit 1ed1d97, which renewed the record
  ``runs/signoff.csv`` (commit 0e68eb1);
- step 2, ``make signoff RELEASE=1`` at commit 6eeeb1e, the release run. Its
  ``record`` check compares its figures with those of step 1.

The commits between 1ed1d97 and 6eeeb1e change ``runs/signoff.csv``,
``signoff/pending`` (the row on the routed skew removed, since the target is
met) and the make target that the hand-off manifests name. An earlier step 1
at ef67c32, with the tree built without the root-net rule (attempt A4), is
summed up at the end.

Step 2: make signoff RELEASE=1, the release run
-----------------------------------------------

In the working checkout at 6eeeb1e, with a clean working tree::

    ln -sfn /var/cache/jamesonite/rel12c_build build    # an empty folder
    make signoff RELEASE=1

The run went from 21:06:36 to 23:30:12 UTC (2 h 24 min) without a break and
exited 0. Its result lines::

    signoff_base 0 SIGNOFF PASS jamesonite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff_drop 0 SIGNOFF PASS jamesonite_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both are ``signoff run --release`` (signoff 1.6d), with ``lock``, ``goals``
and ``record`` judged. ``record`` compared 18 figures of each revision with
runs/signoff.csv from step 1 and passed. Every figure in both revisions'
``report.json`` equals step 1's, apart from the bench's simulation time
(``rtl_simulation_s``). Not applicable: ``antenna`` (the kit has no antenna
rules), ``rebuilt``, ``levels`` and ``faults`` (nothing listed), and ``frozen``
for the base. All 22 own steps exited 0, and the worst-path log is
byte-identical to step 1's. Both hand-off manifests name ``make signoff
RELEASE=1`` and commit 6eeeb1e with a clean tree.

.. list-table:: Stages of the release run (end times, UTC; both revisions side by side)
   :header-rows: 1

   * - stage
     - base
     - drop
   * - synthesis to detailed placement
     - 21:13
     - 21:14
   * - clock tree, chains stitched along its leaves
     - 21:18
     - 21:19
   * - clock tuning on a first global route
     - 21:22
     - 21:23
   * - global route with repair
     - 21:26
     - 21:30
   * - detailed route (12 threads, taking turns; peak 25.5 and 26.3 GB)
     - 21:51 (23 min)
     - 22:19 (27 min, after waiting for the base's)
   * - ECO
     - 22:23 (3 min, after waiting for the drop's route)
     - 23:03 (first round 36 min with a new route of every net, second 3 min)
   * - fill, final reports, GDS
     - 22:25
     - 23:05
   * - hand-off views
     - 23:07
     - 23:08
   * - both ``signoff run --release`` and the own steps
     - 23:30
     -

CI (``.ci/run`` with an empty ``HOME`` on a clean clone) passed at 6eeeb1e in
11 min 47 s, while the release run was building.

Step 1: make signoff
--------------------

In the working checkout at 1ed1d97, with a clean working tree::

    ln -sfn /var/cache/jamesonite/rel12b_build build    # an empty folder
    make signoff

The run went from 18:46:29 to 21:04:54 UTC (2 h 18 min) and exited 0. Its
result lines::

    signoff_base 0 SIGNOFF PASS jamesonite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_drop 0 SIGNOFF PASS jamesonite_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All 22 of the project's own steps after them exited 0: the worst paths, the
four-state reset check, scan shift through every chain of both revisions,
SLVT share, the clock-tree design targets, utilization, the revision
comparison and the hand-off view checks.

.. list-table:: Stages of step 1 (end times, UTC; both revisions side by side)
   :header-rows: 1

   * - stage
     - base
     - drop
   * - synthesis to detailed placement
     - 18:52
     - 18:53
   * - clock tree, chains stitched along its leaves
     - 18:56
     - 18:57
   * - clock tuning on a first global route
     - 19:00
     - 19:02
   * - global route with repair
     - 19:05
     - 19:08
   * - detailed route (12 threads, taking turns; peak 25.5 and 26.2 GB)
     - 19:29 (23 min)
     - 19:57 (26 min, after waiting for the base's)
   * - ECO
     - 19:59 (3 min, after waiting for the drop's route)
     - 20:38 (first round 35 min with a new route of every net, second 3 min)
   * - fill, final reports, GDS
     - 20:01
     - 20:40
   * - hand-off views, then both ``signoff run --record`` and the own steps
     - 20:43 (views), 21:05 (all)
     -

The ECOs
--------

.. list-table:: The ECO's reports (``5_3_eco.rpt``; the drop's first round from ``5_3_eco_round1.rpt``)
   :header-rows: 1

   * - figure
     - base
     - drop, first round
     - drop, second round
   * - functional setup WNS at SS, routed and after (ps)
     - +23.5 and +7.9
     - +10.0 and +7.2
     - +7.2 and +7.2
   * - functional hold WNS at FF, routed and after (ps)
     - +2.8 and +5.4
     - -6.3 and +4.3
     - +4.3 and +5.6
   * - register skew of ``clk`` at SS, routed and after (ps)
     - 53.0 and 50.0
     - 57.8 and 49.9
     - 51.2 and 49.7
   * - threshold swaps (of them clock leaves)
     - 6 (1)
     - 73 (54)
     - 6 (5)
   * - cells added
     - 0
     - 2 (a slew buffer and a hold buffer)
     - 0
   * - nets routed again
     - 0
     - 59,340 (every net, its guides kept)
     - 0

The ECO swaps thresholds for hold as long as setup stays above its 3 ps
margin. On the base those swaps took setup from +23.5 ps (after the clock
tuning) to +7.9 ps, as its log shows, and sign-off read +7.92 ps.

Databases in several folders
----------------------------

- The base of this flow was also built stage by stage as attempt A5 of
  ``recover-1`` in a clone at ``/var/cache/jamesonite/r12/exp2``, with the
  margins set on the command line. Its chain report, tree and skew reports,
  ``route.guide``, global-route WNS, the routed DRC and antenna reports, every
  ECO timing report and the ECO report apart from its run time are
  byte-identical to step 1's, and so is the ECO's SPEF apart from its date
  line. DEF files written from the two ``5_3_eco.odb`` are identical. That
  clone's final database had been deleted, so fill and GDS were not compared
  there.
- The release run repeated both revisions in another build folder
  (``rel12c_build`` against step 1's ``rel12b_build``) under the same checkout
  path. The chain reports, ``route.guide``, the routed DRC reports,
  ``6_final.v`` and ``6_final.def`` are byte-identical, ``6_final.spef`` apart
  from its date line and the ECO reports apart from their run time. The GDS
  files differ only in their time stamps: KLayout's ``strmcmp`` finds no
  difference between the two GDS of either revision (exit 0), and does report
  one between the base's and the drop's GDS (``ERROR: Layouts differ``, exit 1).
- With the flow of attempt A4 (ef67c32), the base's final netlist and DEF were
  identical in a clone at a path of another length
  (``/var/cache/jamesonite/r12/second_folder_with_a_much_longer_path_name``),
  and both revisions' in ``exp2``. GDS files were not compared in any of
  these.

Figures
-------

.. list-table:: Sign-off's figures, base / drop
   :header-rows: 1

   * - figure
     - ``release-1.1``
     - release 1.2
   * - placed cells (at most 57,000 / 60,500)
     - 63,840 / 67,474
     - 55,182 / 58,005
   * - hold cells, the whole flow (at most 4,000)
     - 11,184 / 12,548
     - 2,511 / 3,079
   * - cell area (um2; goal below release-1.1's)
     - 8,948.6 / 9,477.2
     - 8,318.1 / 8,788.5
   * - power on the workload at SS (mW; goal below release-1.1's)
     - 88.9 / 91.2
     - 88.2 / 90.4
   * - of which SRAMs, estimated (mW)
     - 60.1 / 60.1
     - 60.1 / 60.1
   * - of which logic (mW)
     - 28.8 / 31.1
     - 28.2 / 30.3
   * - of which the clock network and leakage (mW)
     - 6.1 and 2.1 / 6.5 and 2.2
     - 6.1 and 2.0 / 6.6 and 2.1
   * - setup at SS, functional (ps; at least +3)
     - +6.9 / +17.8
     - +7.9 / +7.2
   * - hold at FF, functional and shift (ps; at least +5)
     - +8.0 / +5.7
     - +5.4 / +5.7
   * - port skew (ps; at most 46.9)
     - 17.5 / 17.5
     - 17.0 / 17.4
   * - clock-pin slew at TT (ps; at most 60)
     - 29.5 / 26.6
     - 26.3 / 26.0
   * - static IR drop, worst rail (%; at most 3)
     - 1.19 / 1.28
     - 1.19 / 1.26
   * - routed register skew at SS before the ECO's tuning (ps; at most 60)
     - 82 / 82
     - 53.0 / 57.8
   * - the same after the ECO's tuning (ps)
     - 49.6 / 49.5
     - 50.0 / 49.7
   * - the ECO's threshold swaps (of them on the clock)
     - 28 (28) / 89 (88)
     - 6 (1) / 79 (59) in two rounds
   * - sign-off's clock skew figure (ps)
     - 45.6 / 45.6
     - 46.5 / 46.1
   * - SLVT share (own step)
     - 9.1 / 10.3%
     - 10.5 / 11.9%
   * - routed wire (um)
     - 462,396 / 510,738
     - 460,991 / 501,119
   * - of it on M2, M3, M4 (um)
     - 87,906, 151,427, 66,186 / 91,002, 162,469, 73,469
     - 92,575, 154,718, 67,912 / 95,137, 165,403, 72,598
   * - of it on M5, M6, M7 (um)
     - 45,007, 83,523, 28,347 / 58,237, 87,481, 38,081
     - 46,017, 77,031, 22,738 / 55,688, 82,441, 29,852
   * - vias
     - 654,864 / 704,153
     - 613,189 / 652,016
   * - detailed route, peak memory
     - 39 and 40 min, 26.5 GB
     - 23 and 26 min, 26.2 GB
   * - ``make signoff`` wall clock
     - 3 h 3 min (release run)
     - 2 h 18 min (step 1); 2 h 24 min (release run)

Where the saving is
-------------------

Cells and cell area of each final database by kind, from
``scripts/cell_kinds.py`` on the release run's and release-1.1's
``6_final.odb`` (clock cells are the tree's buffers and the clock gates,
repair cells the resizer's ``rebuffer``, ``wire``, ``split``, ``load_slew``,
``clone``, ``input``, ``output`` and ``place`` cells; the totals equal
sign-off's placed cells and cell area)::

    openroad -no_init -no_splash -exit -python scripts/cell_kinds.py build/flow/base/6_final.odb build/flow/drop/6_final.odb

It stops with ``cell_kinds: FAIL: no database build/flow/base/nonexistent.odb``
and exit 1 on a missing database.

.. list-table:: Cells (um2), base / drop
   :header-rows: 1

   * - kind
     - ``release-1.1``
     - release 1.2
   * - flops
     - 8,754 (3,190.5) / 9,436 (3,439.1)
     - the same
   * - logic
     - 38,798 (4,355.8) / 39,854 (4,464.8)
     - 38,798 (4,355.9) / 39,854 (4,464.8)
   * - clock tree and clock gates
     - 1,314 (251.4) / 1,401 (269.6)
     - the same
   * - placement and timing repair
     - 3,790 (335.1) / 4,235 (387.8)
     - 3,805 (337.2) / 4,235 (389.5)
   * - hold cells
     - 11,184 (815.9) / 12,548 (915.9)
     - 2,511 (183.1) / 3,079 (225.5)

The whole saving is hold cells: 8,673 / 9,469 fewer, 632.8 / 690.4 um2. The
placed databases (``3_3_place.def``) are byte-identical to release-1.1's, and
the tree has the same cells and the same root-net rule; the leaves' threshold
flavors differ by the tuning on the first global route and by the ECO. Power on the workload fell by 0.6 / 0.7 mW, all of it in the
logic: a hold buffer on a scan input toggles with its neighbour's output in
functional mode.

.. list-table:: Hold cells at global route by the pin they serve, base / drop (``scripts/hold_cells.py`` on step 1's ``5_1_grt.odb``, FF)
   :header-rows: 1

   * - kind
     - ``release-1.1``
     - release 1.2, added after the tree
     - release 1.2, added at global route
   * - scan input
     - 7,427 / 8,184
     - 333 / 411
     - 16 / 14
   * - register data input
     - 1,767 / 2,226
     - 1,230 / 1,720
     - 137 / 64
   * - SRAM input
     - 612 / 640
     - 676 / 773
     - 10 / 8
   * - serving a scan input and another pin
     - 1,378 / 1,498
     - 103 / 88
     - 6 / 0
   * - total
     - 11,184 / 12,548
     - 2,342 / 2,992
     - 169 / 86

The ECO added no hold cell to the base and one to the drop. Of the base's 8,741
scan links 283 carry hold cells, all of them between flops on two different
clock leaves; 8,081 links join flops on one leaf and none of those needs a
hold cell. The SRAM inputs carry about a quarter of the hold cells (686 on the
base, 781 on the drop) for the model's 50 ps hold time; the SRAM model and
clock arrival were left as they are (``recover-1``).

The commands, from the repository root, with ``B`` the revision's flow folder::

    OR="setarch -R openroad -no_init -no_splash -exit -python scripts/hold_cells.py"
    $OR $B/4_1_cts.odb --since $B/3_3_place.odb
    $OR $B/5_1_grt.odb --parasitics global --since $B/4_1_cts.odb

Worst paths
-----------

The own step ``worst_paths`` printed them from sign-off's reports of step 1
(fanout, capacitance and slew columns left out, most of each path cut)::

    python3 scripts/worst_paths.py build/signoff/jamesonite build/signoff/jamesonite_drop

The release run's log is byte-identical.

``jamesonite``, worst setup path of the functional mode at SS (build/signoff/jamesonite/timing/func/SS/setup.rpt), slack +7.9 ps::

    Startpoint: u_sequencer.pipe_fold[14]_reg
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_datapath.tree_sum0[2][69]_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0010    0.4850 ^ u_sequencer.pipe_fold[14]_reg/CLK (SDFHx1_ASAP7_75t_R)
                           ...
        0.0001    1.2910 ^ u_datapath.tree_sum0[2][69]_reg/D (SDFHx1_ASAP7_75t_L)
                  1.2910   data arrival time

        0.9380    0.9380   clock clk (rise edge)
                           ...
        0.0009    1.3584 ^ u_datapath.tree_sum0[2][69]_reg/CLK (SDFHx1_ASAP7_75t_L)
       -0.0280    1.3304   clock uncertainty
        0.0000    1.3304   clock reconvergence pessimism
       -0.0315    1.2989   library setup time
                  1.2989   data required time
    -----------------------------------------------------------
                  1.2989   data required time
                 -1.2910   data arrival time
    -----------------------------------------------------------
                  0.0079   slack (MET)

``jamesonite``, worst hold path of the functional mode at FF (build/signoff/jamesonite/timing/func/FF/hold.rpt), slack +5.4 ps::

    Startpoint: u_leg1.mouth_select[4]_reg
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_leg1.read_data[89]_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0002    0.2493 ^ u_leg1.mouth_select[4]_reg/CLK (SDFHx1_ASAP7_75t_L)
                           ...
        0.0008    0.3087 v u_leg1.read_data[89]_reg/SI (SDFHx1_ASAP7_75t_L)
                  0.3087   data arrival time

        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0046    0.2888 ^ u_leg1.read_data[89]_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.0080    0.2968   clock uncertainty
        0.0000    0.2968   clock reconvergence pessimism
        0.0064    0.3033   library hold time
                  0.3033   data required time
    -----------------------------------------------------------
                  0.3033   data required time
                 -0.3087   data arrival time
    -----------------------------------------------------------
                  0.0054   slack (MET)

``jamesonite_drop``, worst setup path of the functional mode at SS (build/signoff/jamesonite_drop/timing/func/SS/setup.rpt), slack +7.2 ps::

    Startpoint: u_array.input_a[71]_reg
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_array.preadd.difference_q[84]_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0026    0.5162 ^ u_array.input_a[71]_reg/CLK (SDFHx1_ASAP7_75t_L)
                           ...
        0.0002    1.3528 v u_array.preadd.difference_q[84]_reg/D (SDFHx1_ASAP7_75t_L)
                  1.3528   data arrival time

        0.9380    0.9380   clock clk (rise edge)
                           ...
        0.0006    1.3723 ^ u_array.preadd.difference_q[84]_reg/CLK (SDFHx1_ASAP7_75t_L)
       -0.0280    1.3443   clock uncertainty
        0.0339    1.3781   clock reconvergence pessimism
       -0.0181    1.3600   library setup time
                  1.3600   data required time
    -----------------------------------------------------------
                  1.3600   data required time
                 -1.3528   data arrival time
    -----------------------------------------------------------
                  0.0072   slack (MET)

``jamesonite_drop``, worst hold path of the functional mode at FF (build/signoff/jamesonite_drop/timing/func/FF/hold.rpt), slack +5.7 ps::

    Startpoint: u_array.preadd.difference_q[7]_reg
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_datapath.alpha2_q[10]_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0004    0.2574 ^ u_array.preadd.difference_q[7]_reg/CLK (SDFHx1_ASAP7_75t_L)
                           ...
        0.0001    0.3031 v u_datapath.alpha2_q[10]_reg/SI (SDFHx1_ASAP7_75t_L)
                  0.3031   data arrival time

        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0013    0.2960 ^ u_datapath.alpha2_q[10]_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.0080    0.3040   clock uncertainty
       -0.0118    0.2922   clock reconvergence pessimism
        0.0051    0.2973   library hold time
                  0.2973   data required time
    -----------------------------------------------------------
                  0.2973   data required time
                 -0.3031   data arrival time
    -----------------------------------------------------------
                  0.0057   slack (MET)

The first step 1 (attempt A4)
-----------------------------

``make signoff`` at ef67c32, with the tree built without the root-net rule,
ran in the working checkout from 16:04:51 to 17:42:51 UTC on 2026-12-27
(1 h 38 min) and gave SIGNOFF PASS for both revisions, with ``lock`` judged
and all 22 own steps passing. Its figures, base / drop: placed cells 55,211 /
57,862, hold cells 2,530 / 3,035, cell area 8,321.5 / 8,767.9 um2, power
88.2 / 90.4 mW, setup +28.1 / +14.2 ps, hold +5.0 / +5.0 ps, port skew
22.2 / 16.5 ps, routed register skew before the ECO's tuning 74.6 / 58.6 ps.
The base's skew missed the 60 ps target, so the flow took the root-net rule
back (attempt A5 of ``recover-1``, 53.0 ps), and step 1 was made again. A4
routed in 11 and 13 min at 12 GB, and its base kept 20 ps more setup.

What is left
------------

- Hold at sign-off is +5.4 / +5.7 ps against the ECO's 5 ps. Routing lost
  7.3 and 16.3 ps of hold at FF from global route (+10.1 and +10.0 ps) to the
  routed database, and the ECO made it up, on the drop with a new route of
  every net (35 min) and a second round.
- About a quarter of the hold cells serve SRAM inputs, for the typical-only
  model's 50 ps hold time.
- GDS files were compared between the two builds of the working checkout
  only, not with a clone at another path.
