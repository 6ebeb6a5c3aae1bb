clone-gds-1: both base layers' GDS from checkouts at paths of other lengths
===========================================================================

Release 1.2 compared the netlist and DEF of two builds, but not their GDS. This
run compares the final layouts of both revisions built in two checkouts whose
paths differ in length:

- A: the working checkout (a path of 10 characters), the final databases of run
  ``spares-1`` (flow of commit 9d1a18a, ``make signoff-build-base
  signoff-build-drop``);
- B: a clone at commit 89c0e38 under ``/var/cache`` (29 characters), built from
  an empty ``build`` folder by ``make drop-source`` and ``make -j2
  signoff-build-base signoff-build-drop``, from 05:33 to 08:04 UTC on
  2026-12-28.

Between the two commits the flow changed only where the metal ECO runs
(``flow/metal_edit.tcl``, ``flow/metal_route.tcl``, the ``FINISH_METAL`` mode of
``flow/finish.tcl``) and in the hand-off rules; the RTL, constraints and every
stage of the base layers' flow are the same.

.. list-table:: A against B
   :header-rows: 1

   * - file
     - base
     - drop
   * - ``6_final.def``, ``6_final.v``
     - byte-identical
     - byte-identical
   * - ``6_final.spef``
     - identical apart from its ``*DATE`` line
     - identical apart from its ``*DATE`` line
   * - ``6_final.gds``, by ``scripts/gds_compare.py --expect-equal`` (a KLayout XOR of
       each of the 42 layers, texts compared too)
     - no layer differs, PASS
     - no layer differs, PASS

The GDS files differ as bytes in their header's date only (byte 18 onwards).

.. code-block:: text

   gds_compare: XOR in 75 s, all in 104 s (2 threads, 30 um tiles)
   gds_compare: no layer differs
   gds_compare: PASS

So the layout does not depend on the checkout's path. Clone B's figures also
preview the release run, since its base layers equal those of ``spares-1``:
setup at SS +31.8 / +15.3 ps, hold at FF +5.3 / +5.2 ps (functional) and
+5.8 / +6.4 ps (shift), from the flow's final reports, base / drop. Its ECO
stage gave the same register skew before tuning as ``spares-1``: 45.3 ps on the
base and 61.9 ps on the drop.
