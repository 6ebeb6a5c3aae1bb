Runs
====

Each row is one run of the flow on the full design. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates. Before the clock tree it uses
ideal clocks and placement parasitics, so hold figures there are only a guide.
Overflow and DRC stay empty until a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - `base-1 <base-1.rst>`_
     - base
     - placement and setup repair
     - +2.3
     - 0
     - +30.9
     -
     -
     - 69,157
     - 10,033.9
   * - `base-2 <base-2.rst>`_
     - base
     - placement and setup repair
     - +2.4
     - 0
     - +24.4
     -
     -
     - 57,509
     - 8,900.8
   * - `sizing-p3 <sizing.rst>`_
     - base, 3 lanes
     - placement and setup repair
     - +6.1
     - 0
     - +31.9
     -
     -
     - 51,207
     - 8,162.6
   * - `sizing-p4 <sizing.rst>`_
     - base, 4 lanes
     - placement and setup repair
     - +0.3
     - 0
     - +30.3
     -
     -
     - 55,681
     - 8,794.0
   * - `drop-1 <drop-1.rst>`_
     - drop, 3 lanes
     - placement and setup repair
     - +2.3
     - 0
     - +30.3
     -
     -
     - 53,933
     - 8,618.9
   * - `drop-2 <drop-2.rst>`_
     - drop, 3 lanes
     - global route and repair
     - -90.9
     - -19,539
     - +5.0
     - 0
     -
     - 61,581
     - 9,344.5
   * - `drop-3 <drop-3.rst>`_
     - drop, 3 lanes
     - detailed route, fill and GDS
     - -100.0
     - -21,597.6
     - +13.0
     - 0
     - 0
     - 61,581
     - 9,344.5
   * - `base-3 <base-3.rst>`_
     - base, 3 lanes
     - routed, hold ECO, fill and GDS
     - +3.7
     - 0
     - +15.0 (FF -1.0)
     - 0
     - 0
     - 57,013
     - 8,468.9

   * - `base-4 <base-4.rst>`_
     - base, 3 lanes
     - detailed route (ECO stopped)
     - 0.0 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - 0
     - 51,007 (placed)
     -
   * - `drop-4 <base-4.rst>`_
     - drop, 3 lanes
     - detailed route
     - 0.0 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - 0
     - 54,193 (placed)
     -
   * - `base-5 <base-5.rst>`_
     - base, 3 lanes
     - routed, threshold ECO, fill, GDS, sign-off
     - +4.6
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 56,016
     - 8,449.3
   * - `drop-5 <base-5.rst>`_
     - drop, 3 lanes
     - routed, threshold ECO, fill, GDS, sign-off
     - -24.1
     - -85.0
     - -1.1 (FF)
     - 0
     - 1
     - 61,852
     - 9,180.6
   * - `closure-1 <closure-1.rst>`_
     - base, balanced tree
     - global route (from base-5's placement)
     - 0.0 (flow's view)
     - 0
     - -3.0 (flow's view)
     - 0
     -
     -
     -
   * - `closure-1 <closure-1.rst>`_
     - drop, first balanced tree
     - global route (from drop-5's placement)
     - -111.2 (flow's view, test-mode reset paths)
     -
     - -66.3 (flow's view)
     - 0
     -
     -
     -
   * - `closure-2 <closure-2.rst>`_
     - base, 3 lanes
     - routed, threshold ECO, fill, GDS, sign-off (SIGNOFF PASS)
     - +22.4
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 60,546
     - 8,741.8
   * - `closure-2 <closure-2.rst>`_
     - drop, 3 lanes
     - routed, threshold ECO, fill, GDS, sign-off (SIGNOFF OPEN)
     - -1.6
     - -1.6
     - +0.9 (FF)
     - 0
     - 0
     - 65,324
     - 9,376.7
   * - `closure-2 <closure-2.rst>`_
     - drop, ECO with setup swaps
     - the same routed database, ECO, fill, GDS, sign-off (SIGNOFF PASS)
     - +3.4
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 65,324
     - 9,376.7
   * - `eco-2 <eco.rst>`_
     - base-5's routed base
     - buffering ECO, route of the whole block from its guides
     - +1.2
     - 0
     - +1.7
     -
     - 0
     - 43 cells added
     -
   * - `release-1.0 <release-1.0.rst>`_
     - base, 3 lanes
     - make signoff RELEASE=1: routed, clock tuning, fill, GDS, release sign-off (SIGNOFF PASS)
     - +8.4
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 60,280
     - 8,698.0
   * - `release-1.0 <release-1.0.rst>`_
     - drop, 3 lanes
     - the same, with the buffering ECO (SIGNOFF FAIL)
     - -49.7
     - -347.7
     - +4.7 (FF)
     - 0
     - 0
     - 67,314
     - 9,544.1
   * - `grt-layers <grt-layers.rst>`_
     - release-1.0's drop after the tree
     - global route with resistance-aware layers, repair
     - +10.2
     - 0
     - +15.0 (FF)
     - 0
     -
     -
     -
   * - `closure-3a <closure-3.rst>`_
     - drop, 3 lanes
     - make signoff (the base passed): routed, ECO, fill, GDS, sign-off (SIGNOFF FAIL)
     - -0.03
     - -0.03
     - +5.7 (FF)
     - 0
     - 0
     - 64,142
     - 9,251.3
   * - `closure-3 <closure-3.rst>`_
     - base, 3 lanes
     - make signoff from a clean clone: routed, ECO, fill, GDS, sign-off (SIGNOFF PASS)
     - +4.0
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 60,141
     - 8,707.1
   * - `closure-3 <closure-3.rst>`_
     - drop, 3 lanes
     - the same run (SIGNOFF PASS)
     - +2.2
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 64,142
     - 9,251.3

   * - `rebuild-1 <rebuild-1.rst>`_
     - base, 3 lanes
     - make signoff of 4dc0483 in another folder (SIGNOFF FAIL: rtl)
     - +8.75
     - 0
     - +1.02 (FF)
     - 0
     - 0
     -
     -
   * - `rebuild-1 <rebuild-1.rst>`_
     - drop, 3 lanes
     - the same run (SIGNOFF PASS)
     - +3.49
     - 0
     - +8.98 (FF)
     - 0
     - 0
     -
     -
   * - `margins-1 <margins-1.rst>`_
     - base, 3 lanes
     - global route at 25 and 20 ps of margin, a8932e6
     - +25.1
     - 0
     - +19.3 (FF)
     - 0
     -
     -
     -
   * - `margins-1 <margins-1.rst>`_
     - drop, 3 lanes
     - the same
     - +25.3
     - 0
     - +20.0 (FF)
     - 0
     -
     -
     -

   * - `closure-4 <closure-4.rst>`_
     - base, 3 lanes
     - make signoff in the working checkout: routed, ECO, fill, GDS, sign-off (SIGNOFF PASS)
     - +3.1
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 63,858
     - 8,954.6
   * - `closure-4 <closure-4.rst>`_
     - drop, 3 lanes
     - the same run (SIGNOFF PASS)
     - +13.5
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 67,457
     - 9,464.5
   * - `release-1.1 <release-1.1.rst>`_
     - base, 3 lanes
     - make signoff RELEASE=1 in the working checkout: routed, ECO, fill, GDS, sign-off under the release bars (SIGNOFF PASS)
     - +6.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 63,840
     - 8,948.6
   * - `release-1.1 <release-1.1.rst>`_
     - drop, 3 lanes
     - the same run (SIGNOFF PASS after the record was renewed)
     - +17.8
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 67,474
     - 9,477.2
   * - `recover-1 <recover-1.rst>`_ (A4)
     - base, 3 lanes
     - routed, ECO in two rounds, GDS, sign-off in a scratch checkout (SIGNOFF PASS, no lock)
     - +28.1
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 55,211
     - 8,321.5
   * - `recover-1 <recover-1.rst>`_ (A4)
     - drop, 3 lanes
     - the same (SIGNOFF PASS, no lock)
     - +14.2
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 57,862
     - 8,767.9
   * - `release-1.2 <release-1.2.rst>`_, first step 1 (A4)
     - base, 3 lanes
     - ``make signoff`` at ef67c32 in the working checkout (SIGNOFF PASS, lock judged); the same databases as recover-1 (A4)
     - +28.1
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 55,211
     - 8,321.5
   * - `release-1.2 <release-1.2.rst>`_, first step 1 (A4)
     - drop, 3 lanes
     - the same run (SIGNOFF PASS, lock judged)
     - +14.2
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 57,862
     - 8,767.9
   * - `release-1.2 <release-1.2.rst>`_
     - base, 3 lanes
     - ``make signoff`` at 1ed1d97 (step 1), then make signoff RELEASE=1 at 6eeeb1e in the working checkout: routed, ECO, fill, GDS, sign-off under the release bars (SIGNOFF PASS), the same figures in both
     - +7.9
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 55,182
     - 8,318.1
   * - `release-1.2 <release-1.2.rst>`_
     - drop, 3 lanes
     - the same two runs (SIGNOFF PASS)
     - +7.2
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 58,005
     - 8,788.5
   * - `spares-1 <spares-1.rst>`_
     - base, 3 lanes
     - spares and the metal revision, ``make signoff-build-base`` in the working checkout, sign-off by hand (28 passed, ``record`` failed on moved figures)
     - +31.8
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 55,394
     - 8,346.3
   * - `spares-1 <spares-1.rst>`_
     - drop, 3 lanes
     - the same (29 passed, ``design`` read a stale copy of the RTL)
     - +15.3
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 58,333
     - 8,844.6
   * - `release-1.3 <release-1.3.rst>`_
     - base, 3 lanes, with spares
     - ``make signoff`` at a793bdc (step 1), then make signoff RELEASE=1 at f1bbf21 in the working checkout: routed, ECO, fill, GDS, sign-off under the release bars (SIGNOFF PASS)
     - +31.8
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 55,394
     - 8,346.3
   * - `release-1.3 <release-1.3.rst>`_
     - drop, 3 lanes, with spares
     - the same two runs (SIGNOFF PASS)
     - +15.3
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 58,333
     - 8,844.6
   * - `release-1.3 <release-1.3.rst>`_
     - base, ECO 1 in metal
     - the same two runs (SIGNOFF PASS)
     - +21.0
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 55,394
     - 8,346.3
   * - `release-1.3 <release-1.3.rst>`_
     - drop, ECO 1 in metal
     - the same two runs (SIGNOFF PASS; in step 1 its sign-off ran again alone, for memory)
     - +15.3
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 58,333
     - 8,844.6
   * - `speed-1 <speed-1.rst>`_
     - drop at 0.833 ns (1.2 GHz grade), release 1.3's RTL and flow
     - global route with repair
     - -26.9
     - -271.9
     - +10.1 (FF)
     - 0
     -
     - 60,329
     -
   * - `release-1.4 <release-1.4.rst>`_
     - drop at 0.833 ns, the grade's RTL (1.2 GHz grade)
     - step 1, ``make signoff-1200`` at 140609e: routed, ECO, fill, GDS, sign-off with ``--record`` (SIGNOFF PASS)
     - +5.4
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 59,794
     - 8,992.8

`spares-1 <spares-1.rst>`_ built both revisions with spare groups, and
`eco1-1 <eco1-1.rst>`_ made ECO 1 in metal on them. `eco1-2 <eco1-2.rst>`_ made
it again with the ECHO case registered. In its attempt B the drop's ECO layout
missed setup by 11.5 ps on the STATUS read path; in attempt C both ECO layouts
pass every sign-off check apart from ``record``, which has no row for them yet
(setup +21.0 / +15.3 ps, hold +5.2 / +5.8 ps). `clone-gds-1 <clone-gds-1.rst>`_ found both
revisions' GDS equal on every layer between checkouts at paths of other
lengths, and `drop-skew-1 <drop-skew-1.rst>`_ tried a tighter tune at global
route for the drop's routed skew (63.6 ps against 61.9, not kept).
`checks <checks.rst>`_ records each CI check of the flow failing on a bad
input. `sizing <sizing.rst>`_ chose the lane count and `outline <outline.rst>`_
froze the die from the drop's netlist.
`compare_revisions <compare_revisions.rst>`_ records the floorplan comparison of
the two revisions, and `clock_tree <clock_tree.rst>`_ the clock-tree measurements.
`signoff-base <signoff-base.rst>`_ records the whole sign-off list on the routed
base of ``base-3`` and the project's own scripts on its final database;
`base-5 <base-5.rst>`_ does the same for both revisions of the previous flow,
built by ``make signoff``, and `closure-2 <closure-2.rst>`_ for the current
one. `closure-1 <closure-1.rst>`_ judged the designed clock and scan-enable
trees before it, `notch <notch.rst>`_ found the cause of the drop's spacing
violation, `eco-1 <eco.rst>`_ tried the buffering ECO on the routed databases
of ``base-5`` and ``drop-5``, and `handoff <handoff.rst>`_ built and checked
the hand-off views. `clock-tune <clock-tune.rst>`_ diagnosed the routed trees of
``closure-2`` and tuned them by threshold twins, ``eco-2`` (in
`eco <eco.rst>`_) routed the buffering ECO clean, and
`release-1.0 <release-1.0.rst>`_ is the release run of both revisions.
`grt-layers <grt-layers.rst>`_ found why the drop lost 200 ps at global route
(layer assignment) and why synthesis did not repeat, and
`closure-3 <closure-3.rst>`_ was the run of record before: both revisions
SIGNOFF PASS from one ``make signoff``.
`rebuild-1 <rebuild-1.rst>`_ rebuilt closure-3's flow in another folder and
failed the base's RTL proof, whose cause is in `rtl-proof <rtl-proof.rst>`_;
`synth-folders <synth-folders.rst>`_ found why the netlist followed the folder,
and `margins-1 <margins-1.rst>`_ tried the derived margins at global route.
`closure-4 <closure-4.rst>`_ was the first run with the new layer builder, the
sorted synthesis and the derived margins: both revisions SIGNOFF PASS from
``make signoff`` in the working checkout. `release-1.1 <release-1.1.rst>`_ was
the run of record before: the release run of both revisions under ``--release``,
with the flow that repeats in any folder through global route.
`hold-cause <hold-cause.rst>`_ found where release-1.1's hold buffers were and
why its routed tree was skewed, and `recover-1 <recover-1.rst>`_ took most of
the buffers back and tried five ways at the routed skew. `release-1.2
<release-1.2.rst>`_ was the run of record before: the release run of both revisions
with recover-1's flow and its attempt A5, the root nets' rule kept.
`release-1.3 <release-1.3.rst>`_ is the run of record: the release run of the
base layers of both revisions with spares and of ECO 1 in metal on each.
`speed-1 <speed-1.rst>`_ built the drop at 0.833 ns with release 1.3's flow to
global route and grouped its failing paths, for the 1.2 GHz grade.
`release-1.4 <release-1.4.rst>`_ holds the 1.2 GHz grade's release: step 1 signed
off; its release run and release 1.3's rebuild are still to be made.
