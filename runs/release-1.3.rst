release-1.3: spare cells and a metal revision in the base layers, and ECO 1 in metal on both revisions
======================================================================================================

Release 1.3 adds spare groups and the metal revision field (CAPABILITY bits 11:8)
to the base layers of both revisions, and makes a first functional change, ECO 1
(STATUS bit 8, ``dropped``), in metal alone on each. It has four layouts:

- ``jamesonite`` and ``jamesonite_drop``, the base layers of the two revisions,
  built from RTL by the flow of release 1.2 with the spare groups placed after
  global placement (``flow/spares.tcl``);
- ``jamesonite_eco1`` and ``jamesonite_drop_eco1``, the same layouts after the
  metal ECO (``flow/metal_edit.tcl``, ``flow/metal_route.tcl``), built from the
  final databases of the same run.

All four include the locked limits unchanged. Release 1.3 was made in two runs of
the working checkout, each with ``build`` linked to an empty folder, so that
sign-off judged ``lock`` against the locked copy:

- step 1, ``make signoff`` at commit a793bdc, which renewed the record
  ``runs/signoff.csv`` (commit f51251a);
- step 2, ``make signoff RELEASE=1`` at commit f1bbf21, the release run. Its
  ``record`` check compares its figures with those of step 1.

The commits between a793bdc and f1bbf21 change ``runs/signoff.csv``, the
README, ``runs/eco1-2.rst`` and ``signoff.mk``, which now runs the four sign-off
runs two at a time at 7 threads (step 1 lost one of them to the kernel's memory
limit, below). No input of the flow changed.

Step 2: make signoff RELEASE=1, the release run
-----------------------------------------------

In the working checkout at f1bbf21, with a clean working tree::

    ln -sfn /var/cache/jamesonite/rel13b_build build    # an empty folder
    make signoff RELEASE=1

The run went from 23:17:21 on 2026-12-28 to 04:18:47 UTC on 2026-12-29 (5 h 1
min) without a break and exited 0. Its result lines::

    signoff_jamesonite 0 SIGNOFF PASS jamesonite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff_jamesonite_drop 0 SIGNOFF PASS jamesonite_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff_jamesonite_eco1 0 SIGNOFF PASS jamesonite_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff_jamesonite_drop_eco1 0 SIGNOFF PASS jamesonite_drop_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four are ``signoff run --release`` (signoff 1.6d), with ``lock``, ``goals``
and ``record`` judged. ``record`` compared 16 figures of each layout with
runs/signoff.csv from step 1 and passed. Every figure in the four
``report.json`` equals step 1's, apart from the bench's simulation time
(``rtl_simulation_s``). Not applicable: ``antenna`` (the kit has no antenna
rules), ``rebuilt``, ``levels`` and ``faults`` (nothing listed), and ``frozen``
for the base. The four sign-off runs went two at a time, the base layers from
03:31 to 03:46 and the ECO layouts from 03:46 to 04:01, and none ran out
of memory. All 48 own steps exited 0, and the worst-path log is byte-identical
to step 1's. The four hand-off manifests name ``make signoff RELEASE=1`` and
commit f1bbf21 with a clean tree.

The release run repeated step 1 in another build folder (``rel13b_build``
against ``rel13a_build``) under the same checkout path. The final DEF and
netlist of all four layouts, the ECO maps, the rerouted net lists and the
drop's ``route.guide`` are byte-identical, and the closure ECO's reports differ
only in their run time. The metal route took 68.3 and 111.0 min (69.1 and 110.9
min in step 1), in the same 7 and 9 rounds.

CI (``.ci/run`` with an empty ``HOME`` on a clean clone) passed at b9d5fa8, which
adds only the pin list's check to f1bbf21, in 16 min while the release run was
building.

Step 1: make signoff
--------------------

In the working checkout at a793bdc, with a clean working tree::

    ln -sfn /var/cache/jamesonite/rel13a_build build    # an empty folder
    make signoff

The run went from 17:19 to 22:14 UTC on 2026-12-28 (4 h 55 min). It built all
four layouts and their hand-off views, then started the four ``signoff run
--record`` side by side at 4 threads each. Three gave SIGNOFF PASS::

    signoff_jamesonite 0 SIGNOFF PASS jamesonite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_jamesonite_drop 0 SIGNOFF PASS jamesonite_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff_jamesonite_eco1 0 SIGNOFF PASS jamesonite_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The kernel killed the fourth for memory after its ``design`` check (exit 137)::

    /bin/bash: line 1: 14933 Killed                  signoff run signoff/$name.toml --record -j 4 --out build/signoff/$name > build/signoff/own/signoff_$name.log 2>&1
    signoff_jamesonite_drop_eco1 137 PASS  design       14 of 14 items passed, 108 s

