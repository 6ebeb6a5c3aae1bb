eco1-2: ECO 1 with the ECHO case registered, on the spares-1 databases
======================================================================

Run ``eco1-1`` missed setup on both ECO layouts by up to 384.6 ps, because the
ECO RTL took the ECHO case from the state register's next value. This run builds
the change again from the final databases of run ``spares-1``, by ``make
eco1-layout REV=base`` and ``REV=drop`` in the working checkout, at commits
87b5ca6 (attempt A), c3ae076 (attempt B) and 11a9b5f (attempt C). It is a
development run: the release run rebuilds the base layers and both ECOs from
the committed flow.

The change
----------

The ECO RTL (``eco/eco1/rtl.patch``) now registers two events in spare flops:

- ``u_sequencer.echo_pending``: a beat offered while the engine waits for ECHO.
  In the next cycle the state can only be TAKE_ECHO, TAKE_ALPHA or ABORT, and the
  beat was dropped unless it is TAKE_ALPHA (bit 0 set, bits 3 and 4 clear). The
  state register's QN pins give this directly.
- ``u_registers.drop_seen``: a stale tuple or a flushed challenge beat of this
  cycle.

STATUS.dropped is then set one cycle after every drop, the ECHO case included,
and its own flop's D path is three spare gates from registers. The interface
document gives the cycle of latency, and the rule for a clearing write (it
leaves the bit set when it falls in the cycle in which a drop sets it).

The challenge flush no longer taps ``beat_valid`` (an AND3 output that also
steers the ``beat_value`` registers, which cost the base 35 ps in ``eco1-1``). It
is decoded from the challenge buffer's valid bit and the state: IDLE or
SEND_START (bits 4 to 1 clear), or ABORT after its first cycle. The release's
netlists have no net for ``challenge_drop`` on its own (``netlist_compare.py
find``: no match in either polarity).

Bench
-----

``make eco1-bench`` at 87b5ca6 passes on both ECO revisions. Its first run, with
the sweep's beats moved one cycle earlier so that the bit would be set in each
of the seven cycles around the clearing write, failed: the ring master's slot is
known too late to place a beat four cycles ahead of the write::

    FAIL  29298.899 ns  stale beat cannot be placed -3 cycles from the STATUS write
    FAIL  30253.270 ns  STATUS write of bit 8 with a tuple dropped in each of 7 cycles around it: set 4 times

The sweep now places the beats as before, from three cycles before the write to
three after, and requires the bit set for the five beats dropped in the cycle
before the write or later (``DROP_LATENCY`` = 1 in the bench). A beat dropped
ahead of ECHO sets the bit through ``echo_pending`` and is not swept; the
``dropped`` sequence checks that it sets the bit.

Attempt A: the new RTL, spare gates where the map's averaging put them
----------------------------------------------------------------------

``netlist_compare.py registers`` held each patched netlist to the ECO RTL's, with
the three spare flops paired by the map (``eco_flops.txt``):

.. code-block:: text

   summary      18943 functions compared, 0 differences, 44 unused registers, ...   (base)
   summary      20310 functions compared, 0 differences, 44 unused registers, ...   (drop)

Two faults of the stage showed on the way and were mended:

- The two ECO makes, started side by side on a changed copy, both copied and
  patched the ECO sources at once, and one synthesized the unpatched RTL. The
  register compare could not have passed on it, and the generic netlist failed
  first (``GENERIC_KEEP`` below). The copy now takes a lock.
- The generic netlist lost the names ``u_ingest.discard`` and
  ``u_sequencer.aborting`` (Yosys kept another name of the same net). The map's
  tapped wires are now kept through the purges (``GENERIC_KEEP``).

On the drop, round 2's checker found a rerouted net against its own pin access
(an M2 end-of-line marker of ``_01413_`` alone), which the widening step took
for a fault. Such a marker now gets a blockage like the others, and the route
went on from round 3 (``METAL_RESUME=1``).

