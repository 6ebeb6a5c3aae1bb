eco1-1: ECO 1 in metal on the spares-1 databases
================================================

The first build of ECO 1 on both revisions, from the final databases of run
``spares-1``, by ``make eco1-layout REV=base`` and ``REV=drop`` in the working
checkout (commits 9d1a18a to 6d2d914; the route step was rerun by hand after the
fixes below).

Finding the change
------------------

The ECO RTL was synthesized with the flow's script, and read once more without ABC
so that its wire names stay. Against the released netlists, ``netlist_compare.py
registers`` finds two registers changed: ``u_registers.status_dropped_reg`` is new,
and the next state of ``cross_rdata[8]_reg`` differs (STATUS bit 8 and CAPABILITY
bit 8 in the read mux). ``find`` then looked for the nets that the change could tap:

.. list-table::
   :header-rows: 1

   * - ECO RTL net
     - base
     - drop
   * - ``u_ingest.discard`` (drop, halted or a stale tuple)
     - ``_12598_``, NAND2 output
     - none; ``u_ingest.accept`` and ``u_skid.main_free`` instead
   * - ``beat_valid``, ``u_sequencer.aborting``, ``u_registers.status_write``,
       ``u_registers.perform_read``, ``logic_rst_n``
     - found, some inverted
     - found, some inverted
   * - ``u_sequencer.echo_match`` (the 124-bit ECHO compare)
     - none
     - none
   * - ``state == TAKE_ECHO``, ``command_addr == REG_STATUS``
     - none
     - none

ABC merged the ECHO compare into the state register's next-state logic, and no net
of either layout holds it alone. A spare-cell copy would have taken about 144
gates. The ECO RTL therefore defines the ECHO case by the condition under which
the state register leaves TAKE_ECHO, which the layout has at the register's D pins:
in TAKE_ECHO, bit 0 of the next state is set and bit 4 clear exactly when the ECHO
is taken. This equals ``!echo_match`` in every reachable state, because no error can
arise while tuples are blocked, and both ECO benches pass with it. The state and
address decodes are built from the registers' QN pins.