so the make stopped with an error after its own steps (47 of 48 passed there;
``worst_paths`` failed for want of that run's report). The same command ran
again alone on the same databases, from 21:57 to 22:21 UTC (23 min 43 s, peak
resident memory 10.2 GB), and gave::

    SIGNOFF PASS jamesonite_drop_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff-own`` then ran the 48 own steps on the four sign-off runs and the
views, from 22:22 to 22:38 UTC, and all passed. ``runs/signoff.csv`` holds the
rows that the four ``--record`` runs wrote. ``signoff.mk`` was then changed to run
the sign-off runs two at a time (the base layers, then the ECO layouts) at 7
threads each; in the release run the two pairs took 15 min each.

Every figure of step 1 equals the development runs ``spares-1`` (base layers) and
``eco1-2`` attempt C (ECO layouts): placed cells, cell area, power, setup and
hold, rerouted nets, changed masks and the ECO stage's run time.

.. list-table:: Stages of both steps (end times, UTC; the two revisions side by side)
   :header-rows: 1

   * - stage
     - step 1, base
     - step 1, drop
     - release run, base
     - release run, drop
   * - synthesis to detailed placement
     - 17:24
     - 17:25
     - 23:23
     - 23:24
   * - clock tree, chains stitched along its leaves
     - 17:28
     - 17:29
     - 23:27
     - 23:28
   * - clock tuning on a first global route
     - 17:31
     - 17:33
     - 23:30
     - 23:33
   * - global route with repair
     - 17:35
     - 17:41
     - 23:34
     - 23:40
   * - detailed route (12 threads, taking turns)
     - 17:59 (23 min, 25.5 GB)
     - 18:28 (27 min, 26.4 GB)
     - 23:58 (23 min, 25.2 GB)
     - 00:27 (27 min, 26.0 GB)
   * - closure ECO
     - 18:56
     - 19:35
     - 00:54
     - 01:32
   * - fill, final reports, GDS
     - 18:59
     - 19:37
     - 00:57
     - 01:35
   * - ECO 1 in metal: edit, rounds of the metal route, read-back, GDS
     - 19:00 to 20:09 (69.1 min)
     - 19:38 to 21:29 (110.9 min)
     - 00:57 to 02:06 (68.3 min)
     - 01:35 to 03:26 (111.0 min)
   * - hand-off views of the four layouts
     - 21:34 (all four)
     - 
     - 03:31 (all four)
     - 
   * - sign-off runs: base layers, ECO layout
     - 21:57, ECO 21:56
     - 21:57, ECO 22:21
     - 03:45, ECO 04:00
     - 03:46, ECO 04:01
   * - the own steps
     - 22:38
     - 
     - 04:18
     -

In step 1 the drop ECO's sign-off time is that of its run alone, after the
kill. The base's closure ECO waited for the drop's detailed route (they share
one lock), and the drop's ECO ran two rounds.

The spare set
-------------

``flow/spares.tcl`` placed the same 47 groups in both revisions::

    spares: 47 groups (22 on the 28 um grid), 706 cells, every row point within 20.0 um of a group
    spares: 0 spare flops put back to SDFHx1_ASAP7_75t_L

The 22 grid groups sit at the points of a 28 um square grid (first at 15.08,
15.08 um) that lie on the rows: the southwest block, the band under the notch
and the northwest strip. The other 25 went beside the SRAMs and into the nine
channels between them, where a row point was still more than 20 um from every
group. Each group holds 15 cells, and one more tie-high
(``spare_revision_tiehi``) sits at the centre of the metal revision's four tie
cells. From ``scripts/cell_kinds.py`` on both final databases:

.. list-table:: Spares of each revision (the same in both)
   :header-rows: 1

   * - master
     - cells
   * - ``NAND2x1``, ``NOR2x1``, ``INVx2`` (RVT)
     - 94 each
   * - ``AOI22x1``, ``OAI22x1``, ``XNOR2x1``, ``AO22x1``, ``BUFx2``, ``HB2xp67`` (RVT)
     - 47 each
   * - ``SDFHx1`` (LVT), a scan flop in its chain, D tied low
     - 47
   * - ``TIEHIx1``, ``TIELOx1`` (RVT)
     - 48 and 47
   * - all
     - 706 cells, 78.2 um2; 1.3% of the base's placed cells and 1.2% of the drop's

Every spare keeps its master in all four layouts (``cell_kinds``: "every spare
keeps the master of its kind").

The spares' whole cost
~~~~~~~~~~~~~~~~~~~~~~

Own cells, from sign-off's per-instance power (``power/instances.tsv``, SS, on the
workload) of the base layers: the 706 spares draw 53.0 uW (base) and 53.0 uW
(drop), of which 51.4 and 51.5 uW is the internal power of the 47 flops' clock
pins, 1.5 uW leakage, and nothing in the gates and ties, whose inputs are tied.
Their scan links carry hold cells: on the base 81 ``BUFx2`` (5.9 um2, 5.3 uW) on
18 links into and 18 out of spare flops, on the drop 92 (6.7 um2, 4.5 uW) on 16
and 21 links (traced from each flop's SI through the ``hold`` buffers in
``6_final.v``). With 47 more sinks of ``clk`` (8,669 registers on the base's
tree, ``clock_tree``), the whole tree grew from release 1.2's 1,314 and 1,401
cells to 1,334 and 1,459 (254.9 and 273.4 um2, +3.5 and +3.8 um2); the clock
network's power went from 6.1 and 6.6 mW to 6.33 and 6.79 mW. Not all of that growth is the spares': the whole layout was placed and built
anew.

Against release 1.2 the whole layout moved: cell area +28.2 um2 (base) and +56.0
um2 (drop), against the budget of 2% (166.4 and 175.7 um2), and power +0.006 mW
and -0.043 mW, against 0.5 mW. Repair and hold cells fell more than the spares'
own hold cells added, since the build placed and routed anew.

The metal revision field
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/metal_revision.py`` read each final netlist of the release run:
CAPABILITY bits 11:8 come from four tie cells of their own and read 0 in both base
layers and 1 in both ECO layouts. It fails on release 1.2's netlist, in which
synthesis folded the constant (``runs/checks.rst``).

ECO 1 in metal
--------------

``make eco1-layout REV=base`` and ``REV=drop`` (part of ``make signoff``) take the
revision's ``6_final.odb`` of the same run. They synthesize the ECO RTL, compare
its netlist with the base's register by register, map the difference onto spares
by the hand-written maps ``eco/eco1/base.map`` and ``drop.map``, reconnect pins
(``flow/metal_edit.tcl``) and route only the nets whose connections changed by the
method of ``signoff help closing`` (section ECOs) in ``flow/metal_route.tcl``: a
scratch session from the DEF, every held net made special wiring, the changed
nets routed and their wiring spliced into the patched DEF, which is read back as
the ECO's final database and streamed to GDS with a layer file that finds the
LEFs from the DEF's folder. No cell is added, removed, moved or resized, and fill
stays in place.

.. list-table:: ECO 1, from ``scripts/eco_report.py`` (own steps ``eco_report_*``) and sign-off
   :header-rows: 1

   * - figure
     - base
     - drop
   * - spares connected, pin connections changed
     - 30, 72
     - 32, 75
   * - nets with new connections
     - 65
     - 69
   * - nets routed: changed connections and held nets, share of the signal nets
     - 70 (65 + 5), 0.12%
     - 78 (69 + 9), 0.13%
   * - route rounds, blockages from the router's checker
     - 7, 24
     - 9, 46
   * - masks that differ from the base layers (``scripts/gds_compare.py``)
     - M1 to M6, V1 to V5 (11)
     - M1 to M7, V1 to V6 (13)
   * - unchanged as required
     - every layer below M1 (V0 included), V7, M8, V8 and M9, the threshold layers
     - the same
   * - stage time (ECO RTL synthesis not counted), release run (step 1)
     - 68.3 min (69.1)
     - 111.0 min (110.9)
   * - new paths, worst setup at SS and hold at FF (flow's report)
     - +61.2 ps (to ``cross_rdata[8]_reg``), +38.8 ps (to ``spare_g03_flop``)
     - +80.8 ps (to ``cross_rdata[8]_reg``), +38.0 ps (to ``spare_g03_flop``)
   * - sign-off setup at SS, hold at FF, both modes
     - +21.0 ps, +5.2 ps
     - +15.3 ps, +5.8 ps
   * - ``frozen`` (base layers, clock tree, ports, pins, pin order, outline)
     - pass
     - pass

No new path is among the 15 worst endpoints of either ECO layout's sign-off setup
report. The base ECO's worst setup (+21.0 ps, against +31.8 ps on its base
layers) is an old path from the state register, whose QN pins now also drive the
five state taps; the drop ECO's is that of its base layers.

Rerouted nets that did not change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router does not apply corner spacing between its new wires and special
wiring, so each round checks the rerouted nets with the router's checker, blocks
the marked spot for the next round, and reroutes a held net where a blockage
would keep a changed net from its pin. The held nets that were rerouted, with
their reasons (``reroute_reasons.txt``)::

    base:
    _14288_ held net near a rerouted net's access: Corner Spacing, _00167_ against _14288_ at (45.3110, 25.2000) - (45.3140, 25.2180) on M2
    net5523 router Short against _00167_ at (45.3140, 25.2540) - (45.3560, 25.2720) on M2
    _42718_ router Short against _14288_ at (42.2950, 27.1440) - (42.3050, 27.1620) on M2
    net3240 router Metal Spacing against _42718_ at (42.2240, 27.0900) - (42.2420, 27.0990) on M2
    _42711_ held net near a rerouted net's access: Corner Spacing, net3240 against _42711_ at (42.1790, 27.0900) - (42.1820, 27.1080) on M2
    drop:
    _22144_ router Short against spare_g06_high at (43.5910, 43.6500) - (43.6280, 43.6680) on M2
    _23452_ router Short against eco1_upper_zero at (70.8030, 42.8400) - (70.8350, 42.8580) on M2
    _29170_ router Short against eco1_clear at (70.4110, 14.7600) - (70.5110, 14.7780) on M2
    job_b\[11\] router Short against eco1_address_middle at (70.1950, 14.7960) - (70.2590, 14.8140) on M2
    _02812_ held net near a rerouted net's access: Corner Spacing, spare_g06_low against _02812_ at (42.2510, 43.0200) - (42.2540, 43.0380) on M2
    _29260_ router Short against spare_g02_low at (70.7430, 15.3000) - (70.8400, 15.3180) on M2
    net4758 held net near a rerouted net's access: Corner Spacing, spare_g02_low against net4758 at (70.7630, 15.2100) - (70.7660, 15.2280) on M2
    _29216_ held net near a rerouted net's access: Corner Spacing, net4758 against _29216_ at (73.1030, 14.4000) - (73.1060, 14.4180) on M2
    _29249_ held net near a rerouted net's access: Corner Spacing, net4758 against _29249_ at (70.7900, 17.1720) - (70.7980, 17.1900) on M2

The mapping
~~~~~~~~~~~

The ECO's report of each revision (``build/flow/base_eco1/eco_map.rpt`` and
``drop_eco1``): the ECO RTL's signal, the spare that makes it, and each pin's
connection before and after. A spare input that stays on its group's tie-low net
is listed with the same net on both sides. ``move`` is the one old register input
that takes a new driver, and ``retie`` moves CAPABILITY bit 8's load to the free
tie-high.

