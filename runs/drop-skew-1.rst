drop-skew-1: the drop's routed register skew with spares, and a tighter tune at global route
=============================================================================================

The design target for the routed register skew of ``clk`` at SS, before the ECO
stage's tuning, is 60 ps. With the spare groups the drop reads 61.9 ps there
(runs ``spares-1`` and ``clone-gds-1``, the same layout), from 444.9 to 506.7 ps;
release 1.2's drop read 57.8 ps. The ECO stage's tuning takes it to 49.7 ps. The
base reads 45.3 ps.

The tree is tuned twice: on a first global route, timed from a SPEF of its
estimates, down to ``GRT_CLOCK_TUNE_SKEW`` (40 ps), and again on the routed and
extracted database in the ECO stage (``CLOCK_TUNE_SKEW``, 50 ps). On the drop the
first tuning reached 39.4 ps, and routing then spread the arrivals by 22 ps.

Attempt: tune to 30 ps at global route
--------------------------------------

If routing adds a fixed spread, tuning further before it should leave the
routed skew lower. A copy of the drop's tree database (``4_1_cts.odb`` of clone
B in ``clone-gds-1``) went on to GDS with ``GRT_CLOCK_TUNE_SKEW=30``, everything
else as committed (``make -f flow/flow.mk gds REV=drop
OUT_DIR=build/flow/drop_skew``, 7 threads, 12 for routing), from 08:20 to 09:30
UTC on 2026-12-28.

.. list-table:: Drop, committed flow against the attempt (flow's logs and final reports)
   :header-rows: 1

   * - figure
     - committed (40 ps)
     - attempt (30 ps)
   * - skew after the global-route tuning (its swaps)
     - 39.4 ps (23)
     - 35.8 ps (48; the tuning stopped short of 30)
   * - routed skew before the ECO's tuning
     - 61.9 ps
     - 63.6 ps (443.8 to 507.4 ps)
   * - after the ECO's tuning
     - 49.7 ps
     - 49.9 ps (two rounds)
   * - setup at SS, hold at FF (functional)
     - +15.3, +5.2 ps
     - +13.6, +5.2 ps

The routed skew grew, so the spread that routing adds does not follow the
estimate that the first tuning works from: the routed arrivals scatter between
leaf nets by about 14 ps (one standard deviation, run ``clock-tune``), and the
late and early ends move with the routes of the branch nets above the leaves.
The flow keeps 40 ps. The target remains missed on the drop by 1.9 ps, with the
earlier attempts on the same figure in runs ``clock-tune``, ``recover-1`` (A4 and
A5) and ``release-1.2``; the release run lists it in ``signoff/pending`` if it
repeats.