The change is 26 spare gates and one spare flop on the base, 28 and one on the
drop (``eco/eco1/*.map``). Before any routing, the patched netlist of each layout was
held to the ECO RTL's netlist:

.. code-block:: text

   summary      18939 functions compared, 0 differences, 46 unused registers, ...   (base)
   summary      20306 functions compared, 0 differences, 46 unused registers, ...   (drop)

The 46 unused registers are the spare flops left over.

Routing only the changed nets
-----------------------------

The base's change touches 62 nets (34 of the released layout and 28 new), the
drop's 65. In the scratch DEF every other net is special wiring. The router routed
the base's 62 nets in 229 s with no violation, but its checker then found 24 corner
spacing markers (M2 and M3, 20 nm) between new wires and held ones on the final
database, where every net is ordinary. The router does not apply that rule against
special wiring: on the scratch database the same checker finds nothing at the
same places. The same was seen on a test edit of release 1.2's base (24 nets,
11 markers).

Two ways of mending this were tried:

* Rerouting each held net that a marker names, together with the changed nets:
  on the test edit, 35 nets were routed and the router stayed at 5 violations
  for 50 iterations.
* A routing blockage 20 nm around each marker, so that the changed nets route
  elsewhere: on the test edit 10 of 11 markers went, but two blockages lay in the
  access of a changed net's pin, and the router stayed at 7 violations there.

The stage now combines them: blockages first, and a blockage near a remaining
router violation is given back and its held net rerouted in the next round.

On the base the route closed in eight rounds. The first six ran in one make and
stopped at the round limit of the time, with one router violation at a blockage.
The last two went on from its lists (``METAL_RESUME=1``, which repeats exactly). In
all, the checker's markers gave 28 blockages, and 6 held nets were rerouted. The
base's final database differs from the released one in 68 routed nets (62 whose
connections changed, 28 of them new), 0.12% of the nets:

.. code-block:: text

   compare: 56211 / 56239 nets, 34 with other connections, 40 with other wiring, 0 removed, 28 added
   compare: components, pins, rows, tracks, blockages and special nets are the same

On the drop, with ``make eco1-layout REV=drop`` and the route step rerun after
the fixes, five rounds closed:

.. list-table:: Drop, rounds of the metal route
   :header-rows: 1

   * - round
     - router
     - then
   * - 1
     - 3 shorts against held M2 wires at new spare pins (443 s)
     - their 3 held nets rerouted
   * - 2
     - clean (250 s)
     - the checker's markers gave 27 blockages
   * - 3
     - 5 violations at blockages (448 s)
     - 3 blockages given back, 4 held nets rerouted
   * - 4
     - clean (236 s)
     - 6 more blockages
   * - 5
     - clean (249 s)
     - no marker involves a rerouted net

.. code-block:: text

   compare: 59092 / 59122 nets, 35 with other connections, 42 with other wiring, 0 removed, 30 added
   compare: components, pins, rows, tracks, blockages and special nets are the same

The final database reads back to the spliced DEF byte for byte. 72 nets were
routed, 0.12% of the nets: the 65 whose connections changed and 7 held nets with
their reasons in ``reroute_reasons.txt``.

.. image:: eco1-base-routed.png
   :width: 360

The base's ECO layout, routed (``build/flow/base_eco1/6_final.png``). The spare gates
that ECO 1 uses lie in the southwest block, where the register file, the
sequencer and the ingest logic are placed.

Masks
-----

``scripts/gds_compare.py`` against the released GDS, with every layer up to the
first cut and the M8/M9 grid required unchanged, passed on both. The base's ECO
changes 11 masks, M1 to M6 and V1 to V5; M7, V6 and everything above and below
them are unchanged:

.. code-block:: text

   gds_compare: 11 of 42 layers differ: 19/0 (M1 drawing), 20/0 (M2 drawing), 21/0 (V1 drawing), 25/0 (V2 drawing), 30/0 (M3 drawing), 35/0 (V3 drawing), 40/0 (M4 drawing), 45/0 (V4 drawing), 50/0 (M5 drawing), 55/0 (V5 drawing), 60/0 (M6 drawing)
   gds_compare: PASS

The drop's changes 13: M1 to M7 and V1 to V6, with M8, M9, V7, V8 and the
base layers unchanged.

Timing of the new paths
-----------------------

Both ECO layouts miss setup. The final reports read, in the functional mode:

.. code-block:: text

   base  func  slow  setup WNS   -300.2  TNS    -3383.3  hold WNS     18.0  (ps)
   base  func  fast  setup WNS    233.6  TNS        0.0  hold WNS      5.2  (ps)

On the base, besides the spare flop's D pin (-300.2 ps, from
``u_sequencer.source_own_reg`` through the same next-state logic), other
endpoints sum to -3,083 ps, the worst of them ``beat_value`` registers at up to
-35.4 ps. The tapped nets that steer those registers now also drive long wires
to spare gates. A spare buffer at each such tap
would carry that load. On the drop:

.. code-block:: text

   drop  func  slow  setup WNS   -384.6  TNS     -384.6  hold WNS      8.7  (ps)
   drop  func  fast  setup WNS    220.3  TNS        0.0  hold WNS      5.1  (ps)

On the drop the one failing endpoint is the spare flop's D pin. The path comes from the
challenge buffer's valid register through the sequencer's next-state logic and
arrives at the state register's D pin at 1,277 ps, whose own setup it meets.
The ECHO term then adds an inverter, three spare gates and their wires (408 ps),
and the spare flop is clocked 67 ps before the launching register. The ECHO term
cannot be taken from the state register's D pins in the same cycle. The fix is
for the ECO RTL to register ``echo_waiting`` in a second spare flop and to take
the ECHO as dropped one cycle later when the state has not moved to TAKE_ALPHA,
which the layout has at the state register's QN pins. STATUS.dropped is then
set one cycle after such a beat, and the documents must say so. This was not
built in this run.

Sign-off of the ECO layouts
---------------------------

``signoff run signoff/jamesonite_eco1.toml`` and ``jamesonite_drop_eco1.toml`` (not
recorded) on these layouts, with the ECO RTL's netlist as ``files.synth`` and the
released final databases as the frozen start. Each gave 28 checks passed, and
``slack`` and ``record`` failed (the record holds no figures of the ECO layouts
yet):

- ``equiv`` proves each patched layout against the ECO RTL's netlist, with the
  spare flop in the place of ``status_dropped``, and ``rtl`` against the patched
  RTL. ``bench`` passes the patched bench on the RTL.
- ``frozen`` passes with the base layers, the clock tree, ports, pins, pin order
  and outline kept: no cell was added, removed, moved or resized.
- ``routing`` passes: after the rounds, no corner spacing marker is left.
- ``drc``, ``lvs``, ``placement``, ``electrical``, ``ir``, ``power``, ``gatesim``,
  ``coverage``, ``mutants`` and ``goals`` pass.
- ``slack`` fails on setup at SS in the functional mode:

.. code-block:: text

   base  fail setup/func/SS: -0.3226 ns (at least 0), u_sequencer.source_own_reg/QN to spare_g01_flop/D; 248 of 18902 endpoints miss, by 5.711 ns in all
   drop  fail setup/func/SS: -0.39419 ns (at least 0), u_challenge.buffer.out_valid_reg/QN to spare_g01_flop/D; 2 of 20267 endpoints miss, by 0.3978 ns in all

Neither ECO is signed off.

What follows
------------

#. Register the ECHO wait in a second spare flop (``echo_pending``), and count a
   beat as dropped when the state has not moved to TAKE_ALPHA one cycle later,
   decoded from the state register's QN pins. The ECO RTL, the model's timing of
   the bit for that case, the bench's tracker and the documents change with it.
#. Put a spare buffer at each tap whose net drives more than a short wire to the
   spare gates (the base's ``beat_value`` registers).
#. Build both ECOs again, then the release runs.