``base_eco1/eco_map.rpt``::

    signal           spare                    pin   before                       after
    state_high       spare_g01_nand2a         A     spare_g01_low                _00167_
    state_high       spare_g01_nand2a         B     spare_g01_low                _00166_
    state_middle     spare_g01_nand2b         A     spare_g01_low                _00169_
    state_middle     spare_g01_nand2b         B     spare_g01_low                _00168_
    state_low        spare_g01_oai22          A1    spare_g01_low                _07934_
    state_low        spare_g01_oai22          A2    spare_g01_low                spare_g01_low
    state_low        spare_g01_oai22          B1    spare_g01_low                _00168_
    state_low        spare_g01_oai22          B2    spare_g01_low                spare_g01_low
    echo_waiting     spare_g01_nor2b          A     spare_g01_low                eco1_echo_beat
    echo_waiting     spare_g01_nor2b          B     spare_g01_low                _00169_
    alpha_now        spare_g01_nor2a          A     spare_g01_low                _07934_
    alpha_now        spare_g01_nor2a          B     spare_g01_low                eco1_state_high
    idle_or_start    spare_g06_nor2b          A     spare_g06_low                eco1_state_middle
    idle_or_start    spare_g06_nor2b          B     spare_g06_low                eco1_state_high
    abort_counted    spare_g06_nor2a          A     spare_g06_low                _12584_
    abort_counted    spare_g06_nor2a          B     spare_g06_low                _00223_
    flush_none       spare_g06_aoi22          A1    spare_g06_low                eco1_idle_or_start
    flush_none       spare_g06_aoi22          A2    spare_g06_low                _14266_
    flush_none       spare_g06_aoi22          B1    spare_g06_low                eco1_abort_counted
    flush_none       spare_g06_aoi22          B2    spare_g06_low                _14266_
    seen_next        spare_g01_aoi22          A1    spare_g01_low                eco1_tuple_kept
    seen_next        spare_g01_aoi22          A2    spare_g01_low                eco1_flush_none
    seen_next        spare_g01_aoi22          B1    spare_g01_low                _11275_
    seen_next        spare_g01_aoi22          B2    spare_g01_low                spare_g01_high
    drop_seen        spare_g01_flop           D     spare_g01_low                eco1_seen_next
    state_zeros      spare_g02_nor2a          A     spare_g02_low                eco1_state_low
    state_zeros      spare_g02_nor2a          B     spare_g02_low                eco1_state_high
    echo_beat        spare_g06_nand2b         A     spare_g06_low                eco1_state_zeros
    echo_beat        spare_g06_nand2b         B     spare_g06_low                _14266_
    pending_next     spare_g01_ao22           A1    spare_g01_low                eco1_echo_waiting
    pending_next     spare_g01_ao22           A2    spare_g01_low                _11172_
    pending_next     spare_g01_ao22           B1    spare_g01_low                spare_g01_low
    pending_next     spare_g01_ao22           B2    spare_g01_low                spare_g01_low
    echo_pending     spare_g02_flop           D     spare_g02_low                eco1_pending_next
    set_bit          spare_g02_oai22          A1    spare_g02_low                spare_g01_flop_scan
    set_bit          spare_g02_oai22          A2    spare_g02_low                spare_g02_low
    set_bit          spare_g02_oai22          B1    spare_g02_low                spare_g02_flop_scan
    set_bit          spare_g02_oai22          B2    spare_g02_low                eco1_alpha_now
    clear            spare_g02_nor2b          A     spare_g02_low                _11282_
    clear            spare_g02_nor2b          B     spare_g02_low                _01511_
    kept             spare_g03_nor2a          A     spare_g03_low                spare_g03_flop_scan
    kept             spare_g03_nor2a          B     spare_g03_low                eco1_clear
    dropped_next     spare_g02_ao22           A1    spare_g02_low                _11172_
    dropped_next     spare_g02_ao22           A2    spare_g02_low                eco1_set_bit
    dropped_next     spare_g02_ao22           B1    spare_g02_low                _11172_
    dropped_next     spare_g02_ao22           B2    spare_g02_low                eco1_kept
    status_dropped   spare_g03_flop           D     spare_g03_low                eco1_dropped_next
    address_high     spare_g02_nand2a         A     spare_g02_low                _01480_
    address_high     spare_g02_nand2a         B     spare_g02_low                _01481_
    address_middle   spare_g02_nand2b         A     spare_g02_low                _01482_
    address_middle   spare_g02_nand2b         B     spare_g02_low                _01483_
    address_low      spare_g03_nand2a         A     spare_g03_low                _01484_
    address_low      spare_g03_nand2a         B     spare_g03_low                _01485_
    address_one      spare_g02_inva           A     spare_g02_low                _01486_
    odd_n            spare_g07_nand2a         A     spare_g07_low                eco1_address_one
    odd_n            spare_g07_nand2a         B     spare_g07_low                _01487_
    upper_zero       spare_g07_nor2a          A     spare_g07_low                eco1_address_high
    upper_zero       spare_g07_nor2a          B     spare_g07_low                eco1_address_middle
    lower_two        spare_g07_nor2b          A     spare_g07_low                eco1_address_low
    lower_two        spare_g07_nor2b          B     spare_g07_low                eco1_odd_n
    address_two_n    spare_g03_nand2b         A     spare_g03_low                eco1_upper_zero
    address_two_n    spare_g03_nand2b         B     spare_g03_low                eco1_lower_two
    dropped_read     spare_g03_nor2b          A     spare_g03_low                eco1_address_two_n
    dropped_read     spare_g03_nor2b          B     spare_g03_low                spare_g03_flop_scan
    read_bit         spare_g00_ao22           A1    spare_g00_low                _20176_
    read_bit         spare_g00_ao22           A2    spare_g00_low                eco1_dropped_read
    read_bit         spare_g00_ao22           B1    spare_g00_low                _09772_
    read_bit         spare_g00_ao22           B2    spare_g00_low                spare_g00_high
    tuple_kept       spare_g05_nand2b         A     spare_g05_low                _12599_
    tuple_kept       spare_g05_nand2b         B     spare_g05_low                _12598_
    move             cross_rdata\[8\]_reg     D     _09772_                      eco1_read_bit
    retie            _84020_                  A     u_registers.capability\[8\]  eco1_spare_revision_tiehi

