Jamesonite-GKR integration notes
================================

The chip carries 16 Jamesonite-GKR engines, each a flat hard block named ``jamesonite`` with
ten SRAMs inside. An engine sits between three neighbours: the NoC router that streams
tuples to it, the transcript hash unit that abuts it in its notch, and the register ring
that links all 16 engines to one ring master. The block comes in two revisions, the base
and the table-ID drop. Both have the same outline, pins, ports and view names, so the tile
and both neighbours take either one unchanged. Ports, beats, registers and the reset rules
are specified in the Jamesonite-GKR interface document, and the design itself in the
Jamesonite-GKR specification. These notes cover what the chip team needs to place,
connect, supply and time the block.

Measured figures are from run ``release-1.3``, the release run of both revisions and of
their first metal revision, unless a table names another run, and every table names its
run (see Status).

Instantiation
-------------

The top module has no parameters. ``MUL_LANES`` (3) and ``REVISION`` (0 base, 1 drop)
are fixed in the package of each revision, and software reads both from CAPABILITY.

.. list-table::
   :header-rows: 1

   * - ports
     - connect to
   * - ``clk``, ``rst_n``
     - core clock and the engine's core reset
   * - ``ring_clk``, ``ring_rst_n``
     - ring clock and the ring reset shared by the master and all nodes
   * - ``ring_in_*``
     - ``ring_out_*`` of the previous node on the ring
   * - ``ring_out_*``
     - ``ring_in_*`` of the next node
   * - ``ring_node_id[3:0]``
     - a constant, this engine's node number
   * - ``tuple_*``
     - the NoC router
   * - ``challenge_*``, ``proof_*``
     - the transcript hash unit
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - the chip's scan controller, ``scan_en`` and ``test_mode`` low in functional use

Outline
-------

The block is an L, a 210.60 x 210.60 um box less its northeast quarter (105.30 x
105.30 um), which is left for the transcript hash unit. The L covers 33,264 um2. The die
is drawn as a six-point polygon with its origin at the southwest corner:

.. list-table::
   :header-rows: 1

   * - vertex
     - x (um)
     - y (um)
   * - southwest corner
     - 0
     - 0
   * - northwest corner
     - 0
     - 210.60
   * - north end of the notch
     - 105.30
     - 210.60
   * - inner corner
     - 105.30
     - 105.30
   * - east end of the notch
     - 210.60
     - 105.30
   * - southeast corner
     - 210.60
     - 0

The core is inset by 1.08 um from every edge, the two edges of the notch included. The
abstract's SIZE is the bounding box, and its obstructions cover the L on every layer, so
the chip places and routes nothing over the block while the notch stays free.

Pins
----

Every signal pin is a 0.024 x 0.2 um rectangle on the track grid of its layer, reaching
0.2 um into the die from its edge. Each interface has an edge of its own:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
   * - west
     - ``tuple_*``
     - M4
     - 130
   * - south, western half
     - ``ring_*``, ``scan_*``, ``test_mode``, ``rst_n``, ``clk``
     - M5
     - 124
   * - notch west (x = 105.30 um)
     - ``challenge_*``
     - M4
     - 130
   * - notch south (y = 105.30 um)
     - ``proof_*``
     - M5
     - 130

Within an edge the pins are ordered by port and bit from the low end of the edge, and
spread over the edge's free span. The position, direction, layer and interface of each of
the 514 pins are listed in the Jamesonite-GKR pin list. ``make pin-table`` generates it
from the base's hand-off DEF and fails unless the drop's DEF has the same outline and
the same pins. The challenge pins are the densest, on every second or third M4 track
over the 17.4 um of the notch's west edge below the northwest SRAMs, so the transcript
unit's matching pins should line up with them one to one.

Layers
------

.. list-table::
   :header-rows: 1

   * - layers
     - use in the block
   * - M1, M2
     - cell pins and the rails of the rows
   * - M2 to M7
     - signal routing, clock nets on M4 to M7 only
   * - M4, M5
     - signal pins
   * - M5, M6, M7
     - straps of the core grid, 5.4, 5.4 and 10.8 um apart
   * - M8, M9
     - power mesh only, 2 um straps every 6.48 um for each rail, M8 horizontal and M9
       vertical
   * - M9
     - the supply pins ``VDD`` and ``VSS``

No signal or clock net of the block uses M8 or M9.

