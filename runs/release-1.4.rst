release-1.4: the 1.2 GHz grade of the drop
===========================================

Release 1.4 adds a second speed grade of the table-ID drop, ``jamesonite_drop_1200``:
the drop's function closed at a core clock of 0.833 ns in release 1.3's L outline, pins,
pin order, SRAM places, power grid and bumps, with the spares and the metal revision
field. Its plan is in the specification (section Speed grade: 1.2 GHz), and its first
measurement in run ``speed-1``.

The release has three steps:

1. ``make signoff-1200`` early in a session, with build/ linked to an empty cache folder,
   which renews the grade's rows in runs/signoff.csv. **Done** (below).
2. ``make signoff-1200 RELEASE=1`` once, uninterrupted, early in the next session, in the
   fresh working checkout. **Not yet run.**
3. Release 1.3's four layouts built as released: byte-equal ``1_synth.v`` of all four
   netlists (**done** at 140609e, below; to be repeated at the release commit), and,
   since shared flow files changed, ``make signoff RELEASE=1`` in a session of its own
   with the final DEF, netlist and GDS layers compared byte for byte with a release 1.3
   build. **Not yet run.**

Step 1: ``make signoff-1200`` at 140609e
----------------------------------------

Run in the working checkout at commit 140609e (clean tree), with build/ linked to a new
empty cache folder, on 2026-12-29 from 06:24:30 to 07:52:05 UTC (1 h 28 min), exit 0.
The flow ran at 8 threads (12 for detailed routing), the sign-off run at 14. The
hand-off manifest names ``make signoff-1200`` and 140609e, clean.

Result lines (build/signoff/own_1200/results.txt)::

    signoff_jamesonite_drop_1200 0 SIGNOFF PASS jamesonite_drop_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    worst_paths 0
    scan_shift 0
    metal_revision 0
    cell_kinds 0
    vt_share 0
    clock_tree 0
    utilization 0
    pin_table 0
    fold_latency 0
    check_lef_drop_1200 0
    check_liberty_ports_drop_1200 0
    check_liberty_timing_drop_1200_ss 0
    check_liberty_timing_drop_1200_tt 0
    check_liberty_timing_drop_1200_ff 0

``signoff`` 1.6d ran with ``--record``, so ``record`` wrote the grade's 16 figures to
runs/signoff.csv and did not compare them. ``frozen`` has nothing to judge, since the
grade's configuration holds no base database; the pins and outline are held instead by
``scripts/pin_table.py --expect doc/pins.rst`` (550 lines equal) and by the abstract
comparison below. The sign-off run took 8 min.