``drop_eco1/eco_map.rpt``::

    signal           spare                    pin   before                       after
    state_high       spare_g01_nand2b         A     spare_g01_low                _00180_
    state_high       spare_g01_nand2b         B     spare_g01_low                _04134_
    state_middle     spare_g01_nand2a         A     spare_g01_low                _00184_
    state_middle     spare_g01_nand2a         B     spare_g01_low                _04139_
    state_low        spare_g01_oai22          A1    spare_g01_low                _04004_
    state_low        spare_g01_oai22          A2    spare_g01_low                spare_g01_low
    state_low        spare_g01_oai22          B1    spare_g01_low                _04139_
    state_low        spare_g01_oai22          B2    spare_g01_low                spare_g01_low
    echo_waiting     spare_g01_nor2b          A     spare_g01_low                eco1_echo_beat
    echo_waiting     spare_g01_nor2b          B     spare_g01_low                _00184_
    alpha_now        spare_g01_nor2a          A     spare_g01_low                _04004_
    alpha_now        spare_g01_nor2a          B     spare_g01_low                eco1_state_high
    idle_or_start    spare_g06_nor2b          A     spare_g06_low                eco1_state_middle
    idle_or_start    spare_g06_nor2b          B     spare_g06_low                eco1_state_high
    abort_counted    spare_g06_nor2a          A     spare_g06_low                _12593_
    abort_counted    spare_g06_nor2a          B     spare_g06_low                _01663_
    flush_none       spare_g11_aoi22          A1    spare_g11_low                eco1_idle_or_start
    flush_none       spare_g11_aoi22          A2    spare_g11_low                _12663_
    flush_none       spare_g11_aoi22          B1    spare_g11_low                eco1_abort_counted
    flush_none       spare_g11_aoi22          B2    spare_g11_low                _12663_
    seen_next        spare_g06_aoi22          A1    spare_g06_low                eco1_tuple_kept
    seen_next        spare_g06_aoi22          A2    spare_g06_low                eco1_flush_none
    seen_next        spare_g06_aoi22          B1    spare_g06_low                _12618_
    seen_next        spare_g06_aoi22          B2    spare_g06_low                spare_g06_high
    drop_seen        spare_g01_flop           D     spare_g01_low                eco1_seen_next
    state_zeros      spare_g07_nor2a          A     spare_g07_low                eco1_state_low
    state_zeros      spare_g07_nor2a          B     spare_g07_low                eco1_state_high
    echo_beat        spare_g11_nand2b         A     spare_g11_low                eco1_state_zeros
    echo_beat        spare_g11_nand2b         B     spare_g11_low                _12663_
    pending_next     spare_g01_ao22           A1    spare_g01_low                eco1_echo_waiting
    pending_next     spare_g01_ao22           A2    spare_g01_low                _12635_
    pending_next     spare_g01_ao22           B1    spare_g01_low                spare_g01_low
    pending_next     spare_g01_ao22           B2    spare_g01_low                spare_g01_low
    echo_pending     spare_g02_flop           D     spare_g02_low                eco1_pending_next
    set_bit          spare_g02_oai22          A1    spare_g02_low                spare_g01_flop_scan
    set_bit          spare_g02_oai22          A2    spare_g02_low                spare_g02_low
    set_bit          spare_g02_oai22          B1    spare_g02_low                spare_g02_flop_scan
    set_bit          spare_g02_oai22          B2    spare_g02_low                eco1_alpha_now
    clear            spare_g02_nor2a          A     spare_g02_low                _13086_
    clear            spare_g02_nor2a          B     spare_g02_low                _01442_
    kept             spare_g02_nor2b          A     spare_g02_low                spare_g03_flop_scan
    kept             spare_g02_nor2b          B     spare_g02_low                eco1_clear
    dropped_next     spare_g02_ao22           A1    spare_g02_low                _12635_
    dropped_next     spare_g02_ao22           A2    spare_g02_low                eco1_set_bit
    dropped_next     spare_g02_ao22           B1    spare_g02_low                _12635_
    dropped_next     spare_g02_ao22           B2    spare_g02_low                eco1_kept
    status_dropped   spare_g03_flop           D     spare_g03_low                eco1_dropped_next
    address_high     spare_g02_nand2a         A     spare_g02_low                _01411_
    address_high     spare_g02_nand2a         B     spare_g02_low                _01412_
    address_middle   spare_g02_nand2b         A     spare_g02_low                _01413_
    address_middle   spare_g02_nand2b         B     spare_g02_low                _01414_
    address_low      spare_g06_nand2b         A     spare_g06_low                _01415_
    address_low      spare_g06_nand2b         B     spare_g06_low                _01416_
    address_one      spare_g01_inva           A     spare_g01_low                _01417_
    odd_n            spare_g06_nand2a         A     spare_g06_low                eco1_address_one
    odd_n            spare_g06_nand2a         B     spare_g06_low                _01418_
    upper_zero       spare_g07_nor2b          A     spare_g07_low                eco1_address_high
    upper_zero       spare_g07_nor2b          B     spare_g07_low                eco1_address_middle
    lower_two        spare_g00_nor2a          A     spare_g00_low                eco1_address_low
    lower_two        spare_g00_nor2a          B     spare_g00_low                eco1_odd_n
    address_two_n    spare_g03_nand2a         A     spare_g03_low                eco1_upper_zero
    address_two_n    spare_g03_nand2a         B     spare_g03_low                eco1_lower_two
    dropped_read     spare_g03_nor2b          A     spare_g03_low                eco1_address_two_n
    dropped_read     spare_g03_nor2b          B     spare_g03_low                spare_g03_flop_scan
    read_bit         spare_g00_ao22           A1    spare_g00_low                _44802_
    read_bit         spare_g00_ao22           A2    spare_g00_low                eco1_dropped_read
    read_bit         spare_g00_ao22           B1    spare_g00_low                _10605_
    read_bit         spare_g00_ao22           B2    spare_g00_low                spare_g00_high
    tuple_popped     spare_g00_nor2b          A     spare_g00_low                _01030_
    tuple_popped     spare_g00_nor2b          B     spare_g00_low                _14381_
    refused          spare_g00_invb           A     spare_g00_low                _14912_
    tuple_kept       spare_g05_nand2b         A     spare_g05_low                eco1_tuple_popped
    tuple_kept       spare_g05_nand2b         B     spare_g05_low                eco1_refused
    move             cross_rdata\[8\]_reg     D     _10605_                      eco1_read_bit
    retie            _87940_                  C     u_registers.capability\[8\]  eco1_spare_revision_tiehi