.. list-table:: Attempt A, route and timing (flow's final reports, SS)
   :header-rows: 1

   * - figure
     - base
     - drop
   * - rounds, blockages, held nets rerouted
     - 8, 20, 5
     - 5, 38, 5
   * - nets routed (changed connections + held)
     - 69 (64 + 5)
     - 72 (67 + 5)
   * - worst new path (setup)
     - +18.1 ps (``status_dropped``)
     - +67.3 ps (``cross_rdata[8]``)
   * - functional setup WNS
     - +1.5 ps, ``state[1]`` to ``u_gate_send.gate``
     - -4.8 ps, ``state[2]`` to ``send_value[62]``
   * - stage time
     - 5,789 s
     - 3,083 s after the resume

The new paths meet timing with margin. The misses are old paths that start at
the state register, whose QN pins the map tapped with wires to a spare group
25 um away: the nearest group's two NAND2s had gone to other gates first. On
the drop, ``state[2]``'s QN drove the two decode NAND2s there, and its path to
``send_value[62]`` lost about 20 ps.

Attempt B: the state taps beside the state register
---------------------------------------------------

The five gates that tap the state register's QN pins are marked ``near`` in the
map: each takes the spare nearest to the cells that drive its layout inputs,
and they are chosen before every other gate. ``state_low`` is an OAI22 with its
second inputs tied low (a NAND2), so that the group beside the register (3 to 11
um from its five flops) holds all five. The abort, flush and tuple taps are
marked ``near`` too. On both revisions the five went to ``spare_g01``.

.. list-table:: Attempt B, route, timing and sign-off (``signoff run``, not recorded)
   :header-rows: 1

   * - figure
     - base
     - drop
   * - rounds, blockages, held nets rerouted
     - 9, 26, 5
     - 10, 43, 12
   * - nets routed (changed connections + held), share of the nets
     - 70 (65 + 5), 0.12%
     - 81 (69 + 12), 0.14%
   * - stage time (both side by side with other runs)
     - 6,045 s
     - 8,747 s
   * - worst new path, flow's report (setup at SS)
     - +60.1 ps (``cross_rdata[8]``)
     - +15.2 ps (``cross_rdata[8]``)
   * - functional setup WNS at SS, flow's report
     - +32.1 ps (released +31.8)
     - +15.2 ps (released +15.3)
   * - sign-off setup at SS
     - +20.5 ps, ``state[2]`` to ``u_gate_send.gate``
     - **-11.5 ps**, ``access_pending`` to ``cross_rdata[8]``
   * - sign-off hold at FF, both modes
     - +5.3 ps
     - +5.4 ps
   * - sign-off verdict
     - 29 checks pass (``equiv``, ``frozen``, ``routing``, ``drc``, ``lvs``,
       ``slack``, ``gatesim``, ``mutants``, ``goals`` among them); ``record`` has no
       row for the ECO layouts yet
     - 28 pass; ``slack`` fails on one endpoint, and ``record`` as on the base

``scripts/gds_compare.py`` against the released GDS, with every layer up to the
first cut and the M8/M9 grid held equal, passed on both: the base's ECO changes
M1 to M6 and V1 to V5 (11 masks), the drop's M1 to M7 and V1 to V6 (13).

On both, ``frozen`` finds no change of the base layers, the clock tree, the ports,
pins, pin order or outline, and no cell removed, resized or moved. Its figure
``cells_added`` reads 3: sign-off counts only cells with a connected pin, and the
three tie-high cells that the change connects (two spare groups' and
``spare_revision_tiehi``) had none before. ``base_layers`` finds the same cells in
the same places.

The drop's miss is the STATUS read path: ``perform_read`` (an AND2 output with
14 loads, 0.71 ns at SS) passed five spare gates in four groups, with wires of 9
to 16 fF between them, to the read data register. The flow's extraction put the
path at +15.2 ps and sign-off's at -11.5 ps, so these long spare-to-spare wires
are where the two disagree most.

Attempt C: ``perform_read`` in the last gate only
-------------------------------------------------

