recover-1: hold buffering taken back at its cause, and the routed clock tree
===========================================================================

Run ``hold-cause`` found that 78% of release-1.1's hold buffers sat on scan
links between flops of different clock leaves, where the 5% derates below the
common clock point cost about 14 ps that pessimism removal cannot take back,
and that global route's 20 ps hold target pulled in the short links on a shared
leaf as well. It also found that the routed tree was more skewed than the built
one because its trunk moved by subtree, not because of its leaves. This record
gives the fixes, five attempts on the routed skew, and the flow that came out
of them.

Every attempt starts from release-1.1's netlists and placements
(``3_3_place.odb``, byte-identical to ``closure-4``'s) and was built in
scratch checkouts under ``/var/cache`` with ``make -f flow/flow.mk`` stage by
stage, four threads a stage and up to eleven for a detailed route. Settings
that the attempts tried were given on the command line. Figures are the
flow's own view unless named otherwise.

What changed
------------

1. The scan chains are stitched again once the tree is built and balanced
   (``flow/scan_order.tcl``), leaf by leaf, within the same eight chains and
   ports. On the base 8,081 of the 8,741 links now join flops on one leaf,
   and 67 of the 660 others go to a leaf clocked over 5 ps later. The shift
   simulation (``scripts/scan_shift.py``) passes through every chain at the
   new order on the base's tree database and on the drop's final one.
2. The hold margins come down to twice the ECO's: 10 ps after the tree
   (``HOLD_MARGIN``, was 15) and 10 ps at global route (``GRT_HOLD_MARGIN``,
   was 20).
3. The tree is built without the builder's non-default rule on its root
   nets (``-apply_ndr none``).
4. A first global route is timed from a SPEF of its own estimates, and the
   clock leaves and the buffers above them take threshold twins until the
   register skew at SS is 40 ps (``GRT_CLOCK_TUNE_SKEW``), with the same
   procedure as the ECO's tuning (``flow/clock_tune.tcl``). Global route with
   repair then starts again from the tuned database.
5. The ECO runs a second round on its own database when the first ends under
   its margins after a new route (base: hold 4.7 ps after the route, 5.0 ps
   after five threshold swaps in the second round).

Hold cells
----------

.. list-table:: Hold-repair cells (``hold<N>`` and the ECO's buffers), base / drop
   :header-rows: 1

   * - stage
     - ``release-1.1``
     - this flow
   * - after the tree
     - 7,578 / 8,683
     - 2,342 / 2,992
   * - added at global route
     - 3,606 / 3,865
     - 185 / 43
   * - added by the ECO
     - 0 / 0
     - 3 / 0 (and 3 / 0 slew buffers)
   * - total
     - 11,184 / 12,548
     - 2,530 / 3,035

.. list-table:: Hold cells at global route by the pin they serve, base / drop (``hold_cells.py``)
   :header-rows: 1

   * - kind
     - ``release-1.1``, cells
     - this flow, pins
     - this flow, cells
   * - scan input
     - 7,427 / 8,184
     - 290 / 345
     - 351 / 426
   * - register data input
     - 1,767 / 2,226
     - 1,375 / 1,712
     - 1,377 / 1,745
   * - SRAM input
     - 612 / 640
     - 605 / 644
     - 688 / 776
   * - scan link also feeding logic or an SRAM
     - 1,378 / 1,498
     -
     - 111 / 88

Of the base's 8,741 scan links 281 still have hold cells, none of them inside
one leaf. Their launch and capture part 356 ps of clock latency at the median
below their common point, the links that cross from one leaf to the next.

The SRAM inputs now carry about a quarter of the hold cells (688 of 2,527 on
the base). Their chains serve the model's 50 ps hold time. On release-1.1's
routed base the ``u_leg1`` macros would need their clock 6 to 27 ps earlier at
the median (up to 32 ps for every pin) to need none at zero margin, and
another 10 ps for the flow's margin (run ``hold-cause``). The SRAM model and
the SRAM clock arrival were left as they are.

Routed register skew
--------------------

The design target is 60 ps at SS, before the ECO's tuning. Register skew of
``clk`` at SS, base unless named:

.. list-table::
   :header-rows: 1

   * - attempt
     - change against the one before
     - tree
     - global route
     - routed
     - after the ECO's tuning (swaps)
   * - ``release-1.1``
     -
     - 47.4
     - 64.4
     - 82.1
     - 49.6 (28)
   * - A0
     - scan order and 10 ps margins
     - 48.3
     - 70.6
     - 80.3
     - 48.2 (24)
   * - A1
     - A0 with clock nets on M4 and M5 only
     - 48.3
     - did not converge
     -
     -
   * - A2
     - A0 without the non-default rule
     - 48.3
     - 65.0
     - 86.3
     - 50.1 (28)
   * - A3
     - A2 with clock nets on M4 and M5 only
     - 48.3
     - 59.7
     - 84.9
     - 47.5 (28)
   * - A4
     - A2 with tuning on the first global route
     - 48.3
     - 43.0 (42 swaps)
     - 74.6
     - 49.4 (19)
   * - A4, drop
     -
     - 44.1
     - 38.1 (94 swaps)
     - 58.6
     - 48.6 (42)
   * - A5
     - A0 with tuning on the first global route (A4 with the rule kept)
     - 48.3
     - 39.9 (46 swaps)
     - 53.0
     - 50.0 (1)

A1 kept the builder's double spacing on the 81 root nets and confined every
clock net to M4 and M5. Global route ran 82 (base) and 68 (drop) overflow
iterations, disabling the rule on one root net after 50, and was stopped. With
the rule off (A3) it converged at once, but hold at global route started at
-13 ps against -1 ps, repair added 447 hold cells against 188, and the routed
skew was 84.9 ps.

The rule was dropped because the root nets that carried it extracted about a
fifth less capacitance on M6 than the estimates assume (0.123 against
0.158 fF/um for the other clock nets, in a regression over release-1.1's routed
base), so the estimates could not see them. Dropped alone (A2), it made the
routed skew worse, not better (86.3 against 80.3 ps), and routing then lost
28.7 ps of hold. With the tuning on the first global route (A4) the routed skew
was the best of the first five. Whether the tuning does better still with the
rule kept was not known when the flow was committed, and it does (A5, section
Tuning with the rule kept).

The skew grows in two steps. From the tree to global route the estimate
changes from every clock wire as M5 to the layers that global route assigns
(trunk on M6 and M7, leaves partly on M2 to M4). Tuning on the first global
route (A4) takes that step back. From global route to the routed database
the trunk moves by subtree, and no attempt took that step back. On A4's base
the move per register had a standard deviation of 10.3 ps (9.8 ps in the
trunk, 1.0 ps in the leaves), against 5.6 ps on release-1.1. Set against the
extracted parasitics, the clock nets' global-route estimates were off net by
net: extracted capacitance over estimate 0.76 at the median, 0.57 and 1.06 at
the tenth and ninetieth percentiles, resistance 0.79. A regression over
14,262 routed nets of release-1.1 gave per-layer resistances within 2% of the
platform's figures on M4 to M7 (29.7 and 31.3 ohm/um on M2 and M3, against 46.2
and 36.3), so the per-layer figures alone do not explain the scatter.
Correcting M2 and M3 moved release-1.1's global-route skew by 0.4 ps.

With the flow that was committed (A4) the base misses the routed target
(74.6 ps) and the drop meets it (58.6 ps). The ECO's tuning takes both below
50 ps with 19 and 42 threshold swaps and no cell. A5, run on the base after
that, meets it (53.0 ps). The flow took A5's tree at commit 1ed1d97, and
release 1.2 built both revisions with it: 53.0 ps (base) and 57.8 ps (drop)
before the ECO's tuning (run record ``release-1.2``). The row
``clock_tree:routed_skew_before_tuning`` that stood in ``signoff/pending``
until then was removed.

Slack lost from global route to routing
---------------------------------------

.. list-table:: Flow's view, functional mode, ps
   :header-rows: 1

   * - attempt
     - setup, global route to routed
     - hold at FF, global route to routed
   * - A0, base
     - 25.1 to 22.1 (-3.0)
     - 10.0 to -2.2 (-12.2)
   * - A3, base
     - 25.3 to 25.0 (-0.3)
     - 10.0 to -15.0 (-25.0)
   * - A4, base
     - 26.5 to 27.3 (+0.8)
     - 10.0 to -4.0 (-14.0)
   * - A4, drop
     - 25.9 to 14.3 (-11.6)
     - 10.1 to 1.1 (-9.0)
   * - A2, base
     - 25.2 to 36.0 (+10.8)
     - 9.8 to -18.9 (-28.7)

With hold repaired to 10 ps at global route, routing lost 9 to 14 ps of hold
in A4. The ECO's tuning and threshold swaps took the drop to +5.0 ps. The base
needed three hold buffers, three slew buffers and a new route (4.7 ps), and
then five threshold swaps in a second round (5.0 ps). At a 20 ps target the
same repair had cost 3,600 more hold buffers on the base, so the global-route
target stays at twice the ECO's margin and the ECO carries the routed loss.

Tuning with the rule kept
-------------------------

A5 is A0's tree, with the builder's rule on its root nets, tuned on the first
global route as in A4, on the base only. It was started after the flow was
committed. Its first detailed route was killed by the kernel for memory while
the sign-off runs of ``release-1.2`` shared the machine, and it was routed
again on a quiet machine with ten threads.

.. list-table:: A5 against A4, base
   :header-rows: 1

   * - figure
     - A4 (committed flow)
     - A5
   * - tuning on the first global route
     - 62.9 to 41.3 ps, 42 swaps
     - 68.4 to 39.9 ps, 46 swaps
   * - hold cells added at global route
     - 185
     - 169
   * - global route, setup / hold at FF
     - +26.5 / +10.0 ps
     - +25.8 / +10.1 ps
   * - routed, setup / hold at FF
     - +27.3 / -4.0 ps
     - +23.5 / +2.8 ps
   * - routed register skew at SS
     - 74.6 ps
     - 53.0 ps
   * - the ECO's clock tuning
     - 19 swaps to 49.4 ps
     - 1 swap to 50.0 ps
   * - detailed route, time and peak memory
     - 10 min at 11 threads, 12.3 GB
     - 27 min at 10 threads, 25.0 GB

With the rule kept, the tuned tree stays tuned through routing: the routed
skew meets the 60 ps target and routing loses 7.3 ps of hold instead of 14.0.
The rule costs routing time and memory, as in release-1.1. A5 was not taken
through the ECO's repair and not signed off, and the drop was not built with
it here. The flow then took it, and release 1.2 built both revisions with it
and signed them off (run record ``release-1.2``): the base's ECO repeated
this one exactly.

Sign-off
--------

A4's final databases of both revisions were signed off in the scratch checkout
with ``signoff run --record -j 7`` side by side (20 min), without a lock to
compare, so ``lock`` was not applicable::

    SIGNOFF PASS jamesonite: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jamesonite_drop: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The new goals on cell area and power passed in both. ``scripts/vt_share.py``
and ``scripts/scan_shift.py`` passed on both final databases.

.. list-table:: Sign-off's figures, base / drop
   :header-rows: 1

   * - figure
     - ``release-1.1``
     - A4
   * - placed cells
     - 63,840 / 67,474
     - 55,211 / 57,862
   * - of which hold cells
     - 11,184 / 12,548
     - 2,530 / 3,035
   * - cell area
     - 8,948.6 / 9,477.2 um2
     - 8,321.5 / 8,767.9 um2
   * - power on the workload at SS
     - 88.9 / 91.2 mW
     - 88.2 / 90.4 mW
   * - of which SRAMs (estimated)
     - 60.1 / 60.1 mW
     - 60.1 / 60.1 mW
   * - of which logic, clock and registers
     - 28.8 / 31.1 mW
     - 28.2 / 30.3 mW
   * - setup at SS, hold at FF (both modes)
     - +6.9, +8.0 / +17.8, +5.7 ps
     - +28.1, +5.0 / +14.2, +5.0 ps
   * - port skew, clock-pin slew
     - 17.5, 29.5 / 17.5, 26.6 ps
     - 22.2, 27.9 / 16.5, 31.8 ps
   * - static IR drop, worst rail
     - 1.19 / 1.28%
     - 1.19 / 1.26%
   * - SLVT share
     - 9.1 / 10.3%
     - 10.6 / 12.0%
   * - routed wire
     - 462,396 / 510,738 um
     - 459,961 / 491,221 um
   * - detailed route, one revision
     - 39 and 40 min at 12 threads, 26.5 GB
     - 10 min at 11 threads, 12.3 GB

Every cell that went is a hold cell: the clock tree has the same 1,276
(base) and 1,358 (drop) cells, the synthesized logic is the same netlist, and
port, placement and slew buffers moved by 25 and -99. The power saved is in the
combinational part (12.4 to 11.7 mW on the base, 13.4 to 12.5 mW on the drop),
where a hold buffer on a scan input toggles with its neighbour's output in
functional mode. Clock power rose by 0.01 and 0.08 mW with the leaf swaps.

Not done
--------

- The trunk's move from global route to routing is not explained. With the
  root nets' rule kept (A5) it stayed small enough on the base, which points
  at the rule's spacing, but this was not measured net by net.
- A4 is not release 1.2. It ran in a scratch checkout with its settings on
  the command line, from release-1.1's placements, and its stages ran with
  three to eleven threads, against seven and twelve in ``make signoff``.