Figures
-------

.. list-table:: Sign-off's figures, base / drop
   :header-rows: 1

   * - figure
     - ``release-1.2``
     - release 1.3, base layers
     - release 1.3, ECO 1
   * - placed cells (without spares at most 57,000 / 60,500)
     - 55,182 / 58,005
     - 55,394 / 58,333, without spares 54,688 / 57,627
     - the same
   * - spares
     - none
     - 706 / 706 (78.2 um2)
     - 706, of them 30 / 32 connected
   * - hold cells, the whole flow (at most 4,000)
     - 2,511 / 3,079
     - 2,421 / 2,730
     - the same
   * - cell area (um2; goal at most 8,484.4 / 8,964.2)
     - 8,318.1 / 8,788.5
     - 8,346.3 / 8,844.6
     - the same
   * - power on the workload at SS (mW; goal at most 88.7 / 90.9)
     - 88.24 / 90.43
     - 88.25 / 90.39
     - 88.25 / 90.39
   * - of which the clock network and leakage (mW)
     - 6.1 and 2.0 / 6.6 and 2.1
     - 6.33 and 2.00 / 6.79 and 2.05
     - the same
   * - utilization (%)
     - not recorded
     - 52.05 / 53.20
     - the same
   * - setup at SS, functional (ps; at least +3)
     - +7.9 / +7.2
     - +31.8 / +15.3
     - +21.0 / +15.3
   * - hold at FF, functional and shift (ps; at least +5)
     - +5.4 / +5.7
     - +5.2 / +5.5
     - +5.2 / +5.8
   * - port skew (ps; at most 46.9)
     - 17.0 / 17.4
     - 17.6 / 14.9
     - the same
   * - clock-pin slew at TT (ps; at most 60)
     - 26.3 / 26.0
     - 23.1 / 27.2
     - the same
   * - static IR drop, worst rail (%; at most 3)
     - 1.19 / 1.26
     - 1.18 / 1.31
     - the same
   * - routed register skew at SS before the ECO's tuning (ps; design target at most 60)
     - 53.0 / 57.8
     - 45.3 / **61.9**
     - (not tuned again)
   * - the same after the ECO's tuning (ps)
     - 50.0 / 49.7
     - 45.3 / 49.9
     -
   * - sign-off's clock skew figure (ps)
     - 46.5 / 46.1
     - 43.0 / 47.1
     - the same
   * - SLVT share (own step)
     - 10.5 / 11.9%
     - 9.3 / 9.3%
     - (not run)
   * - routed wire (um)
     - 460,991 / 501,119
     - 444,953 / 505,960
     - 446,365 / 507,619
   * - vias
     - 613,189 / 652,016
     - 602,919 / 656,491
     - 604,311 / 658,130
   * - the closure ECO: threshold swaps, cells added, nets routed again
     - 6, 0, 0 / 79, 2, every net
     - 6, 4, every net / 42 and 10 in two rounds, 5, every net
     -
   * - detailed route, peak memory
     - 23 and 26 min, 26.2 GB
     - 23 and 27 min, 26.4 GB
     -
   * - ``make signoff`` wall clock
     - 2 h 18 min (step 1); 2 h 24 min (release run)
     - 4 h 55 min (step 1, with one sign-off run again alone: 24 min); 5 h 1 min (release run)
     -

