base-4 and drop-4: the first make signoff, through detailed routing
===================================================================

``make signoff`` on a clean clone of commit 74342f2, both revisions side by
side (seven threads each, detailed routes in turn with twelve). The commit
brought four changes against ``base-3`` and ``drop-3``: registers named in
their own module before flattening, clock leaf clusters of 16 sinks within
25 um (were 20 within 50), the M8/M9 mesh at 2 um every 6.48 um a rail (was
1.6 um every 12.96 um), and an ECO stage that rebuilds wires instead of only
swapping thresholds. The run reached detailed routing in both revisions and
stopped in the ECO stage of the base; the drop's ECO was stopped by hand
once the base's had failed. It decided the ECO rework and is not a sign-off
candidate.

Timing through routing
----------------------

From ``4_1_cts_timing.rpt`` and ``logs/5_1_grt.log`` (SS, functional mode,
flow's view with the test inputs free):

.. list-table::
   :header-rows: 1

   * - figure
     - base-4
     - drop-4
     - base-3 / drop-2
   * - cells after placement (taps and SRAMs not counted)
     - 51,007
     - 54,193
     - 51,254 / 53,933
   * - setup WNS after the clock tree (ps)
     - +5.0
     - +11.4
     - +1.9 / +13.0
   * - setup WNS at global route before repair (ps)
     - -42.4
     - -67.1
     - -79.7 / -298.0
   * - setup WNS at global route after repair (ps)
     - 0.0
     - 0.0
     - 0.0 / -90.9
   * - global-route overflow
     - 0
     - 0
     - 0 / 0
   * - detailed route: violations, time
     - 0, 30 min
     - 0, 32 min
     -

The drop's setup at global route went from -90.9 ps to met. In ``drop-3``
one leaf buffer sat 20 to 40 um from its sinks, 87 um of wire from its
parent, and its stage took 137 ps: the ungated launch register of the worst
path was clocked at 548 ps against 345 ps for the gated capture. With leaves
of at most 25 um that stage is gone.

Clock arrivals on the routed base at SS, from its extracted parasitics
(``5_3_eco_input.spef``), by clock gate: the ungated registers of ``clk``
375 to 468 ps, the gated groups between 375 and 449 ps.

IR drop
-------

``signoff run --only ir`` on the routed base (``5_2_route.odb``, before the
ECO), with the bump sources regenerated for the new mesh:

::

    PASS  ir           2 of 2 items passed, 323 s
    drop/VDD  1.2011 % (at most 3), 7.57 mV at clkbuf_sram_u_leg0_u_sram_eq_u_macro (101.412, 209.25)
    drop/VSS  1.0422 % (at most 3), 6.57 mV at clkbuf_leaf_188_datapath_clk_regs (108.27, 10.8)

The worst point is where ``base-3`` dropped 3.72%: the widened mesh takes it
to 1.20%.

ECO
---

From ``logs/5_3_eco.log`` of the base::

    eco: routed: setup WNS 16.2 ps, hold WNS -4.7 ps, slew violations 19
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0046] Found 51 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: 50 cells added, 0 resized
    eco: repaired, before routing: setup WNS 16.2 ps, hold WNS -9.8 ps, slew violations 19
    [ERROR DRT-1231] Pin u_datapath.low\[109\]_reg/SE does not have access point

The resizer took no parasitics from the SPEF and so saw one of the 19 slew
violations (a 47-pin select net at 322 ps); it inserted no hold buffer for
the scan links that miss hold by up to 4.7 ps at FF; and the router then
stopped on a pin beside a new buffer. The next commits tried to answer each
(slew repaired on estimated parasitics, hold buffers placed by script from
the extracted timing, the wires of neighbouring nets removed, a full reroute
as fallback); ``base-5`` records how that went and why the ECO stage went
back to threshold swaps.