Power and bumps
---------------

The supplies are ``VDD`` and ``VSS`` at 0.63 V (SS). Each supply pin is the set of the
rail's 32 vertical M9 straps, 2 um wide, and the VDD and VSS straps alternate 3.24 um
apart. The straps west of the notch run the full height of the L, and those east of it
stop below the notch. The block expects its supply from micro-bumps on its own M9.

For the IR analysis the bump script (``make bumps``) places 16 um landings at a 50 um
pitch for each rail, with VSS offset from VDD by 25 um in both directions, and keeps only
those whose whole pad lies inside the L. Each landing feeds the M9 straps of its rail
under its pad. The package does not fix this phase. We chose the one that lands the most
bumps of each rail on the L, 12 of each. The chip's bump map must put landings of the same
rails at the same places, or the IR analysis must be repeated with the chip's map.

.. list-table:: Bump centres, from the die origin
   :header-rows: 1

   * - rail
     - y (um)
     - x (um)
   * - VDD
     - 12.5 and 62.5
     - 12.5, 62.5, 112.5, 162.5
   * - VDD
     - 112.5 and 162.5
     - 12.5, 62.5
   * - VSS
     - 37.5 and 87.5
     - 37.5, 87.5, 137.5, 187.5
   * - VSS
     - 137.5 and 187.5
     - 37.5, 87.5

The specification limits static IR drop to 3% of the supply per rail (18.9 mV). The block
is flat and is fed straight from bumps on its own M9, so the specification gives the whole
3% to the block. That holds only while the bumps land on the block as above. Any grid,
redistribution layer or package drop of the chip between the bumps and the block adds to
the block's own drop, and the two must then share the 3%.

The analysis takes each SRAM at 3 mW at full activity, the specification's estimate
(``[power]`` of the sign-off limits), since the SRAM model has only a typical view and no
power of its own. The IR and power figures below rest on that model and are estimates.

.. list-table:: Static IR drop at SS on the workload, and power
   :header-rows: 1

   * - figure
     - base, ``release-1.3``
     - drop, ``release-1.3``
   * - VDD drop (at most 3%)
     - 1.18% (7.45 mV), at (101.47, 209.25) um
     - 1.31% (8.27 mV), at (101.47, 128.79) um
   * - VSS drop (at most 3%)
     - 1.07% (6.72 mV), at (108.27, 20.52) um
     - 1.18% (7.43 mV), at (108.32, 12.96) um
   * - power of the block
     - 88.2 mW
     - 90.4 mW

The ECO 1 layouts read the same drops at the same rails, within 0.01 mV, and 88.2 and
90.4 mW: the change adds 1.6 and 2.3 uW.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - notes
   * - ``clk``
     - 938 ps
     - 10 ns
     - one sixth of the HBM3 pin rate
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - asynchronous to ``clk``

The chip may supply ``clk`` and ``ring_clk`` from unrelated sources, with any phase, as
long as the ``ring_clk`` period is at least four ``clk`` periods in functional mode. The
specified clocks give 5.3 periods, and the 1.2 GHz grade 6.0. With a faster ring clock,
an access that the node takes right after a core reset can go unanswered, and an access
started right after a ring reset can be answered as the abandoned one (specification,
section Minimum lengths). Only register accesses cross between the two clocks, on a
four-phase handshake behind two-flop synchronizers, and the block's constraints bound
those paths to one core cycle instead of timing them. The chip needs no timing between
the two clocks.

Both resets are applied synchronously, because ASAP7 scan flops have no asynchronous
reset, so both clocks must run while either reset is asserted.

* ``rst_n`` is asynchronous and may be asserted and released at any time. It must stay
  low for at least four ring cycles (20 ns in functional mode, 40 ns in shift mode), so
  that the ring side sees it. If ``ring_clk`` runs slower than 5 ns, the rule is four of
  its cycles.
* ``ring_rst_n`` is synchronous to ``ring_clk``. The ring master must drive it to every
  node in the same ring cycle and hold it for at least four ring cycles. A node takes a
  flit in the first ring cycle after the reset ends.
* Both may be asserted together, and each must then meet its own length.

A ring reset does not stop a running segment, and a core reset does not disturb the ring,
because the node keeps forwarding other nodes' flits through a core reset. With
``test_mode`` high, ``rst_n`` bypasses its synchronizer and resets the core in the same
cycle, so that a tester controls it.

