closure-1: a designed clock tree, a scan-enable tree and repair margins
======================================================================

The first pass (``base-5``, ``drop-5``) left the drop 24 ps short of setup, one
of its gated branches at 241 ps of clock-pin slew, the port registers of both
revisions outside sign-off's 46.9 ps window, and signal slew up to 514 ps
(base) and 896 ps (drop, scan-enable pins). These runs judge the fixes at the
clock-tree stage and at global route. They start from the placed databases of
``base-5`` and ``drop-5`` (``3_3_place.odb``), so the placement is the same as
before and only the tree and the repairs differ, except for the scan-enable
test, which starts from ``drop-5``'s global placement.

Clock tree
----------

We read the trees of ``base-5`` and ``drop-5`` after the clock-tree stage
with the flow's own wire model (clock wires as M5). The builder's tree had
three problems:

- Registers hung straight on upper branch nets. In the drop, net
  ``clknet_1_1__leaf_u_datapath.tree_clk[0]`` runs from a buffer at
  (128.7, 83.2) um to 14 registers spread over 56 x 44 um. These registers
  arrived 60 to 90 ps before the rest and, after routing, gave the 241 ps
  clock-pin slew.
- Leaf nets far from their driver. ``clkbuf_4_3_0_u_datapath.u_gate_write.gclk``
  sits 55 um from its 13 registers.
- Gated and ungated branches were not balanced. In the drop, the registers
  behind ``u_gate_step`` arrived at 384 ps and those behind
  ``u_gate_tree0`` up to 483 ps, with the SRAM address registers of leg 0
  later still.

``flow/clock_balance.tcl`` now runs after the builder. It gives leaf buffers
to the registers of the first two kinds, and then pads every subtree whose
latest register is early, from the root down (doc/specification.rst,
Clock tree). ``scripts/clock_tree.py`` reports the design targets for every
database. Before and after, at the clock-tree stage (estimates)::

    base-5    register skew at SS     134.3 ps   port registers 79.6 ps (16 of 759 over)   clock-pin slew TT 71.2 ps
    drop-5    register skew at SS     128.1 ps   port registers 51.7 ps (74 of 775 over)   clock-pin slew TT 125.0 ps
    base      register skew at SS      40.5 ps   port registers 18.7 ps (0 of 759 over)    clock-pin slew TT 24.2 ps
    drop (*)  register skew at SS      33.2 ps   port registers 15.0 ps (0 of 775 over)    clock-pin slew TT 67.3 ps

(*) The drop was run before the rule for leaf nets far from their driver was
added, so its slew still shows ``u_datapath.write_data[15]_reg`` behind the
55 um leaf net. The base was run with it.

The base's tree gained 35 leaf buffers and 289 pad buffers (``BUFx2``), and
its insertion delay rose from a mean of 409 to 464 ps. Port budgets count
from the mean arrival, so the later tree costs the ports nothing.

.. list-table:: Timing after the clock-tree stage, functional mode as sign-off holds it (placement parasitics)
   :header-rows: 1

   * - run
     - setup WNS SS (ps)
     - hold WNS FF (ps)
   * - ``base-5``
     - -8.2
     - +1.9
   * - base, balanced tree
     - -1.6
     - +9.8
   * - ``drop-5``
     - -12.9
     - -2.5
   * - drop, balanced tree
     - +10.2
     - +1.7

``scripts/clock_tree.py`` fails on a missed target when it is not given
``--report-only``. On ``base-5``'s tree it printed::

    clock_tree: FAIL: register skew at SS: 134.3 ps against a target of 60.0 ps
    clock_tree: FAIL: port registers from the mean at SS: 79.6 ps against a target of 25.0 ps
    clock_tree: FAIL: clock-pin slew at TT: 71.2 ps against a target of 45.0 ps

Scan enable
-----------

Timing-driven global placement had already buffered ``scan_en`` with 308
buffers. ``flow/scan_enable.tcl`` removes them and builds the tree by location
(512 ``BUFx4``, 64 ``BUFx8``, 8 ``BUFx12`` for 9,457 pins in the drop). After
placement repair, at SS with placement parasitics::

    drop-5    SE pins 9457, worst slew 302.1 ps, 2347 over 100 ps
    drop      SE pins 9457, worst slew 109.4 ps,  104 over 100 ps

Margins
-------

Global route now repairs slew and capacitance with 20% margins, once more
after the last hold repair, and repairs hold with 15 ps of margin instead of
5. On the base with the balanced tree, global route ended with setup met in
the flow's view, hold at -3.0 ps (both corners, the flow's view), and no
overflow. The hold margin is expensive: the first hold repair found 3,688
endpoints, nearly all scan links, and inserted 3,548 buffers (362 in
``base-5``). The stage took 35 minutes at four threads.

The drop's global route showed that the flow's view still timed the reset
bypass of test mode. ``rst_n`` reaches every register there through the
bypass under the 938 ps bound, counted from the mean clock arrival, which the
balanced tree moved 70 ps later. The worst path after the first repair was
-78.9 ps on such a path. These paths exist only in shift mode, at a 10 ns
clock, so the flow now holds ``test_mode`` at 0 and leaves only ``scan_en``
free.

That drop run (the first version of the balanced tree, ``test_mode`` free)
ended global route at -111.2 ps of setup and -66.3 ps of hold in the flow's
view, after the last slew repair and reroute. The hold repair before them had
reached its 15 ps margin. Read with placement parasitics, the same database
gives -10.7 ps of hold (an SRAM data input, whose hold time is 50 ps) and
-18.3 ps of setup, so most of the -66.3 ps comes from the global-route
parasitics after the last incremental reroute. We did not trace it further,
and the drop was not routed from this database.

Not run here
------------

Neither revision was routed in detail in these runs. The full run with all
fixes is ``closure-2``.