The spares' own flops are counted among the ECO layouts' registers once the ECO
connects them (8,757 / 9,439 against 8,754 / 9,436). The release-1.2 column is from
``runs/release-1.2.rst``; it gave power and clock figures to one decimal. The
longer run time of release 1.3 is the ECO layouts: the metal route's rounds (69 and
111 min a revision), their hand-off views, and two more sign-off runs.

Worst paths
-----------

The own step ``worst_paths`` printed them from sign-off's reports of the release
run (fanout, capacitance and slew columns left out, most of each path cut)::

    python3 scripts/worst_paths.py build/signoff/jamesonite build/signoff/jamesonite_drop build/signoff/jamesonite_eco1 build/signoff/jamesonite_drop_eco1

``jamesonite``, worst setup path of the functional mode at SS (build/signoff/jamesonite/timing/func/SS/setup.rpt), slack +31.8 ps::

    Startpoint: u_array.recombine.result_tag[4]_reg
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_datapath.tree_sum1[2][81]_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0006    0.4520 ^ u_array.recombine.result_tag[4]_reg/CLK (SDFHx1_ASAP7_75t_L)
                           ...
        0.0000    1.2527 ^ u_datapath.tree_sum1[2][81]_reg/D (SDFHx1_ASAP7_75t_L)
                  1.2527   data arrival time

        0.9380    0.9380   clock clk (rise edge)
                           ...
        0.0013    1.3252 ^ u_datapath.tree_sum1[2][81]_reg/CLK (SDFHx1_ASAP7_75t_L)
       -0.0280    1.2972   clock uncertainty
        0.0183    1.3154   clock reconvergence pessimism
       -0.0309    1.2845   library setup time
                  1.2845   data required time
    -----------------------------------------------------------
                  1.2845   data required time
                 -1.2527   data arrival time
    -----------------------------------------------------------
                  0.0318   slack (MET)

