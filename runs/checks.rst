Flow checks on bad inputs
=========================

The CI target ``ci-flow`` runs the flow through global placement and scan
stitching, then three checks: ``flow/check_layout.tcl`` on the floorplan
database, ``flow/check_timing.tcl`` once for each mode's SDC, and
``scripts/check_floorplan.py`` on the floorplan and stitched databases. On the
base run ``base-1`` all three passed. We then broke one thing at a time in a
copy of that run's databases or SDC and ran the check that should catch it.
Every check failed as intended, with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - what it printed
   * - ``tuple_data[5]`` moved to the south edge
     - check_floorplan
     - ``FAIL port tuple_data[5] at (50.0, 0.0) is not on the west edge`` and
       ``FAIL bus tuple_data is not in bit order along its edge``
   * - ``u_leg1.u_sram_b0`` turned to R90
     - check_floorplan
     - ``FAIL u_leg1.u_sram_b0.u_macro stands R90, not R0, MY or MX``, plus
       265 rows that now enter its keep-out
   * - the SI pin of one scan flop left open
     - check_floorplan
     - ``FAIL chain 0 ends at None, not scan_out[0]`` and
       ``FAIL 629 scan flops are in no chain``
   * - ``u_leg1.u_sram_b0`` moved 5 um into its neighbour
     - check_layout
     - ``check: placement: DPL-0033`` and
       ``check: u_leg1.u_sram_a0.u_macro overlaps u_leg1.u_sram_b0.u_macro``
   * - ``u_leg0.u_sram_eq`` moved into the notch
     - check_layout
     - ``check: u_leg0.u_sram_eq.u_macro lies outside the L``, and both grids
       fail ``check_power_grid`` (PSM-0069)
   * - VDD of one tap cell disconnected
     - check_layout
     - ``check: 1 supply pins are not connected``
   * - ``tuple_redy`` in place of ``tuple_ready`` in one ``set_output_delay``
     - check_timing (func)
     - ``check: func_typo: [WARNING STA-0366] port 'tuple_redy' not found.``
   * - output delays left off ``proof_data``
     - check_timing (func)
     - ``check: func_missing_delay: unconstrained endpoints``
   * - utilization target of 44% against the ``base-2`` floorplan, sized for 48%
     - check_floorplan
     - ``FAIL utilization 48.1% is outside 42.0 to 46.0%``

Note that ``check_timing.tcl`` leaves ``scan_en`` free in shift mode. OpenSTA
passes no clock edge through an ICG whose SE is held at 1, so with the mode's
case analysis every register behind a clock gate reads as unconstrained. The
sign-off tool times those registers itself.

The bad copies were made by a scratch script under ``build/flow/faults``. They
are not part of the flow.

Checks of release 1.3
---------------------

The checks that release 1.3 added, each run once on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``scripts/metal_revision.py``
     - release 1.2's base netlist, where the field's constant was folded
     - no wrapper tie cells, and none in the cones of bits 8 to 11 (exit 1); also
       a tie shared by bits 8 and 9, and a second driver on bit 10's net
   * - ``scripts/gds_compare.py --expect-equal``
     - release 1.2's base against its drop
     - 26 of 42 layers differ (exit 1); a 2 x 2 um box added on M2 and M8 gave
       exactly 4.0 um2 on each, and ``--same M8`` failed
   * - ``scripts/cell_kinds.py --expect-spares``
     - a copy with one spare NAND2 as NOR2x1, one buffer as BUFx4 and one flop as
       RVT
     - the three spares listed, exit 1; also a spare of unknown kind
   * - ``scripts/capability_field.py``
     - the base bench's log held to metal revision 1
     - ``metal revision 0, expected 1``
   * - ``scripts/netlist_compare.py registers --fail-on-difference``
     - a final netlist with one NAND2 replaced by a NOR2
     - ``differs u_ingest.address[21]_reg next``, exit 1
   * - ``scripts/eco_anchors.py``
     - a map that taps a net of no function in the layout
     - ``no_such_net same: no net of the layout has this function``, exit 1
   * - ``scripts/generic_netlist.tcl`` with ``GENERIC_KEEP``
     - a keep list naming ``u_ingest.discard`` while the ECO copy held the
       unpatched RTL (two ECO makes had copied it at once, before the copy took a
       lock)
     - ``Assertion failed: selection contains 0 elements instead of the asserted
       1: w:u_ingest.discard``, exit 1
   * - the register compare's flop pairs in ``eco/eco1.mk`` (``eco_flops.txt``)
     - an empty list of spare flops
     - ``eco1: no spare flop in ...``, exit 1
   * - ``scripts/def_splice.py compare``
     - an allow list without one changed net; a held wire moved 36 nm; a filler
       moved one site
     - exit 1 on each
   * - ``scripts/eco_report.py``
     - an ECO folder without its route's compare report
     - ``FAIL: No such file or directory``, exit 1
   * - ``scripts/pin_table.py`` with ``--same`` for the other three layouts
     - a copy of the drop ECO's hand-off DEF with ``tuple_data[21]`` moved by one
       M4 track (run ``release-1.3``, from step 1's views)
     - ``differs in its outline or in 1 pins, first ['tuple_data[21]']``, exit 1
   * - ``scripts/pin_table.py --expect doc/pins.rst`` (the 1.2 GHz grade's pins and
       outline)
     - a copy of release 1.3's drop hand-off DEF with ``tuple_data[5]`` moved by one
       M4 track (48 nm)
     - ``differs from doc/pins.rst in 2 lines`` (the west side's closest step and the
       pin's row), exit 1; the unchanged copy passes (550 lines)
   * - ``scripts/grade_sdc.py``
     - a source whose link input budget reads 331 ps; a committed grade SDC with one
       tuple budget changed to 459 ps (``--check``)
     - ``FAIL: link budget: ... holds ['331', '330'], expected 330`` and ``FAIL:
       constraints/func_1200.sdc differs from the text generated from
       constraints/func.sdc``, exit 1 on each
   * - ``scripts/grade_design.py --check``
     - the grade's design file with the clock's period changed to 0.834 ns
     - ``differs from designs/jamesonite_drop.json at 0.833 ns``, exit 1
   * - ``scripts/speed_paths.py``
     - a copy of a path report (release 1.3's drop timed at 833 ps) with one line
       replaced and a clock row's text changed
     - ``FAIL: path ...: unparsed line: ...``, exit 1 on each
   * - ``scripts/cell_kinds.py --max-hold``
     - release 1.3's drop (2,730 hold cells) against a budget of 2,000
     - ``FAIL: ... 2730 hold cells, over 2000``, exit 1