Port timing
-----------

Every output and every ready comes straight from a flop, and every valid/ready input
lands in a two-entry skid buffer, so the logic outside a port may use its whole budget.
The budgets are input and output delays against the block's own clock at the register
nearest its mean clock arrival. The block's clock latency is therefore carried by the
timing models and not by the budgets.

.. list-table:: Port budgets, ``constraints/func.sdc`` and ``constraints/shift.sdc``
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max (min 0)
     - load
   * - ``tuple_*``
     - ``clk``
     - 516 ps
     - 10 fF on ``tuple_ready``
   * - ``challenge_*``, ``proof_*``
     - ``clk``
     - 330 ps
     - 4 fF
   * - ``ring_*``, ``ring_node_id``
     - ``ring_clk``
     - 2.5 ns
     - 4 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, functional mode
     - ``clk``
     - 281 ps (30% of the period), idle
     - 4 fF
   * - ``scan_in[7]``, ``scan_out[7]``, functional mode
     - ``ring_clk``
     - 1.5 ns, idle
     - 4 fF
   * - every port, shift mode
     - both at 10 ns
     - 3.0 ns
     - as above

Every input is driven by a ``BUFx4_ASAP7_75t_L``. Setup uncertainty is 28 ps and hold
uncertainty 8 ps, with 5% on-chip variation. ``rst_n`` only has to reach its synchronizer
within one core cycle (938 ps in functional mode, 3 ns in shift mode), with no hold check.

The clock reaches the registers of the block at these mean times after the clock port,
as sign-off reports them (functional mode, extracted parasitics). The port registers are
the flops behind the ports, and sign-off allows them 5% of the period (46.9 ps) from the
mean: the farthest was 17.6 ps away on the base and 14.9 ps on the drop, at the worst
corner, and the same on the ECO 1 layouts.

.. list-table:: Mean clock arrival at the registers
   :header-rows: 1

   * - clock, corner
     - base, ``release-1.3``
     - drop, ``release-1.3``
   * - ``clk``, SS
     - 427.8 ps
     - 449.0 ps
   * - ``clk``, TT
     - 318.5 ps
     - 331.6 ps
   * - ``clk``, FF
     - 256.1 ps
     - 264.4 ps
   * - ``ring_clk``, SS
     - 103.9 ps
     - 102.9 ps
   * - ``ring_clk``, TT
     - 76.7 ps
     - 75.9 ps
   * - ``ring_clk``, FF
     - 61.2 ps
     - 60.5 ps

The drop's ``clk`` latency is about 21 ps longer than the base's at SS (8 ps at FF). A
chip clock tree balanced to one revision's latency must allow for the other's, or be
rebalanced for it. The ECO 1 layouts keep their base layers' tree, and their arrivals
are the same within 0.1 ps. Each rebuild of the base layers moves these figures by a
few ps (``release-1.2`` had 460.1 and 471.9 ps at SS), so the chip must take them from
the views that it integrates.

The Liberty models carry no on-chip variation, because ``write_timing_model`` sets the
derates aside. A chip-level derate then covers the clock-to-output arcs but not the
setup and hold values at the inputs, which are optimistic by 5% of the clock latency and
of the data delay behind each port, 21 to 42 ps at SS on the ports we sampled (run
record ``handoff``). Each arc holds the latest path, so the earliest clock-to-output of a
port can be up to 5% shorter than its table, and hold into the neighbours must allow for
that.

Scan and test mode
------------------

Scan is full, in eight chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold
``clk`` flops and chain 7 the ``ring_clk`` flops, so no chain crosses a clock. Every flop
is a scan flop except the five first stages of the synchronizers. The chains are
stitched along the clock tree's leaves after the tree is built, so each revision has its
own order and lengths. The 47 spare flops of each revision are in chains 0 to 6:

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops each, base (``release-1.3``)
     - flops each, drop (``release-1.3``)
   * - 0 to 6
     - ``clk``
     - 1,238
     - 1,335 or 1,336
   * - 7
     - ``ring_clk``
     - 130
     - 130

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz.
``scan_en`` also opens every clock gate, and ``test_mode`` takes ``rst_n`` past its
synchronizer. Both must be low in functional use. A shift simulation of the final
netlist of each of the four layouts passes through every chain with no mismatch
(``scripts/scan_shift.py`` in ``make signoff``). No test patterns beyond shift have been
generated, and the chip's patterns must be made for the revision it carries.