``jamesonite``, worst hold path of the functional mode at FF (build/signoff/jamesonite/timing/func/FF/hold.rpt), slack +5.2 ps::

    Startpoint: proof_ready (input port clocked by clk)
    Endpoint: u_proof.buffer.skid_valid_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0000    0.2394 ^ input external delay
                           ...
        0.0002    0.2951 v u_proof.buffer.skid_valid_reg/D (SDFHx1_ASAP7_75t_L)
                  0.2951   data arrival time

        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0003    0.2781 ^ u_proof.buffer.skid_valid_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.0080    0.2861   clock uncertainty
        0.0000    0.2861   clock reconvergence pessimism
        0.0037    0.2898   library hold time
                  0.2898   data required time
    -----------------------------------------------------------
                  0.2898   data required time
                 -0.2951   data arrival time
    -----------------------------------------------------------
                  0.0052   slack (MET)

``jamesonite_drop``, worst setup path of the functional mode at SS (build/signoff/jamesonite_drop/timing/func/SS/setup.rpt), slack +15.3 ps::

    Startpoint: u_datapath.right[102]_reg
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_array.input_b[120]_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0015    0.4861 ^ u_datapath.right[102]_reg/CLK (SDFHx1_ASAP7_75t_L)
                           ...
        0.0091    1.3071 ^ u_array.input_b[120]_reg/D (SDFHx1_ASAP7_75t_L)
                  1.3071   data arrival time

        0.9380    0.9380   clock clk (rise edge)
                           ...
        0.0019    1.3620 ^ u_array.input_b[120]_reg/CLK (SDFHx1_ASAP7_75t_L)
       -0.0280    1.3340   clock uncertainty
        0.0185    1.3525   clock reconvergence pessimism
       -0.0301    1.3224   library setup time
                  1.3224   data required time
    -----------------------------------------------------------
                  1.3224   data required time
                 -1.3071   data arrival time
    -----------------------------------------------------------
                  0.0153   slack (MET)

``jamesonite_drop``, worst hold path of the functional mode at FF (build/signoff/jamesonite_drop/timing/func/FF/hold.rpt), slack +5.5 ps::

    Startpoint: proof_ready (input port clocked by clk)
    Endpoint: u_proof.buffer.skid_valid_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0000    0.2471 ^ input external delay
                           ...
        0.0004    0.3040 v u_proof.buffer.skid_valid_reg/D (SDFHx1_ASAP7_75t_L)
                  0.3040   data arrival time

        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0011    0.2867 ^ u_proof.buffer.skid_valid_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.0080    0.2947   clock uncertainty
        0.0000    0.2947   clock reconvergence pessimism
        0.0037    0.2985   library hold time
                  0.2985   data required time
    -----------------------------------------------------------
                  0.2985   data required time
                 -0.3040   data arrival time
    -----------------------------------------------------------
                  0.0055   slack (MET)

