closure-4: make signoff in the working checkout
===============================================

``make signoff`` (``--record``) in the working checkout at commit 17f9fcc,
with ``build`` linked to an empty folder, so that sign-off judged ``lock``
against the locked copy. This is the first run of the new layer builder
(``rtl-proof``), of synthesis that no longer follows the folder
(``synth-folders``) and of the derived timing margins (specification, section
Timing margins). Both revisions gave **SIGNOFF PASS** (``jamesonite`` 28
checks, ``jamesonite_drop`` 29, ``lock`` and ``frozen`` included), and all 23
of the project's own steps passed. The commits after 17f9fcc that landed
with this record change records, documents and, in 5b3221e, the way OpenROAD
is started (``setarch -R``), which this run predates.

The run went from 02:05:51 to 05:13:30 (3 h 8 min): both GDS at 04:33, the
hand-off views, the two sign-off runs side by side (23 minutes) and the own
steps. Global route took 37 and 38 minutes, most of it in hold repair at the
new 20 ps target, and the drop's detailed route (39 minutes) ran while four
clone experiments shared the machine.

Flow
----

.. list-table:: Flow's view, functional mode, in ps
   :header-rows: 1

   * - stage
     - base setup / hold (FF)
     - drop setup / hold (FF)
   * - global route, after repair
     - +25.1 / +20.0
     - +25.4 / +19.7
   * - routed, extracted
     - +0.8 / +4.0
     - +12.8 / +1.5
   * - after the ECO
     - +3.1 / +7.7
     - +13.5 / +10.5
   * - sign-off
     - +3.13 / +7.68
     - +13.47 / +10.48

Global route inserted 3,600 hold buffers in the base and 4,010 in the drop,
on top of 7,578 and 8,683 after the tree. From global route to the routed
database setup fell 24.3 ps (base) and hold 18.2 ps (drop), both more than
the four earlier runs had lost, and the routed register skew was 77.1 and
80.0 ps against about 50 ps in closure-3. The ECO's clock tuning brought the
skew back to 49.5 and 45.9 ps with 22 and 106 leaf threshold swaps, which
also lifted hold. The base then needed four setup threshold swaps to reach
its 3 ps margin. No cell was added and no wire moved. Sign-off read every
slack within 0.04 ps of the flow's view after the ECO.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - drop
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``frozen`` against the base included)
   * - setup slack, worst mode and corner
     - +3.13 ps
     - +13.47 ps
   * - hold slack, worst mode and corner (FF)
     - +7.68 ps
     - +10.48 ps
   * - register skew, port registers from the mean, clock-pin slew (own step)
     - 49.5, 16.8, 29.2 ps
     - 45.9, 20.6, 27.9 ps
   * - port skew and clock slew as sign-off reads them
     - 25.6 ps, 29.2 ps
     - 17.3 ps, 27.9 ps
   * - static IR drop, worst rail (at most 3%)
     - 1.19%
     - 1.28%
   * - power on the workload
     - 88.9 mW
     - 91.2 mW
   * - synthesized / placed cells
     - 50,567 / 63,858
     - 52,440 / 67,457
   * - cell area, utilization of the L (own step)
     - 8,954.6 um2, 52.7%
     - 9,464.5 um2, 55.7%
   * - SLVT share (own step)
     - 9.0%
     - 10.3%
   * - routed wire, router violations
     - 467,623 um, 0
     - 493,843 um, 0
   * - lines, branches, mutants (all, control)
     - 100%, 99.0%, 90%, 100%
     - 100%, 99.3%, 93.3%, 95%

``rtl`` passed on both final netlists with no note of random cycles (6 items
each, 559 and 683 s). Not applicable: ``antenna`` (the kit has no antenna
rules), ``rebuilt``, ``levels`` and ``faults`` (nothing listed), ``record``
(written to ``runs/signoff.csv``, not compared), and ``frozen`` for the base.

Every own step exited 0: sign-off of both, the four-state reset check, scan
shift through every chain (8,749 and 9,431 scan flops, 0 mismatches), SLVT
share, the clock-tree design targets, utilization, the revision comparison of
databases and hand-off LEFs, and the LEF and Liberty checks of the views at
SS, TT and FF.

Against closure-3
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - closure-3, base / drop
     - closure-4, base / drop
   * - setup at sign-off
     - +4.0 / +2.2 ps
     - +3.13 / +13.47 ps
   * - hold at sign-off (FF)
     - +4.9 / +5.7 ps
     - +7.68 / +10.48 ps
   * - placed cells
     - 60,141 / 64,142
     - 63,858 / 67,457
   * - power
     - 88.7 / 90.7 mW
     - 88.9 / 91.2 mW
   * - run time
     - 1 h 56 min (clone)
     - 3 h 8 min

Open
----

- The base's setup at sign-off rests on the ECO's 3 ps margin. Its routed
  database lost 24.3 ps against global route, more than the 22.3 ps the
  global-route target was derived from.
- The routed clock tree came out about 30 ps more skewed than at global
  route in both revisions, and only the ECO's tuning met the 60 ps design
  target. The cause was not traced.
- The run was not repeated in another folder after the tree. That
  comparison, and the fix of the mirroring step, are in ``synth-folders``.
