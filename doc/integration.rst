Jamesonite-GKR integration notes
================================

The chip carries 16 Jamesonite-GKR engines, each a flat hard block named
``jamesonite`` with ten SRAMs inside. An engine sits between three neighbours: the NoC
router that streams tuples to it, the transcript hash unit that abuts it in its notch,
and the register ring that links all 16 engines to one ring master. Both revisions
(base and table-ID drop) have the same outline, pins and ports, so the tile and both
neighbours take either one unchanged. Ports, beats, registers and the reset rules are
specified in the Jamesonite-GKR interface document, and the design itself in the
Jamesonite-GKR specification. This note covers what the chip team needs to place and
connect the block.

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
     - the chip's scan controller, tied low in functional use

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

``rst_n`` may be asserted and released at any time. It must stay low for at least four
ring cycles (20 ns in functional mode, 40 ns in shift mode) so that the ring side sees
it. ``ring_rst_n`` is synchronous to ``ring_clk`` and must be driven by the ring master
to every node in the same ring cycle, for at least four ring cycles. A node takes a flit
in the first ring cycle after ``ring_rst_n`` ends. Note that a ring reset does not stop a
running segment, and a core reset does not disturb the ring, because the node keeps
forwarding other nodes' flits through a core reset.

With ``test_mode`` high, ``rst_n`` bypasses its synchronizer and resets the core in the
same cycle, so a tester controls it. ``test_mode`` must be low in functional use.

Ring node number
----------------

``ring_node_id`` gives the node number (0 to 15) that a request must carry in bits
43:40 to reach this engine, and that the engine puts in its responses. Every engine on
the ring needs its own number. The port is tied off at the top but is timed like a ring
input (2.5 ns), so a tie cell anywhere near the south edge is fine. The ring has no
back-pressure, and every node adds one ring cycle to a flit that passes through it.

Starting a segment
------------------

A segment starts with a ring write of the segment number and epoch to START. The ring
response to that write comes back only after the engine has left idle. The tuple source
must wait for that response before it sends the segment's tuples, because until then
the engine drops every tuple as stale, and a segment that misses a tuple never ends.
Tuples carry the segment number and epoch in bits 127:104, and the engine takes only
those that match the START.

The transcript side needs no such care. The engine sends START on the proof link, drops
every challenge beat until the matching ECHO, and takes the segment's challenges in link
order from then on. ``challenge_ready`` may stay low for thousands of cycles, because the
engine keeps GAMMA at the head of the link for the whole ingest and each round challenge
through its fold pass. A segment takes 30,723 cycles in the base and 31,759 in the drop
at three lanes with a 32-cycle transcript (``drop-bench`` run), against a bound of
40,000.

Link timing
-----------

Every output and every ready comes straight from a flop, and every valid/ready input
lands in a two-entry skid buffer, so the outside of each port may use the whole budget.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, functional
     - load
   * - ``tuple_*``
     - ``clk``
     - 516 ps
     - 10 fF
   * - ``challenge_*``, ``proof_*``
     - ``clk``
     - 330 ps
     - 4 fF
   * - ``ring_*``, ``ring_node_id``
     - ``ring_clk``
     - 2.5 ns
     - 4 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 281 ps (30%), idle
     - 4 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 1.5 ns (30%), idle
     - 4 fF
   * - every port, shift mode
     - both at 10 ns
     - 3.0 ns
     - as above

Inputs are driven by ``BUFx4_ASAP7_75t_L``. ``rst_n`` only has to reach its
synchronizer within one core cycle (938 ps), with no hold check. Register accesses
cross between ``clk`` and ``ring_clk`` inside the block on a four-phase handshake, and
those paths are bounded to one core cycle.

Outline and pins
----------------