``jamesonite_eco1``, worst setup path of the functional mode at SS (build/signoff/jamesonite_eco1/timing/func/SS/setup.rpt), slack +21.0 ps::

    Startpoint: u_sequencer.state[2]_reg
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_datapath.u_gate_send.gate
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0013    0.4598 ^ u_sequencer.state[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
                           ...
        0.0051    1.1370 v u_datapath.u_gate_send.gate/ENA (ICGx2_ASAP7_75t_L)
                  1.1370   data arrival time

        0.9380    0.9380   clock clk (rise edge)
                           ...
        0.0014    1.2398 ^ u_datapath.u_gate_send.gate/CLK (ICGx2_ASAP7_75t_L)
       -0.0280    1.2118   clock uncertainty
        0.0000    1.2118   clock reconvergence pessimism
       -0.0538    1.1580   library setup time
                  1.1580   data required time
    -----------------------------------------------------------
                  1.1580   data required time
                 -1.1370   data arrival time
    -----------------------------------------------------------
                  0.0210   slack (MET)

``jamesonite_eco1``, worst hold path of the functional mode at FF (build/signoff/jamesonite_eco1/timing/func/FF/hold.rpt), slack +5.2 ps::

    Startpoint: proof_ready (input port clocked by clk)
    Endpoint: u_proof.buffer.skid_valid_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0000    0.2394 ^ input external delay
                           ...
        0.0002    0.2951 v u_proof.buffer.skid_valid_reg/D (SDFHx1_ASAP7_75t_L)
                  0.2951   data arrival time

        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0003    0.2781 ^ u_proof.buffer.skid_valid_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.0080    0.2861   clock uncertainty
        0.0000    0.2861   clock reconvergence pessimism
        0.0037    0.2898   library hold time
                  0.2898   data required time
    -----------------------------------------------------------
                  0.2898   data required time
                 -0.2951   data arrival time
    -----------------------------------------------------------
                  0.0052   slack (MET)

``jamesonite_drop_eco1``, worst setup path of the functional mode at SS (build/signoff/jamesonite_drop_eco1/timing/func/SS/setup.rpt), slack +15.3 ps::

    Startpoint: u_datapath.right[102]_reg
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_array.input_b[120]_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0015    0.4861 ^ u_datapath.right[102]_reg/CLK (SDFHx1_ASAP7_75t_L)
                           ...
        0.0091    1.3071 ^ u_array.input_b[120]_reg/D (SDFHx1_ASAP7_75t_L)
                  1.3071   data arrival time

        0.9380    0.9380   clock clk (rise edge)
                           ...
        0.0019    1.3620 ^ u_array.input_b[120]_reg/CLK (SDFHx1_ASAP7_75t_L)
       -0.0280    1.3340   clock uncertainty
        0.0185    1.3525   clock reconvergence pessimism
       -0.0301    1.3224   library setup time
                  1.3224   data required time
    -----------------------------------------------------------
                  1.3224   data required time
                 -1.3071   data arrival time
    -----------------------------------------------------------
                  0.0153   slack (MET)

``jamesonite_drop_eco1``, worst hold path of the functional mode at FF (build/signoff/jamesonite_drop_eco1/timing/func/FF/hold.rpt), slack +5.8 ps::

    Startpoint: proof_ready (input port clocked by clk)
    Endpoint: u_proof.buffer.skid_valid_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

         Delay      Time   Description
        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0000    0.2473 ^ input external delay
                           ...
        0.0004    0.3043 v u_proof.buffer.skid_valid_reg/D (SDFHx1_ASAP7_75t_L)
                  0.3043   data arrival time

        0.0000    0.0000   clock clk (rise edge)
                           ...
        0.0011    0.2867 ^ u_proof.buffer.skid_valid_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.0080    0.2947   clock uncertainty
        0.0000    0.2947   clock reconvergence pessimism
        0.0037    0.2985   library hold time
                  0.2985   data required time
    -----------------------------------------------------------
                  0.2985   data required time
                 -0.3043   data arrival time
    -----------------------------------------------------------
                  0.0058   slack (MET)

Checks that the release added
-----------------------------

``scripts/pin_table.py`` now takes ``--same`` once for each other layout, and
``make pin-table`` requires the pins and outline of the drop and of both ECO
layouts to equal the base's. On a copy of the drop ECO's hand-off DEF with
``tuple_data[21]`` moved by one track it stops::

    pin_table: FAIL: /tmp/pinbad/jamesonite.def differs in its outline or in 1 pins, first ['tuple_data[21]']

with exit 1.

What is left
------------

- The drop's routed register skew before the ECO's tuning is 61.9 ps, over the
  60 ps design target, in both steps; the tuning takes it to 49.7 ps and
  sign-off's clock skew figure is 47.1 ps. The earlier attempts are in
  ``drop-skew-1``, ``clock-tune`` and ``recover-1``. It is not one of sign-off's
  checks.
- Hold at sign-off is +5.2 to +5.8 ps against the ECO's 5 ps. Routing lost 14.3
  and 14.8 ps of hold at FF, and the closure ECO made it up with a new route of
  every net on each revision (about 29 and 34 minutes).
- The metal route needs 7 and 9 rounds, because the router does not apply corner
  spacing against special wiring (design review, release 1.3).
- STATUS.dropped is set one cycle after the drop, because the released netlists
  have no net for the ECHO compare (``eco1-2``).
- Step 1's four sign-off runs side by side ran out of memory; the release run
  runs them two at a time.
