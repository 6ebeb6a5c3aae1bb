rtl-proof: the layer builder's constant address bits
====================================================

Sign-off's ``rtl`` check proves the final netlist against the RTL register by
register. Until commit a8932e6 the layer builder held its SRAM numbers in
registers with constant bits, among them ``cand_read1_sram[0]``, whose input is
always 1 (``{tree[1], 0, tree[0], 1}``). Synthesis replaces such a register by
its value, so the netlist had no partner for ``builder_read1_sram[0]`` and the
configuration listed it under ``[[retimed]]``. Everything behind a retimed
register is compared only in 64 random runs of 20,000 cycles, and in random
cycles the layer builder never starts, because that needs a whole segment of
tuples. Whether the check passed then rested on whether any of those compare
points happened to move.

Failure and reproduction
------------------------

In ``rebuild-1`` (``make signoff`` from a clean clone of 4dc0483 in another
folder) the base failed with::

   ERROR rtl          0 of 1 items passed, 1344 s
           error run: nothing behind [[retimed]] changed in the random cycles
           (builder_read0_sram[1], builder_read0_sram[3], builder_read0_word[0] and 358 more)

We repeated the check on the placed base of another clean clone of 4dc0483
(``signoff run signoff/jamesonite.toml --only rtl -D stage=3_3_place``, 50,952
synthesized cells). It passed, with the same cone left unproved::

   PASS  rtl          7 of 7 items passed, 293 s
           note: behind [[retimed]], and never changed in the random cycles:
                 builder_read0_sram[1], builder_read0_sram[3], ... and 357 more
           note: not a full proof: 367 of 27892 compare points rest on 20000 random cycles

Fix
---

The layer builder now registers only the varying bits: the tree number, the low
bit of the node and one source word for both reads. The four SRAM numbers are
built from them with their constant bits outside the registers, and the two
read words share one register. The outputs are the same in every cycle after
the first job is loaded, so the bench gives the same 30,723 cycles. The
``[[retimed]]`` entry is removed. This is a change to the RTL after its freeze,
made for a failing sign-off check.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - ``rtl``
     - time
     - compare points on random cycles
   * - 4dc0483, base, placed (clone 1)
     - PASS, 7 items
     - 293 s
     - 367 of 27,892
   * - a8932e6, base, placed (clone 2)
     - PASS, 6 items
     - 68 s
     - none
   * - a8932e6, drop, placed (clone 2)
     - PASS, 6 items
     - 69 s
     - none
   * - a8932e6, base, placed (clone 3, another path)
     - PASS, 6 items
     - 56 s
     - none

Clones 2 and 3 synthesized different netlists (50,862 and 50,870 cells), as
synthesis still followed the folder then (run ``synth-folders``), so the proof
held on two draws. Bench, coverage and mutants were run again on the new RTL
with the new bench (``--only design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - revision
     - cycles
     - lines
     - branches
     - mutants (all, control)
   * - base
     - 30,723
     - 100%
     - 99.0%
     - 27 of 30, 20 of 20
   * - drop
     - 31,759
     - 100%
     - 99.3%
     - 28 of 30, 19 of 20

The survivors and the reasons that no port shows them are listed in the
testbench notes. The final netlists of both revisions are proved again by
the full sign-off runs.