.. list-table:: Stages (database times)
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis, floorplan, pins, grid
     - 06:26:35
     - 51,623 cells synthesized (release 1.3's drop: 52,707)
   * - global placement, scan and spares, placement
     - 06:31:48
     - worst slack +0.2 ps with ideal clocks
   * - clock tree and repair
     - 06:41:33
     - setup -26.7 ps, TNS -713.6 ps; 2,741 hold buffers
   * - tuning on a first global route
     - 06:46:10
     - 79 swaps, register skew 75.1 to 38.1 ps
   * - global route and repair
     - 07:05:28
     - setup -9.3 ps, TNS -114.6 ps; no overflow
   * - detailed route
     - 07:32:58
     - 25 min 41 s, 0 violations, peak 26.2 GB
   * - closure ECO
     - 07:35:49
     - extracted: setup -1.2 ps, hold +4.0 ps; five threshold swaps gave +5.4 and
       +6.1 ps; no cell added, no net routed again, 130 s
   * - fill, final reports, GDS
     - 07:37:54
     -
   * - hand-off views, sign-off, own steps
     - 07:52:05
     -

Global route read -9.3 ps and the extracted layout -1.2 ps before the ECO: routing
gained 8 ps here, where release 1.3's flow lost up to 24 ps (run ``closure-3`` on).

What closed each path group
---------------------------

.. list-table::
   :header-rows: 1

   * - group (run ``speed-1``, at global route)
     - closed by
     - attempts and result
   * - ``result_valid``, ``result_tag`` -> accumulators and write register (-26.9 ps,
       132 endpoints within +25 ps)
     - RTL (registers moved across the result's decode)
     - Attempt 1, the only one run: the group leaves the list. At global route the
       accumulators' worst is ``write_add_first`` at -9.3 ps, and at sign-off the
       worst path of the design is in the array's recombination (+5.4 ps).
   * - ``pipe_leaf``, ``pipe_fold`` -> accumulators (-9.2 ps)
     - RTL (``write_add_first`` a register)
     - Attempt 1: -9.3 ps at global route from the new register, which is clocked on
       the ungated tree and shares no part of it with the datapath's gated tree (no
       pessimism removed, 80 ps of clock cost); +5.4 ps or better routed.
   * - every other group (+22.9 ps or more at global route)
     - implementation: the flow's repair at the grade's period, threshold swaps
     - At global route a1 read ``u_sequencer.source_sumcheck`` to ``u_sumcheck.index``
       at -7.5 ps and 473 endpoints between 0 and +25 ps; all met after routing and the
       closure ECO's five threshold swaps.

No useful skew, placement region or bound was used, so the grade's clock-tree check
subtracts no offset and the record lists none. A second RTL variant was prepared in a
scratch copy while attempt 1 routed (the first word masked as it enters its last
register, and each source's hazard checks selected at the end of the launch decision)
and stopped at synthesis once attempt 1 passed. It is not in the repository. Its bench
runs found one weakness, listed in the README: in no bench run does a read-bus
conflict alone hold back a candidate of the tree builder (the variant with that check
removed passed every run, while its assertion compared the launch decision with the
design's in every cycle).

Worst paths at sign-off
-----------------------

``jamesonite_drop_1200``, from build/signoff/own_1200/worst_paths.log (``scripts/worst_paths.py
--modes func shift``):

.. list-table::
   :header-rows: 1

   * - mode, check, corner
     - slack
     - path
   * - functional, setup, SS
     - +5.4 ps
     - ``u_array.recombine.sums_q[21]_reg`` to ``u_array.recombine.result[29]_reg``
       (the recombination's M31 adder), clock at 471.2 and 1,234.0 ps, 35.3 ps of
       pessimism removed
   * - functional, hold, FF
     - +6.1 ps
     - ``u_ingest.head_entry[38]_reg`` to ``u_ingest.address_line[0][26]_reg``
   * - shift, setup, SS
     - +647.0 ps
     - ``cross_addr[2]_reg`` (``ring_clk``) to ``u_registers.command_addr[2]_reg``, the
       cross-clock bound of 833 ps
   * - shift, hold, FF
     - +6.1 ps
     - the functional mode's path

Against release 1.3's drop
--------------------------

Figures of sign-off's report.json (``release-1.3``: the release run's drop, 0.938 ns;
grade: step 1 above), and of the own steps.

.. list-table::
   :header-rows: 1

   * - figure
     - drop, ``release-1.3``
     - 1.2 GHz grade, step 1
     - target of the grade
   * - period of ``clk``
     - 0.938 ns
     - 0.833 ns
     - 0.833 ns
   * - setup at SS, functional
     - +15.3 ps
     - +5.4 ps
     - at least +3 ps
   * - hold at FF, both modes
     - +5.5 ps
     - +6.1 ps
     - at least +5 ps
   * - placed cells without spares
     - 57,627
     - 59,088
     - at most 63,400
   * - spares
     - 706 in 47 groups, 78.2 um2
     - the same
     - release 1.3's pattern
   * - hold cells
     - 2,730
     - 2,878
     - at most 4,000
   * - cell area
     - 8,844.6 um2
     - 8,992.8 um2 (+1.7%)
     - at most 9,729.1 um2
   * - power on the workload at SS
     - 90.39 mW
     - 98.73 mW (+9.2%)
     - at most 107.0 mW
   * - of which clock network
     - 6.79 mW
     - 7.83 mW
     -
   * - of which leakage
     - 2.05 mW
     - 2.32 mW
     -
   * - of which SRAMs
     - 60.08 mW
     - 63.67 mW
     -
   * - energy of the workload run
     - 2,764.5 nJ over 30.58 us
     - 2,691.2 nJ over 27.26 us (-2.7%)
     -
   * - SLVT / LVT / RVT share of cells
     - 9.3 / 27.2 / 63.5%
     - 14.4 / 28.6 / 57.0%
     - SLVT at most 32%
   * - leakage of the SLVT cells (per-instance power)
     - 0.364 mW (5,408 cells)
     - 0.624 mW (8,608 cells)
     - reported
   * - utilization of the rows (``utilization.py``)
     - 52.1%
     - 53.0%
     -
   * - routed register skew before the ECO's tuning (design target)
     - 61.9 ps
     - 41.4 ps (no tuning needed)
     - at most 60 ps
   * - useful-skew offsets
     - none
     - none
     -
   * - port registers from the mean clock arrival
     - 14.9 ps (limit 46.9)
     - 20.3 ps
     - at most 41.7 ps
   * - clock-pin slew at TT
     - 27.2 ps
     - 25.8 ps
     - at most 60 ps
   * - mean clock arrival at SS
     - 449.0 ps
     - 430.1 ps
     -
   * - static IR drop, worst rail
     - 1.31%
     - 1.33%
     - at most 3%
   * - wire length
     - 505,960 um
     - 487,104 um
     -
   * - vias
     - 656,491
     - 649,755
     -
   * - segment cycles x lanes
     - 95,277
     - 95,277 (unchanged: 31,759 cycles at 3 lanes)
     - at most 120,000
   * - mutants caught (all / control)
     - 93.3 / 95.0%
     - 93.3 / 95.0%, the same three survivors
     -
   * - run time
     - drop flow about 2 h 15 min in the release run, beside the base
     - 1 h 28 min for the whole of ``make signoff-1200``
     -

The speed costs 148.2 um2 of cell area (+1.7%) and 8.34 mW (+9.2%) on the workload,
of which 3.59 mW is the SRAMs' and 1.04 mW the clock's, both of which scale with the
clock, and 0.27 mW leakage, which the extra SLVT cells cost. The workload runs 11%
faster and takes 2.7% less energy.

Release 1.3's layouts
---------------------

The four netlists of release 1.3 (base, drop, and both ECO 1 netlists), synthesized
from this checkout without the grade's define, are byte-equal to release 1.3's
(``make synth-1066-check SYNTH_REFERENCE=`` the release run's build/flow, run at
140609e on 2026-12-29)::

    base: 1_synth.v byte-equal to .../rel13b_build/flow/base/1_synth.v (25c4382b41137d99)
    drop: 1_synth.v byte-equal to .../rel13b_build/flow/drop/1_synth.v (7ce4c4439df1a3af)
    base_eco1: 1_synth.v byte-equal to .../rel13b_build/flow/base_eco1/1_synth.v (fd919d63c8c11da0)
    drop_eco1: 1_synth.v byte-equal to .../rel13b_build/flow/drop_eco1/1_synth.v (aa682f40100d9cd9)
    synth-1066-check: PASS

``constraints/func.sdc`` and ``constraints/shift.sdc`` are unchanged since f1bbf21, and
the 1.066 GHz configurations read the same two modes, now from
``signoff/jamesonite.modes.toml``. These shared files that the 1.066 GHz build reads
did change, each so that it does the same when the grade's settings are unset:

- ``flow/setup.tcl``, ``eco.tcl``, ``finish.tcl``, ``views.tcl``: each mode's SDC from
  ``SDC_FILE`` and ``SHIFT_SDC_FILE`` (defaults ``constraints/func.sdc`` and
  ``constraints/shift.sdc``), in place of the literal paths;
- ``flow/synth.tcl``, ``flow/flow.mk``: the design file's defines as ``SYNTH_DEFINES``
  (none for the 1.066 GHz layouts); the synthesis comparison above covers them;
- ``flow/handoff.mk``: the modes' SDC as settings, and the views' Liberty timing check
  against ``SDC_FILE``;
- ``rtl/``: the grade's registers behind ``JAMESONITE_GRADE_1200``.

So step 3's release run of ``make signoff RELEASE=1`` is due, in a session of its own.

As a first sign, the base and the drop were built again from this checkout (commit
b2b1c0d, the flow alone, ``make -f flow/flow.mk ... THREADS=7`` as in the release run)
through global route, on 2026-12-29. Every database and report so far is byte-equal to
the release run's: ``1_synth.v``, ``3_3_place.def``, ``4_1_cts.odb``, ``5_1_tune.odb``,
``5_1_grt.odb``, the route guides, the scan chain and spare reports, and the timing
reports at the tree and at global route, for both revisions. The changed stages come
later (the closure ECO, the final reports, the views), so this does not replace the
release run.

Abstract
--------

The grade's hand-off LEF is byte-identical to release 1.3's drop LEF, and
``scripts/compare_revisions.py`` on the two hand-off databases and abstracts reads::

    compared abstracts: 514 pins, 64 supply pin shapes, 40 obstruction rectangles in base
    compared: die polygon of 7 vertices, 516 pins, 10 SRAMs, 88716 power grid shapes in base
    compare_revisions: PASS, outline, pins, SRAMs and power grid and the hand-off abstracts are identical

Pictures: runs/drop-1200-placed.png (placement of step 1) and runs/drop-1200-routed.png
(its final layout).
