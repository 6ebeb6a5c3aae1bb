Jamesonite-GKR design review
============================

The plan was reviewed before design work. Every fault below was shown with a concrete
failing case, and the plan was changed as the fix column says. The last column gives
the state of the covering test or run. Bench runs are named as in the testbench
description, and "every bench run" means all twelve, where the RTL assertions of the
sequencer and the leg interfaces are active. The bench figures are at the configured
three lanes unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 24 10

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 1
     - ``L_t`` is scaled by ``lambda^t`` in place, so the end-of-layer word for trees 1
       to 3 is ``lambda^t L_t(r)``. The engine has no inverter, and with ``lambda`` = 0
       the value is lost. Every proof fails from layer 1 on.
     - serious
     - The end-of-layer message is defined as ``lambda^t L_t(r)`` and ``R_t(r)``, and
       the verifier divides. A zero ``lambda`` is protocol error 2.
     - Model's pytest (its verifier accepts the model's proof and rejects every
       single-beat change). ``workload`` run (every proof beat against the model).
       ``lambda_errors`` run (``lambda`` = 0 gives ABORT code 2 and STATUS.error).
     - passes in the model's pytest, ``workload`` and ``lambda_errors``
   * - 2
     - After the roots and layer-1 entries nothing supplies ``r_1``. The engine expects
       ``lambda_1``, takes the line challenge as a wrong-kind beat and stops every
       segment.
     - serious
     - After the layer-1 entries, and after each layer end but the last, the engine
       takes a line challenge and ``lambda`` in one turnaround.
     - Model's pytest and the ``workload`` run (full message order). ``lambda_errors``
       run (LAMBDA where the first line challenge is due gives ABORT code 1).
     - passes in the model's pytest, ``workload`` and ``lambda_errors``
   * - 3
     - The tree builder reads ``A_t`` and ``B_t`` in one cycle, but both sit in one leg
       with one read bus, so two wrappers drive the bus together.
     - minor
     - The two children of a node are read in consecutive cycles.
     - ``workload`` run (every root and layer-1 entry matches the model). Assertions of
       one read a leg a cycle in the sequencer and one read a bus in the leg interface,
       on every bench run.
     - passes in every bench run
   * - 4
     - At P = 5 two four-slot scalar jobs complete in one cycle while recombination
       releases one. At P = 3 a nine-slot job starting on lane 1 or 2 issues over four
       cycles.
     - minor
     - One fingerprint job of 8 slots (12 in the drop) per tuple, and at P = 3 every job
       starts on lane 0. The slot ledger grants a job only where it fits in a
       three-cycle issue window. The drop's twelve-slot job at P = 3 gets a four-cycle
       window and an array latency of 11, which brings the fold to 15 cycles
       (Jamesonite-GKR specification, section Multiplier array).
     - The bench at P = 3, 4 and 5 with the same proof, for both revisions
       (``make bench-lanes`` and ``make bench-drop-lanes``, recorded in
       ``drop-bench``).
     - passes in ``drop-bench`` at P = 3, 4 and 5, both revisions
   * - 5
     - The scoreboard holds only evaluation reads. At P = 4 the root of tree 0 reads
       ``B_0`` word 254 five cycles before layer-1 entry 1 is written there, and eq
       doublings 3 and 4 read words not yet written.
     - serious
     - The scoreboard holds every SRAM read against every pending write to that word.
     - ``stress`` run (answers after 0 cycles, back-pressure on every link). Assertion
       that no SRAM read hits a word with a write in flight, on every bench run.
     - passes in ``stress`` and every bench run
   * - 6
     - ``rst_n`` after tuple 600, during a pending round challenge, or after a protocol
       error. The router and the transcript keep the old segment's beats, and the next
       segment takes them or deadlocks.
     - serious
     - START beat with the segment number. With no segment running every tuple and
       challenge beat is accepted and dropped. An error sends ABORT. Row 17 completes
       this fix.
     - ``core_reset`` run (``rst_n`` mid-ingest, with a round challenge pending, and with
       ``proof_valid`` held against ``proof_ready`` low, each followed by a clean
       segment). ``protocol_errors`` run (wrong-kind beat, kind 0, wrong segment bit).
     - passes in ``core_reset`` and ``protocol_errors``
   * - 7
     - The ring has no ready. After an asynchronous ``ring_rst_n`` the node's
       synchronizer drops the flits of the first two ring cycles, and a node that leaves
       reset a cycle after the master loses its first flit.
     - serious
     - ``ring_rst_n`` is synchronous to ``ring_clk`` and common to the master and all
       nodes. The node takes a flit in the first ring cycle after the reset ends.
     - ``ring_reset`` run (an access in the first ring cycle after ``ring_rst_n``, alone
       and mid-traffic).
     - passes in ``ring_reset``
   * - 8
     - ``rst_n`` during a register write in the crossing. The core performs the write,
       resets, leaves reset with the request still high and performs it again, while the
       ring reports busy. A read can return a word cleared by the reset.
     - minor
     - ``rst_n`` lasts at least four ring cycles. The core acts only on a request that
       rises after its reset ends. Read data comes from a hold register that no reset
       clears.
     - ``reset_crossing`` run (``rst_n`` asserted in each cycle of a crossing access, at
       the minimum length, from random flop values).
     - passes in ``reset_crossing``
   * - 9
     - A clock gate whose enable is low during reset keeps the flops behind it from
       their synchronous reset, and an unknown tag reaches recombination after reset.
     - minor
     - The ``clock_gate`` wrapper passes the clock while its domain is in reset.
     - Four-state reset check (no control output unknown after reset, with a gate
       model that gives no edge on an unknown enable). Its broken copy with the gate
       shut in reset must fail.
     - passes in ``reset_xcheck`` (three runs, and the broken copy is caught)
   * - 10
     - A 257th tuple of one set overwrites a leaf, and a short set leaves a stale leaf,
       with no error.
     - minor
     - A 257th tuple of a set, or a set field outside the four sets, is a protocol error
       (codes 3 and 4).
     - ``ingest_errors`` run (257 tuples in one set give ABORT code 3, then a clean
       segment). ``protocol_errors`` run (set fields of 5 and 7 give code 4).
     - passes in ``ingest_errors`` and ``protocol_errors``
   * - 11
     - The sizing rule compares the synthesized count with 50,000, which already
       includes placement repair. It picks P = 5 and lands 10% over the specified
       placed size.
     - serious
     - P is set from the placed count (after repair, before the clock tree) against
       50,000 for the base.
     - ``sizing`` run (synthesized and placed counts at three and four lanes). P = 3
       places 51,207 cells and P = 4 places 55,681.
     - passes in ``sizing``, P = 3
   * - 12
     - In the last round of a layer nine fold jobs reach the array within 13 cycles.
       Queued, the ninth writes 25 cycles after its read (31 at P = 3), against the
       16-cycle limit.
     - serious
     - A fold read is issued only once the array has reserved its nine slots for the
       cycle in which its operands arrive.
     - Assertion that every fold writes back at most 16 cycles after its first read, on
       every bench run and at P = 3, 4 and 5 in both revisions. The fold takes 14
       cycles, 15 in the drop at P = 3.
     - passes in every bench run and in ``drop-bench`` at P = 3, 4 and 5
   * - 13
     - The cycle budget counts 35 exchanges at 70 cycles and no serial steps. A recount
       gives about 40 exchanges and about 800 cycles of serial steps.
     - minor
     - Budget restated with both. The recount in the Jamesonite-GKR specification
       (section Cycle budget) gives 36 exchanges, and about 23,300 cycles for the base
       and 24,300 for the drop at P = 4 (estimates). The bench measures 23,866 and
       24,908 there.
     - ``workload`` run of both revisions (``FIGURE segment_cycles``), held to
       cycles x P of at most 120,000. At P = 3 the base takes 30,723 cycles and the
       drop 31,759, against 40,000.
     - passes in ``workload`` and ``drop-bench``
   * - 14
     - The plan expects the corner four points below the average density. With the leg
       channels holding only the leg interfaces, the corner is about 52% in the drop
       against a 48% average, and 65 to 74% after scan and repair (estimates).
     - minor
     - Utilization is defined over the core less the SRAM footprints and halos. The
       corner's density and overflow are judged on the drop's netlist before the outline
       is frozen (see row 19).
     - Placement and global-route runs of the drop in the frozen outline (``drop-1``,
       ``drop-2``). Clipped at the quarter lines, the drop after the clock tree is 52.0,
       51.4 and 57.4% in the southwest, northwest and southeast quarters, 54.0% within
       20 um of the inner corner, and global routing ends with no overflow. The outline
       was frozen from the drop's synthesized netlist before these runs, which then
       confirmed it.
     - passes in ``drop-2``
   * - 15
     - M6 and M8 both run horizontally and there are no M7 straps, so the M8/M9 mesh
       joins the lower grid only where straps happen to cross. A grid ending on M6
       drops about 7% at a 50 um bump pitch.
     - minor
     - M7 straps under every M8 strap.
     - Sign-off IR at SS with the bump sources, each revision. With M8 and M9 straps of
       1.6 um every 12.96 um the base read 3.72% on VDD (``signoff-base``), at the top
       of the northwest leg. With 2 um straps every 6.48 um a rail it reads 1.31% on
       VDD and 1.00% on VSS (``base-5``), and the drop 1.25% and 1.15% (``drop-5``).
       In ``closure-2`` the base reads 1.19% and 0.98%, the drop 1.26% and 0.98%.
       In ``release-1.0`` the worst rail reads 1.19% on the base and 1.40% on the drop,
       and in ``closure-3`` 1.18% and 1.25%.
     - passes in ``base-5``, ``drop-5``, ``closure-2``, ``release-1.0`` and ``closure-3``
   * - 16
     - Tuples that arrive before the start takes effect are dropped as stale, and the
       segment waits for them forever.
     - serious
     - The ring response to the START write returns only after the core has left idle,
       and a segment's tuples may be sent only after that response. Tuples carry the
       segment number and epoch, and others are dropped.
     - Every bench run (the tuple source waits for the response, and the testbench
       checks STATUS.busy right after it).
     - passes in every bench run
   * - 17
     - The low bit of the segment number does not identify stale beats after a retry of
       the same segment, or across 16 engines dealt segments in turn.
     - serious
     - Every start carries an epoch as well as the segment number. START is answered by
       an ECHO carrying both, and the engine drops every challenge beat before the
       matching ECHO. Tuples must match both.
     - ``stale`` run (beats of an old epoch and of another segment number, and a retry
       with a new epoch after ``rst_n``).
     - passes in ``stale``
   * - 18
     - The scoreboard compares words only, so a read and a write-back can meet at one
       single-port SRAM. Lambda scaling at P = 4 reads in cycle 13 against the first
       write-back.
     - serious
     - Each launched job reserves its destination SRAM's port for its write-back cycle,
       and a read that would use a reserved cycle is held.
     - Assertions that no SRAM sees a read and a write, and no bus two commands, in one
       cycle (leg interface), on every bench run.
     - passes in every bench run
   * - 19
     - The corner quarter would be about 70% full against 48% overall.
     - minor
     - Density is reported by quarter of the L from the first placement, repair
       included, and logic may spread into the free leg area beside the corner. It is
       judged on the drop's netlist before the SRAM and pin positions are frozen.
     - Placement record with density by quarter. The drop in the frozen outline
       (``drop-2``) is near 52% in each quarter once rows and cells are clipped at the
       quarter lines, and its densest 10 um square reaches 69.5%. The flow's own
       quarter report attributes whole rows by their centre and overstates the
       southwest by about 9 points.
     - passes in ``drop-2``
   * - 20
     - The plan contradicts itself on what ``ring_rst_n`` alone does to a running
       segment, and gives it no minimum length, so the crossing can come out of a short
       ring reset with a stale acknowledge.
     - serious
     - A running segment continues through ``ring_rst_n``. Only the ring node and the
       ring side of the crossing reset, and an access in flight is abandoned.
       ``ring_rst_n`` lasts at least four ring cycles.
     - ``ring_reset`` run (the segment continues and matches, with an access in the
       first ring cycle after the reset).
     - passes in ``ring_reset``
   * - 21
     - Registered ready outputs can accept a beat in the first cycle of core reset,
       against the rule that no port accepts a beat while the logic behind it is in
       reset.
     - minor
     - The ready flops are cleared by the synchronized reset and the logic behind them
       one core cycle later. Ready rises only after that logic has left reset.
     - ``core_reset`` run (the link checkers see no beat taken while the link logic is
       in reset). ``reset_crossing`` run (resets alone and together, in each cycle of a
       crossing transfer).
     - passes in ``core_reset`` and ``reset_crossing``