Ring node number
----------------

``ring_node_id`` gives the node number (0 to 15) that a request must carry in bits
43:40 to reach this engine, and that the engine puts in its responses. Every engine on
the ring needs its own number. The port is tied off at the top but is timed like a ring
input (2.5 ns), so a tie cell anywhere near the south edge is fine. Its four pins sit
between ``ring_in_valid`` and ``ring_out_data``. The ring has no back-pressure, and every
node adds one ring cycle to a flit that passes through it.

Starting a segment
------------------

A segment starts with a ring write of the segment number and epoch to START. The ring
response to that write comes back only after the engine has left idle. The tuple source
must wait for that response before it sends the segment's tuples, because until then the
engine drops every tuple as stale, and a segment that misses a tuple never ends. Tuples
carry the segment number and epoch in bits 127:104, and the engine takes only those that
match the START.

The transcript side needs no such care. The engine sends START on the proof link, drops
every challenge beat until the matching ECHO, and takes the segment's challenges in link
order from then on. ``challenge_ready`` may stay low for thousands of cycles, because the
engine keeps GAMMA at the head of the link for the whole ingest and each round challenge
through its fold pass.

Base and drop
-------------

The two revisions are interchangeable in the floorplan. Outline, pins, SRAM placement and
power grid are identical in the databases (``scripts/compare_revisions.py``) and in the
abstracts (``make handoff-check``). Both views carry the cell name ``jamesonite`` and the
same file names, so the chip switches revision by taking the other view folder,
``build/handoff/base`` or ``build/handoff/drop``. The two cannot sit in one library.

What changes with the revision:

* the netlist, the layout and the timing models, with the clock latency above,
* the scan chain lengths above, and so the test patterns,
* the fingerprint, which in the drop includes the table ID in tuple bits 103:96, so the
  transcript and the verifier must use the multi-table format with the drop,
* CAPABILITY bits 7:4, which software reads to tell the two apart.

Metal revisions
---------------

Both revisions carry spare cells in their base layers: 47 groups of 15 cells, on a
28 um grid with more groups beside the SRAMs, so that any point of the rows is within
20 um of a group. A fix found after the base layers are taped out is made in metal,
and wafers held before metal take it. ECO 1 is the first such revision, on each
revision (``jamesonite_eco1`` and ``jamesonite_drop_eco1``, view folders
``build/handoff/base_eco1`` and ``build/handoff/drop_eco1``). It adds STATUS bit 8
(``dropped``) and reads 1 in CAPABILITY bits 11:8, the metal revision, which is 0 in
the base layers. Software tells the layouts apart by bits 7:4 and 11:8.

The tile takes an ECO revision as it takes the other revision. Against the base layers
of the same revision:

* the outline, pins, pin order, SRAM placement and power grid are unchanged
  (``frozen`` at sign-off, and ``compare_revisions`` on the views), and so the LEF
  abstract is the same;
* every cell is where it was, with the same master, and the M8 and M9 grid and every
  layer below the first cut are the same (``scripts/gds_compare.py`` at sign-off).
  The masks that differ are listed in the release record;
* the clock tree is unchanged, so the clock latency and port timing move only by the
  rerouted nets' coupling. The timing views of the ECO revision replace the base
  layers' and must be used with its netlist;
* the scan chains keep their lengths and order, with the spare flop of the ECO still
  in its chain, so the base layers' test patterns shift through unchanged. Capture
  patterns change where the ECO's logic changed.

Speed grades
------------

The drop comes in two speed grades: the released 1.066 GHz grade (``jamesonite_drop``,
core clock 0.938 ns) and a 1.2 GHz grade (``jamesonite_drop_1200``, 0.833 ns), which is
in its release (record runs/release-1.4.rst, step 1 signed off). The 1.2 GHz grade is a
full-layer implementation of its own with the drop's function; ECO 1 is not part of it.
The tile takes either grade as it takes either revision:

* the outline, pins, pin order, SRAM places, power grid and bumps are the same. The
  grade's hand-off LEF is byte-identical to release 1.3's drop LEF, and
  ``scripts/compare_revisions.py`` finds the two hand-off databases and abstracts
  identical in outline, 516 pins, 10 SRAMs and 88,716 power grid shapes (step 1 of
  ``release-1.4``). Its pins are held to doc/pins.rst by the grade's own check;