The read decode is reordered so that ``perform_read`` passes a single gate (the
AO22 that ORs the bit into the register's next value), and the address decode,
which starts from the command register's QN pins at the start of the cycle,
takes the rest; its first gates sit beside those pins (``near``). The
``dropped`` inverter goes, since the decode's last NOR2 takes the flop's QN as
it is. The cell count is the same. At commit 11a9b5f, ``make eco1-layout``
held both patched netlists to the ECO RTL's again:

.. code-block:: text

   summary      18943 functions compared, 0 differences, 44 unused registers, ...   (base)
   summary      20310 functions compared, 0 differences, 44 unused registers, ...   (drop)

Both metal routes stopped at the end of a working session (base in round 4,
drop in round 3) and went on from there with ``METAL_RESUME=1`` at commit
11a9b5f. Sign-off then ran on each ECO layout by ``signoff run
signoff/jamesonite_eco1.toml -j 4`` and ``signoff/jamesonite_drop_eco1.toml``
(after ``make drop-source``), without ``--record``.

.. list-table:: Attempt C, route, timing and sign-off (``signoff run``, not recorded)
   :header-rows: 1

   * - figure
     - base
     - drop
   * - rounds, blockages, held nets rerouted
     - 7, 25, 5
     - 9, 47, 9
   * - nets routed (changed connections + held), share of the nets
     - 70 (65 + 5), 0.12%
     - 78 (69 + 9), 0.13%
   * - time of the resumed route and final stages (4 threads, side by side)
     - 2,631 s
     - 5,380 s
   * - worst new path, flow's report (setup at SS)
     - +61.2 ps (``command_addr[3]`` to ``cross_rdata[8]``)
     - +80.8 ps (``command_addr[0]`` to ``cross_rdata[8]``)
   * - functional setup WNS at SS, flow's report
     - +32.7 ps
     - +24.9 ps
   * - sign-off setup at SS
     - +21.0 ps, ``state[2]`` to ``u_gate_send.gate`` (an old path, as in
       attempt B)
     - +15.3 ps, ``right[102]`` to ``input_b[120]`` (an old path; +15.3 ps
       on the base layers in ``spares-1``)
   * - sign-off hold at FF, both modes
     - +5.2 ps
     - +5.8 ps
   * - sign-off verdict
     - 29 checks pass (``equiv``, ``frozen``, ``routing``, ``drc``, ``lvs``,
       ``slack``, ``gatesim``, ``mutants``, ``goals`` among them); ``record``
       fails alone, with no row for the ECO layouts yet
     - the same

No new path is among the 15 worst endpoints of either sign-off setup report
(down to +29.7 ps on the base and +22.9 ps on the drop). The base's worst setup
falls from +31.8 ps (``spares-1``) to +21.0 ps, on a path from the state
register, whose QN pins now carry the five taps; the drop's worst setup is that
of its base layers in ``spares-1``. Attempt C is the ECO that the release run
builds.

The project's own checks on the four layouts
--------------------------------------------

``make signoff-own SIGNOFF_OUT=build/signoff_dev HANDOFF_DIR=build/handoff_dev``
at commit ba9e438 ran the 48 own steps of ``make signoff`` on the development
layouts (``spares-1`` base layers, attempt C ECOs), with hand-off views written
by ``make handoff`` for all four. 46 passed: the four scan shifts, the metal
revision field (0, 0, 1, 1), the spare kinds, the two GDS compares (masks as in
attempt B: M1 to M6 and V1 to V5 on the base, M1 to M7 and V1 to V6 on the
drop), both ECO reports, the Liberty, LEF and port checks of all four views.
From the ECO reports:

.. code-block:: text

   eco_report: 30 spares connected, 72 pin connections changed                                   (base)
   eco_report: 65 nets with new connections, 40 nets with new wiring of 56211 (0.071%, 30 new), 24 routing blockages from the router's checker
   eco_report: new paths, worst setup 61.2 ps (to cross_rdata[8]_reg), worst hold 38.8 ps (to spare_g03_flop)
   eco_report: 32 spares connected, 75 pin connections changed                                   (drop)
   eco_report: 69 nets with new connections, 46 nets with new wiring of 59092 (0.078%, 32 new), 46 routing blockages from the router's checker
   eco_report: new paths, worst setup 80.8 ps (to cross_rdata[8]_reg), worst hold 38.0 ps (to spare_g03_flop)

Two failed: ``compare_revisions_lef_base_eco1`` and ``_drop_eco1`` found another
core polygon in each ECO database (6,590 vertices against 1,548). The ECO's
database is read from the spliced DEF, which carries no core polygon, so
read_def derived one from the rows, with the gaps between rows as notches. The
read-back step (``flow/metal_route.tcl``) now restores the base's polygon. The
read-back alone was run again on both development ECO folders (the route did
not change), and both compares then passed against the copied databases:

.. code-block:: text

   compare_revisions: PASS, outline, pins, SRAMs and power grid and the hand-off abstracts are identical

The whole set runs again in the release run, from the committed flow.

Could the closure ECO route only its changed nets?
-------------------------------------------------

The closure ECO (``flow/eco.tcl``) routes every signal net again with
``ECO_REROUTE=all``, about 35 minutes a revision; ``ECO_REROUTE=changed`` stalled
on untouched clock nets (runs/eco.rst). The metal route's method (every held net
made special wiring in a scratch DEF, only the changed nets routed, their
wiring spliced back) is what routes 0.12 to 0.14% of the nets here. The answer
below is reasoned from the two stages' scripts; it was not run.

- The metal ECO moves and adds no cell: each spare's pins were in the layout
  when the base layers were routed, so no held wire crosses them.
- The closure ECO adds buffers and hold cells (4 and 5 on the two revisions in
  the development runs) and resizes cells, legalized with every other cell
  locked. A new or wider cell can land under held M1 and M2 wires. Made
  special, those wires would short its pins or block their access, and the
  router could not move them.
- So the closure ECO could route only its changed nets with the same method if
  its changed set also took every net whose wires overlap the added or resized
  cells' pin and obstruction shapes, and if its router's checker pass then ran
  as in the metal route. Its run time would then follow the count of such nets
  rather than the whole block. This is a possible change, not part of this
  release: the closure ECO keeps ``ECO_REROUTE=all``.