Spares, the metal revision and the first metal-only change
----------------------------------------------------------

The plan of release 1.3 (spare cells and a metal revision in the base layers, and a
first functional change in metal alone on both revisions) was reviewed in the same way
before work began. Its serious findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 24 10

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - R1
     - On an ECO revision the bench's ``stale`` run reads STATUS 0x102 where it expects
       0x2. ``clear_status`` writes 0x0e, so bit 8 is never cleared, and the reset and
       error runs' exact STATUS checks fail too.
     - serious
     - The ECO's bench is a patched copy of the bench. Its ``clear_status`` also clears
       bit 8, and each exact STATUS expectation takes bit 8 from the drop definition.
       ``tb/`` stays equal to the locked copy.
     - The whole patched bench on both ECO revisions, and directed runs of the new bit.
     - passes in ``make eco1-bench`` on both ECO copies
   * - R2
     - The drop's make rule applies every ``eco/*.patch`` to the drop's copy. An ECO
       patch there would go into the drop's base layers, the drop's ECO revision would
       have nothing left to change, and the drop's bench would still pass.
     - serious
     - ECO 1's patches live in ``eco/eco1/``, with copies of their own for base + ECO 1
       and drop + ECO 1.
     - The base and drop benches require CAPABILITY bits 11:8 to read 0, the ECO
       benches 1.
     - passes in ``make ci`` (drop 0, ECO 1 on both revisions 1)
   * - R3
     - The flow's router on the routed database has already failed to route only the
       changed nets: with ``ECO_REROUTE=changed`` it ripped up every net, stalled at 164
       violations on untouched clock nets and ran 64 minutes, which breaks the 1% reroute
       target.
     - serious
     - The DEF method: held nets made special, only the changed nets routed, their
       wiring spliced back, the database read back from the patched DEF, and the GDS
       streamed with LEFs found from that folder.
     - The ECO report counts the rerouted nets, sign-off's ``frozen`` (base layers)
       passes, and a layer-by-layer GDS comparison lists the changed masks.
     - passes in ``release-1.3``: 70 and 78 nets routed (0.12 and 0.13%), 5 and 9
       of them held nets named with their reasons, ``frozen`` passing, masks M1 to
       M6 / M1 to M7 changed and M8, M9 unchanged. Still listed: the router leaves
       corner spacing against held wires unchecked, so the route needs 7 and 9
       rounds around its checker's markers
   * - R4
     - A ``dont_touch`` spare flop stops the tree builder (ODB-0370), and the scan
       reorder reconnects SI on every scan flop. Without ``dont_touch``, the closure
       ECO's hold swaps would retype a spare flop on a scan link.
     - serious
     - Only spare gates and tie cells are ``dont_touch``. Spare flops stay free in every
       database. After each repair step a spare flop that the resizer retyped is put
       back by name (held ``dont_touch`` during repair, they stopped hold repair with
       RSZ-3009). The closure ECO's swaps skip spares by name, and the metal ECO clears
       ``dont_touch`` before it reconnects a spare.
     - The tree and chain reports count the spare flops as sinks and chain members, and
       the cell-kind report shows no spare swapped or resized.
     - passes in ``release-1.3``: the 47 spare flops among the tree's 8,669 (base)
       register sinks of ``clk``, chains of 1,238 (base) and 1,335 or 1,336 (drop),
       no spare retyped in any of the four layouts
   * - R5
     - Goals of release 1.2's figures plus the spares' own area and leakage fail at
       once. Spare flops on the tree add clock power, tree cells and hold cells that
       neither allowance covers, so the base layers would fail the goals under
       ``--release``.
     - serious
     - A stated budget: the spares cost at most 2% of cell area and 0.5 mW over
       release 1.2 (base 8,484.4 um2 and 88.7 mW, drop 8,964.2 um2 and 90.9 mW).
     - Sign-off's ``goals`` in the record and release runs, and the record's breakdown
       of the spares' cost.
     - passes in ``release-1.3`` under ``--release`` (8,346.3 / 8,844.6 um2,
       88.25 / 90.39 mW); the breakdown is in that run's record

