clock_tree: insertion delay and skew of clk and ring_clk
========================================================

The specification sets no limit on clock skew or insertion delay, so
``scripts/clock_tree.py`` measures and prints them for every revision and
stage that has a clock tree. It reads the database in OpenROAD at one corner
(SS by default) with the mode's SDC, the SRAM's single Liberty view and
propagated clocks. Parasitics are estimated from placement on a database
before routing, read from ``--spef`` when given, and otherwise extracted from
the routed layout.

For each clock the sinks are the register and SRAM clock pins that STA
assigns to it (``all_registers -clock``), without the clock gates. The script
walks the clock net from its port through buffers, inverters and ICGs, and
reads the rise arrival at every sink. The table gives the number of sinks,
gates and tree buffers, the range of buffer levels, the minimum, mean and
maximum late arrival and their spread as skew. It adds the OCV skew from
``report_clock_latency``, which is the latest late arrival less the earliest
early one, so it includes the SDC's 5% derates.

The script fails when a clock has no sinks, when a sink is not reached from
the clock port through buffers, inverters and gates, when a sink has no clock
arrival, or when any sink has no buffer or inverter between it and the port.
The last rule is the check for a missing tree: with ideal clocks every sink
hangs directly on the port net or on a gate output.

Runs
----

A development run of the clock-tree stage (``flow/cts.tcl``) on the base, at
SS in the functional mode with placement parasitics::

    clock      sinks SRAMs gates buffers levels  min ps mean ps  max ps skew ps OCV skew ps
    clk         8616    10    13     836   7-13   375.9   446.3   582.3   206.4       258.7
    ring_clk     134     0     0      32      2   114.2   117.6   120.7     6.5        23.1
    clock_tree: PASS

The 8,616 sinks of ``clk`` and 134 of ``ring_clk`` are every flop (8,735 scan
flops and the 5 synchronizer first stages) and all 10 SRAMs in that database.
The buffer count includes the inverters that the tree builder hangs on as
dummy loads. At FF (``--corner FF``) the same database gives late arrivals of
242.4 to 397.7 ps on ``clk`` (skew 155.2 ps) and 70.4 to 76.8 ps on
``ring_clk`` (skew 6.4 ps).

The placed base (``3_3_place.odb`` in the frozen outline), which has ideal
clocks and no tree, fails as it should. Its arrivals are those of one
unbuffered net per clock::

    clock      sinks SRAMs gates buffers levels  min ps mean ps  max ps skew ps OCV skew ps
    clk         8616    10    13       0      0  1662.7 10771.4 16139.3 14476.6     14810.9
    ring_clk     134     0     0       0      0   153.7   183.7   203.7    50.0        86.9
    clock_tree: FAIL: no clock tree: 8616 of 8616 sinks of clk have no buffer or inverter between them and clk
    clock_tree: FAIL: no clock tree: 134 of 134 sinks of ring_clk have no buffer or inverter between them and ring_clk

.. list-table::
   :header-rows: 1

   * - database
     - tree
     - clk skew (ps)
     - ring_clk skew (ps)
     - result
   * - ``3_3_place.odb``, placed base
     - none
     - 14,476.6
     - 50.0
     - FAIL, no clock tree
   * - ``4_1_cts.odb``, development run
     - 836 buffers, 7 to 13 levels
     - 206.4
     - 6.5
     - PASS

Clock-path slew
---------------

Neither ``constraints/func.sdc`` nor ``constraints/shift.sdc`` sets
``set_max_transition -clock_path`` today, and the script prints that it did
not check clock-path slew. Once an SDC sets it, the script reads the slew at
every pin of every net of the tree (drivers, buffer and gate inputs and sink
clock pins) at SS and FF in both modes, one OpenROAD run each, and fails on
every pin over the limit.

To see that path fail, we added a 60 ps limit to copies of both SDCs (on
``clk`` in the functional mode, on all clocks in shift) and ran the script on a
trial tree built with the stock ``clock_tree_synthesis`` settings on a copy of
the placed base::

    corner mode   clock     limit ps   pins worst ps  over  worst pin
    SS     func   clk           60.0  12952    226.8   750  clkbuf_leaf_160_clk_regs/A
    SS     shift  clk           60.0  12952    226.8   750  clkbuf_leaf_160_clk_regs/A
    SS     shift  ring_clk      60.0    182     87.1    17  clkbuf_4_11_0_ring_clk/A
    FF     func   clk           60.0  12952    212.7   227  clkbuf_leaf_32_u_datapath.u_gate_tree1.gclk/A
    FF     shift  clk           60.0  12952    212.7   227  clkbuf_leaf_32_u_datapath.u_gate_tree1.gclk/A
    FF     shift  ring_clk      60.0    182     47.1     0  clkbuf_4_11_0_ring_clk/A
    clock_tree: FAIL: SS func: 750 pins of clk are over the clock-path slew limit of 60.0 ps, worst 226.8 ps at clkbuf_leaf_160_clk_regs/A

The same trial tree passes without the added limit (clk skew 312.9 ps,
ring_clk 5.7 ps). It served only to exercise the script and is not part of
the flow.

Weaknesses and what was not run
-------------------------------

- In this OpenROAD build, ``Timing.getPinArrival`` returns the late arrival
  whatever min or max argument it is given, so the per-sink figures are late
  only. The early side enters only through the OCV skew.
- ``report_clock_skew`` stops with a Tcl error (``can't read "clks"``) in this
  build, so the script does not use it.
- The extraction path (a routed database without ``--spef``) read clock
  arrivals about 150 ps lower than the SPEF of the same layout when it first
  ran on a routed database (run ``clock-tune``), so it was removed: the script
  now fails on a routed database given without its SPEF. ``make signoff``
  passes each revision's ``6_final.spef``.
- Skew and insertion delay are reported at SS in the functional mode only.
  Other corners and modes are read only for clock-path slew, when a limit is
  set.
