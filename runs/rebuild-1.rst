rebuild-1: make signoff of 4dc0483 in another folder
=====================================================

``make signoff`` from a clean clone of commit 4dc0483 in a folder other than
closure-3's, with the locked limits beside it and ``faketime`` installed. It
ran 9,983 s and exited 2. The flow was closure-3's, so this run shows what a
new netlist does to the same flow.

.. list-table::
   :header-rows: 1

   * - figure
     - closure-3, base / drop
     - rebuild-1, base / drop
   * - synthesized cells
     - 50,942 / 52,871
     - 50,297 / 52,538
   * - setup at global route (flow)
     - +10.3 / +10.9 ps
     - +10.0 / +10.1 ps
   * - setup on the routed database (ECO's view)
     - -1.3 / -11.4 ps
     - +8.0 / -4.9 ps
   * - hold at FF on the routed database (ECO's view)
     - +4.4 / +5.7 ps
     - +1.0 / +9.0 ps
   * - ECO
     - threshold swaps / threshold swaps
     - routed database passed unchanged / 33 clock and 12 setup swaps to +3.9 ps
   * - setup at sign-off
     - +4.0 / +2.2 ps
     - +8.75 / +3.49 ps
   * - hold at FF at sign-off
     - +4.9 / +5.7 ps
     - +1.02 / +8.98 ps
   * - register skew, port registers, clock-pin slew
     - 49.5, 23.2, 24.3 / 50.1, 21.9, 23.1 ps
     - 48.6, 23.0, 22.1 / 45.5, 14.7, 22.6 ps
   * - verdict
     - PASS / PASS
     - FAIL / PASS (29 checks)

The base failed one check, the RTL proof::

   ERROR rtl          0 of 1 items passed, 1344 s
           error run: nothing behind [[retimed]] changed in the random cycles
           (builder_read0_sram[1], builder_read0_sram[3], builder_read0_word[0] and 358 more)

The drop passed ``rtl`` with the same ``[[retimed]]`` entry. Every one of the
22 own steps that ran exited 0. The mutants that survived were base 5, 18 and
25, and in the drop also 12 and 90.

What followed: the RTL proof's cause and fix are in ``rtl-proof``, the
folder-dependent netlist in ``synth-folders``, and the base's hold of
+1.0 ps, accepted by the ECO at any slack of zero or more, led to the timing
margins of the specification. The bench gained a test for mutant 5, and the
others are listed with their reasons in the testbench notes.