Lesser points were taken into the plan as they stood. STATUS.dropped is defined by
drop mode, and a beat that raises a protocol error sets only the error. The clearing
write that meets a setting drop is tested with a single stale beat swept across the
write's offsets. The metal revision's tie cells need a kept wrapper and an own netlist
check that is seen to fail on a folded constant. Mutants cannot be steered to the
change, so directed runs and line coverage stand for them.

The 1.2 GHz speed grade of the drop
-----------------------------------

The plan of release 1.4 (the drop closed at a core clock of 0.833 ns as a second grade
in the same tile slot) was reviewed in the same way before work began. Its serious
findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 27 24 10

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - S1
     - The functional SDC propagates clocks only once the tree is built, so placed
       timing is against ideal clocks and leaves out the tree's derates. In release 1.3
       the capture clock arrives 62 to 65 ps before the launch on the worst paths, 44 to
       47 ps after pessimism removal, so every decision taken on placed timing sees
       half the deficit.
     - serious
     - The grade's first measurement is with propagated clocks at global route, with
       launch and capture latency and pessimism removal for each path group. The
       insertion delay is a planned figure of the grade's tree.
     - runs/speed-1.rst, with the clock columns of each group
       (``scripts/speed_paths.py``).
     - done in ``speed-1``: placed +0.3 ps with ideal clocks, -26.9 ps at global
       route; the failing groups' clock cost is 46 to 81 ps. Step 1 of
       ``release-1.4`` closed them in the RTL (setup +5.4 ps at sign-off)
   * - S2
     - Both released worst paths lie in loops that the requirements bound. With three
       lanes the drop's fold loop already takes all 16 cycles, and the sequencer's
       assertion and the locked fold latency script hold 16, so a stage added there
       cannot be used.
     - serious
     - Inside the loops the grade only moves registers or restructures logic. If a
       cycle is still needed, four lanes free one, and the budgets rise by the lane's
       measured cost.
     - The bench with the sequencer's assertion on the grade's RTL, and the fold
       latency monitors run on the grade by ``scripts/grade_fold_latency.sh``.
     - passes on the grade's RTL (``make grade-bench`` in CI, and step 1 of
       ``release-1.4``): every bench run, 15 cycles from read to write-back, as in the
       drop; no cycle added and no fourth lane
   * - S3
     - The flow's clock balancing and tuning pull register arrivals together, so useful
       skew would be undone, and the own clock-tree check fails a spread over 60 ps
       with the offsets counted. The plan gave the port-skew limit as 46.9 ps, while
       sign-off's is 5% of the period, 41.7 ps at 0.833 ns.
     - serious
     - Offsets go on a listed set of registers, never on port registers, after the last
       balancing pass or skipped by it. The grade's check subtracts the listed offsets,
       and the port-skew limit reads 41.7 ps.
     - The grade's clock-tree step and sign-off's port skew, with the offsets listed in
       the record.
     - passes in step 1 of ``release-1.4``: no offset is used, sign-off's port skew
       reads 20.3 ps against 41.7 ps, and the routed register skew 41.4 ps
   * - S4
     - If the period is missed under the three-attempt rule, the row stays open and
       ``--release`` allows nothing open, so the release run fails and the grade has no
       hand-off.
     - serious
     - In that case the release is one ``make signoff-1200`` with ``--record``, giving
       SIGNOFF OPEN with only the period open, and the views, integration notes and
       README state the period reached and that the grade is not signed off.
     - The release record's verdict and the README's status.
     - not needed so far: step 1 of ``release-1.4`` met the period (SIGNOFF PASS);
       the release run is still to be made
   * - S5
     - "Release 1.3 is still built as released" cannot be shown with plain ``make
       signoff``, which renews the record, while ECO 1's masks fit only the exact base
       layers; the synthesis comparison also left out the two ECO 1 netlists.
     - serious
     - Byte-equal ``1_synth.v`` of all four netlists and no change to any file that the
       1.066 GHz build reads; where a shared file changed, ``make signoff RELEASE=1`` in
       a session of its own, with byte-equal final DEF, netlist and GDS layers against
       a release 1.3 build.
     - The comparison in runs/release-1.4.rst.
     - in part: the four netlists synthesize byte-equal to release 1.3's with the
       grade's RTL and flow (``make synth-1066-check``, in ``release-1.4``); shared
       flow files changed (the modes' SDC and the synthesis defines as settings), so
       the release run of ``make signoff RELEASE=1`` is still to be made

Lesser points were taken into the plan as they stood. CI runs the grade's synthesis
and early sign-off beside its other checks. tb/ is locked, so a survivor in the
grade's changed RTL gets its better test in a copy of the bench. The grade's setting
is a design define, since the drop's make applies every patch in eco/ and the drop's
patch anchors on the package's configuration lines.