* the cell name, view names and ports are the same, and the grade's views are in
  ``build/handoff/drop_1200``. The netlist, layout, timing models and scan chains
  are the grade's own, so the chip takes all views of one grade, never a mix;
* software reads the same CAPABILITY (revision 1, metal revision 0) from both.

.. list-table:: What the chip must meet with each grade (functional mode)
   :header-rows: 1

   * - item
     - 1.066 GHz grade
     - 1.2 GHz grade
   * - ``clk`` period
     - 0.938 ns
     - 0.833 ns
   * - ``tuple_*`` budget, input and output (max; min 0)
     - 516 ps
     - 458 ps
   * - ``challenge_*``, ``proof_*`` budget
     - 330 ps
     - 293 ps
   * - idle scan ports ``scan_in[6:0]``, ``scan_out[6:0]``
     - 281 ps
     - 250 ps
   * - ``ring_*``, ``ring_clk``, shift mode
     - as in section Port timing
     - the same
   * - ``rst_n`` to its synchronizer, and the crossing bounds
     - 938 ps
     - 833 ps
   * - constraints
     - ``constraints/func.sdc``, ``shift.sdc``
     - ``constraints/func_1200.sdc``, ``shift_1200.sdc``
   * - mean clock arrival of ``clk`` at the registers, SS / TT / FF
     - 449.0 / 331.6 / 264.4 ps (``release-1.3``)
     - 430.1 / 319.7 / 256.7 ps (step 1)
   * - port registers from the mean, limit
     - 14.9 ps, 46.9 ps (5%)
     - 20.3 ps, 41.7 ps (5%)

The Liberty models of each grade are written from its own final layout, one session a
corner, against its own constraints: ``jamesonite_ss.lib``, ``_tt.lib`` and ``_ff.lib``
in each view folder. The two grades' models differ in every arc, so a chip timed with
one grade's models must be timed again with the other's; the 1.2 GHz grade's budgets
are tighter by the ratio of the periods, and its clock latency about 19 ps shorter at
SS. The grade's views were checked in step 1 as the release's are: LEF against DEF,
Liberty ports, and Liberty timing at SS, TT and FF against the grade's SDC, all
passing.

Hand-off views
--------------

``make handoff`` writes the views of each layout from its final database
(``6_final.odb``, ``.def``, ``.gds`` and ``.spef`` in ``build/flow/base``,
``build/flow/drop``, ``build/flow/base_eco1`` and ``build/flow/drop_eco1``) into the
folder of the same name under ``build/handoff``. Each folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``jamesonite.gds``
     - layout, streamed from the final DEF (the SRAMs are empty cells, because the kit has
       no layout for them)
   * - ``jamesonite.lef``
     - abstract with the outline, the signal pins, the supply pins on M9 and obstructions
       over the L on every layer
   * - ``jamesonite.odb``, ``jamesonite.def``
     - final database and DEF, fill included
   * - ``jamesonite.v``
     - gate-level netlist without fill and taps
   * - ``jamesonite_physical.v``
     - gate-level netlist with fill, taps and supply connections
   * - ``jamesonite_ss.lib``, ``jamesonite_tt.lib``, ``jamesonite_ff.lib``
     - timing models of the functional mode at SS, TT and FF, with ``VDD`` and ``VSS``
       as ``pg_pin`` groups
   * - ``jamesonite_ss.spef``, ``jamesonite_tt.spef``, ``jamesonite_ff.spef``
     - parasitics, one extraction under three names, because the kit has one RC model
   * - ``jamesonite_func.sdc``, ``jamesonite_shift.sdc``
     - constraints of each mode as sign-off reads them
   * - ``jamesonite_func_model.sdc``
     - the functional constraints that the models were written with, without port
       drivers and loads
   * - ``jamesonite_func_setup_ss.rpt``, ``jamesonite_shift_setup_ss.rpt``,
       ``jamesonite_func_hold_ff.rpt``, ``jamesonite_shift_hold_ff.rpt``
     - setup at SS and hold at FF in each mode
   * - ``manifest.rst``
     - generated last: the revision, the make target, the commit, the source databases
       with their sizes and dates, and the size and SHA-256 of every file, with notes on
       the models

