spares-1: spare groups and the metal revision in the base layers
================================================================

The first build of both revisions with spare cells and the metal revision field,
from commit aa2116c (the spare flops then held ``dont_touch`` during repair) and
9d1a18a (put back by name instead), in the working checkout with ``build/`` linked
to an empty cache folder. The flow was run by ``make signoff-build-base
signoff-build-drop``; sign-off of the base ran by hand on its final database
(``signoff run signoff/jamesonite.toml``, not recorded).

Spare groups
------------

``flow/spares.tcl`` placed 47 groups after global placement, the same in both
revisions:

.. code-block:: text

   spares: 47 groups (22 on the 28 um grid), 706 cells, every row point within 20.0 um of a group

The 22 grid groups cover the southwest block, the band under the notch and the
northwest strip. The other 25 went beside the SRAMs and into the nine channels
between them, which are 2.8 to 3.3 um wide and 85 um long, so each channel holds
two or three groups.

The first build stopped at the tree on both revisions. The spare flops were held
``dont_touch`` while the resizer ran, and hold repair must buffer the scan link
into such a flop:

.. code-block:: text

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_array.hold_tag\[1\]\[3\]_reg/QN'.
   Error: cts.tcl, 141 RSZ-3009

The resizer cannot insert a buffer in front of a ``dont_touch`` load. The spare
flops now stay free throughout, and after each repair step any spare flop that
the resizer retyped is put back to ``SDFHx1_ASAP7_75t_L`` by name
(``restore_spare_flops``). In this build no repair step retyped one:

.. code-block:: text

   spares: 0 spare flops put back to SDFHx1_ASAP7_75t_L

A second slip was caught before the tree: ``global_connect`` skips ``dont_touch``
cells (ODB-0383), so the spares got no supply pins. ``flow/spares.tcl`` now
connects the supplies before it sets ``dont_touch``.

Result, base
------------

The placement stage of this build ran with the spare flops held, the later stages
with the put-back. The release run rebuilds every stage from the committed flow.

.. list-table:: Base, release-1.2 against spares-1 (``scripts/cell_kinds.py``, sign-off)
   :header-rows: 1

   * - figure
     - ``release-1.2``
     - ``spares-1``
   * - placed cells, of which spares
     - 55,182
     - 55,394, 706
   * - placed cells without spares (at most 57,000)
     - 55,182
     - 54,688
   * - hold cells (at most 4,000)
     - 2,511
     - 2,421
   * - clock tree cells
     - 1,314
     - 1,334
   * - cell area (at most 8,484.4 um2), of which spares
     - 8,318.1 um2
     - 8,346.3 um2, 78.2 um2
   * - power on the workload at SS (at most 88.7 mW)
     - 88.2 mW
     - 88.247 mW
   * - setup at SS, hold at FF
     - +7.9, +5.4 ps
     - +31.8, +5.2 ps
   * - ungated leaf buffers of ``clk``
     - 160
     - 169
   * - scan chains 0 to 6
     - 1,231 or 1,232 flops
     - 1,238 flops

Sign-off of the base gave 28 checks passed, and ``record`` failed alone, since
setup slack and wire length moved away from release 1.2's recorded figures. The
release run records them anew. ``equiv``, ``rtl`` and ``structure`` take the spare
flops and the open spare gates without a setting. The spares cost 28.2 um2 of cell
area net, since repair and hold cells fell by 41 um2, and less than 0.1 mW.