The block is an L. Its bounding box is 210.60 x 210.60 um, and the northeast quarter
(105.30 x 105.30 um) is left for the transcript hash unit, so the L covers 33,264 um2.
The die is drawn as a six-point polygon with its origin at the southwest corner. The
core is inset by 1.08 um on every side.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
   * - west, from the south corner to below the northwest SRAMs
     - ``tuple_*``
     - M4
     - 130
   * - notch, west inner edge (x = 105.30 um), below the northwest SRAMs
     - ``challenge_*``
     - M4
     - 130
   * - notch, south inner edge (y = 105.30 um)
     - ``proof_*``
     - M5
     - 130
   * - south, western half only
     - ``ring_*``, ``scan_*``, ``test_mode``, ``rst_n``, ``clk``
     - M5
     - 124

Pins are 0.024 x 0.2 um on the layer's track grid, spread evenly over each edge and
ordered by prefix, port name and bit from the low end of the edge. The LEF of the
hand-off views has the exact positions. The challenge pins are the densest, on about
every third M4 track over some 18 um, so the transcript unit's matching pins should
line up with them one to one. Signals route on M2 to M7 and clocks on M4 to M7, so M8
and M9 carry only the power mesh.

Power and bumps
---------------

The supplies are ``VDD`` and ``VSS`` at 0.63 V (SS). The grid ends in a mesh on M8 and
M9 at a 6.48 um pitch for each rail, with 2 um straps (the widest the deck allows),
and the block expects its supply from
micro-bumps on its own M9. For the IR analysis the bump script (``make bumps``) places
16 um landings at a 50 um pitch, VDD at (12.5, 12.5) um from the die origin and VSS
offset by 25 um in both directions, and keeps only those whose whole pad lies inside
the L: 12 of each rail. The package does not fix this phase; it is the one that lands
the most bumps of each rail on the L. Each landing feeds the M9 straps of its rail under
its pad. The chip's bump map should be checked against these positions. The static IR
limit is 3% per rail, all of it for this block. The routed base drops 1.31% on VDD and
1.00% on VSS at SS on the workload (run ``base-5``).

Scan
----

Scan is full, in eight chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6
hold ``clk`` flops and chain 7 the ``ring_clk`` flops, so no chain crosses a clock.
Every flop is a scan flop except the five first stages of the synchronizers. In shift
mode ``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz. ``scan_en``
also opens every clock gate. The chains are stitched by location after placement, so
their order and length come with the netlist. In the ``base-2`` run, on an earlier RTL,
the core chains held 1,297 or 1,298 flops and the ring chain 132. A shift simulation
through every chain has not been run yet.

Hand-off views
--------------

``make views`` builds the views of the base, and ``make views REV=drop`` those of the
drop. Both run the flow to the final database first if needed. The views are written
to ``build/flow/base/views/`` and ``build/flow/drop/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``jamesonite.gds``
     - layout (the SRAMs are empty cells, since the kit has no layout for them)
   * - ``jamesonite.lef``
     - abstract with pins and blockages
   * - ``jamesonite.v``
     - final netlist with scan chains
   * - ``jamesonite_slow.lib``, ``jamesonite_fast.lib``
     - timing models at SS and FF, from the functional constraints without the port
       driver
   * - ``jamesonite_slow.spef``, ``jamesonite_fast.spef``
     - extracted parasitics at each corner
   * - ``jamesonite_func.sdc``, ``jamesonite_shift.sdc``
     - the block's constraints in each mode

None of these views has been built yet, because no run has gone past placement.

Status
------

Nothing is signed off yet. What has been run on the current RTL, and what has not:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - testbench, twelve runs, both revisions at three, four and five lanes
     - passes (``drop-bench`` run and ``make bench``)
   * - reference model tests
     - pass
   * - four-state reset check
     - passes (``reset_xcheck`` run)
   * - flow checks through global placement, early sign-off, SLVT share (10.5%)
     - pass on the placed base of ``base-2``, an earlier RTL in a 212.76 um box
   * - outline
     - frozen at 210.60 um (``outline`` run)
   * - setup at SS after placement, ideal clocks
     - +2.4 ps in ``base-2``
   * - clock tree, routing, hold, the fast corner, routed timing
     - not yet run
   * - static IR drop, power, DRC, LVS
     - not yet run
   * - drop placement and routing, outline and pin comparison between revisions
     - not yet run
   * - scan shift simulation, coverage, equivalence
     - not yet run