``make handoff-check`` checks the views of the layouts that ``HANDOFF_REVISIONS`` names
(``make signoff`` names all four), and ``make pin-table`` writes the pin list from the
base's DEF and fails unless the other three have the same outline and pins. Both read ``build/handoff`` unless ``HANDOFF_DIR`` names
another folder.

Checks on the views
-------------------

The views of the four layouts were built and checked by the release run ``release-1.3``,
in its hand-off step and its own steps. Every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - what it compares
   * - ``scripts/check_lef.py``
     - the abstract's SIZE, obstruction polygons and every pin against the final DEF
   * - ``scripts/check_liberty_ports.py``
     - pins, directions, bus ranges and ``pg_pin`` groups of the three models against the
       netlists
   * - ``scripts/check_liberty_timing.py``, at SS, TT and FF
     - setup, hold and clock-to-output at 26 ports of the five interfaces, from the model
       and from the routed database with its SPEF, within 3 ps
   * - ``scripts/compare_revisions.py --lef``
     - the base's database and abstract against those of the drop and of both ECO 1
       layouts

These were not checked:

* The GDS is the flow's stream. It is not compared with the DEF or the abstract here,
  and its DRC and LVS are sign-off's.
* The models cover the functional mode only. Scan shift at the chip level rests on the
  shift SDC and its reports.
* The abstract obstructs every layer over the whole L, so it shows nothing of the SRAM
  placement.
* The timing check samples 26 of the 514 ports.
* Views from earlier runs (``closure-2`` to ``release-1.2``) describe other layouts and are
  superseded.

Status
------

Release 1.3 (run ``release-1.3``, ``make signoff RELEASE=1`` in the working checkout at
commit f1bbf21): all four layouts, ``jamesonite``, ``jamesonite_drop``,
``jamesonite_eco1`` and ``jamesonite_drop_eco1``, are SIGNOFF PASS under ``signoff run
--release``, with ``lock`` judged and the goals on cell area and power met.

.. list-table:: Sign-off of release 1.3, base / drop
   :header-rows: 1

   * - figure
     - base layers
     - ECO 1
   * - setup at SS, both modes (at least +3 ps)
     - +31.8 / +15.3 ps
     - +21.0 / +15.3 ps
   * - hold at FF, both modes (at least +5 ps)
     - +5.2 / +5.5 ps
     - +5.2 / +5.8 ps
   * - port registers from the mean clock arrival (at most 46.9 ps)
     - 17.6 / 14.9 ps
     - the same
   * - clock-pin slew at TT (at most 60 ps)
     - 23.1 / 27.2 ps
     - the same
   * - static IR drop, worst rail (at most 3%)
     - 1.18 / 1.31%
     - the same

Every one of the project's own scripts passes on the four layouts, the clock-tree design
targets, the metal revision field (0 in the base layers, 1 in ECO 1), the spare kinds
and the GDS comparison of each ECO layout with its base layers included. The views of
all four were built and checked by that run: LEF against DEF, Liberty ports, Liberty
timing at SS, TT and FF, and each abstract compared with the base's, all passing. Each
manifest names commit f1bbf21 and the command ``make signoff RELEASE=1``. The outline,
pins, SRAMs and power grid of all four layouts are the same, so the floorplan and the
power connection of the tile do not depend on which layout is placed.

Release 1.3 rebuilt the base layers of both revisions, with the spare groups and the
four tie cells of the metal revision field. Against release 1.2 its placement, clock
tree, scan order and timing views differ, so the chip takes all views from release
1.3. The pins, ports and outline are unchanged. A chip that holds wafers of release
1.3's base layers takes ECO 1 by the views of ``base_eco1`` or ``drop_eco1`` (section
Metal revisions). The chip should integrate the release's views, whose checksums the
manifests give.

Release 1.2 (run ``release-1.2``, commit 6eeeb1e), which has no spare cells, can still
be rebuilt from its commit. It and the earlier releases are superseded.

The 1.2 GHz grade (section Speed grades) has passed step 1 of its release, ``make
signoff-1200`` at commit 140609e: SIGNOFF PASS for ``jamesonite_drop_1200`` with
setup +5.4 ps at SS and hold +6.1 ps at FF, and every own step passing. It is not yet
released: its release run under ``--release`` is still to be made, and the chip should
not integrate its views before then.
