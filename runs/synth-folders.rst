synth-folders: the same netlist from any folder
===============================================

Synthesis repeated from run to run in one folder but gave another netlist in a
checkout at another path (50,282 cells against 50,942 for the base before
closure-3). Each experiment below is ``make synth`` in clean clones, compared
by the sha256 of ``1_synth.v``.

Cause
-----

Clones at paths of equal length always gave the same netlist, and clones at
paths of different length never did. A 300-character environment variable
changed nothing. ABC was then run alone on one kept ``input.blif`` with the
working folder, the environment and the constraint file's path each
lengthened: all six outputs were identical, and identical to ABC's output
inside Yosys, so ABC depends only on its input. That input already differed
between folders.

Dumps of the design after every step of ``flow/synth.tcl`` in two folders were
identical through ``simplemap``. After the first ``splitnets`` they held the
same lines in another order, and from ``synth -noabc`` on the content
differed. ``splitnets`` alone, on the dump from before it, reordered its wires
when a 40-character string had been stored in memory ahead of it. The pass
keeps the wires it creates in the order of the old wires' heap addresses.
Address randomization moves the whole heap, but the order of objects follows
the sizes of earlier allocations, among them the folder's path, so runs repeat
in one folder and differ between folders.

The merged Liberty cache that Yosys keeps in ``/tmp`` was not the cause: each
folder writes its own copy, all copies were byte-identical, and with the cache
turned off (``libcache -scl -disable``) the netlist did not change.

Fix
---

``flow/synth.tcl`` runs ``sort`` after each of its three ``splitnets``, which
puts cells and wires in name order before the next pass reads them.

.. list-table::
   :header-rows: 1

   * - RTL, revision
     - folders (path length)
     - without ``sort``
     - with ``sort``
   * - 4dc0483, base
     - two short, two long
     - 51,134 (short), 50,708 (long)
     - 49,837 in both
   * - a8932e6, base
     - short, long, middle
     - 51,030 (short), 50,613 (long)
     - 50,577 in all, sha256 b31c5483...
   * - a8932e6, drop
     - short, long
     - 52,836 (short), 53,093 (long)
     - 52,450 in both, sha256 677a9c6a...

With ``sort``, each netlist also repeated on a second run in the same folder.
Placement (``make place``, three threads) of the fixed base in a short and a
long folder gave byte-identical ``3_3_place.def``, cell, timing and scan-chain
reports, and logs that differ only in the folder's name.

The netlist is a new draw for both revisions, so closure-3's layouts are not
reproduced by this flow. ABC's own delay estimate for the fixed drop is
1,034 ps, against 1,006 to 1,021 ps for the four earlier drop netlists.

Not checked: other Yosys versions, and a machine where ``/tmp`` cannot hold
the Liberty cache.

After placement
---------------

Run ``closure-4`` (in the working checkout) and a clone of the same commit at
another path built both revisions to global route with seven threads. The
netlists, ``3_3_place.def`` and every placement and scan report were
identical, and so were the clock tree's reports. The logs first differed at
the ``optimize_mirroring`` after the tree's timing repair (base: 22,771
against 22,770 cells mirrored, the same HPWL before), and global route then
ended at +20.0 against +19.7 ps of hold on the base. Three more runs of that
stage from the same placed base mirrored 22,770, 22,770 and 22,769 cells, one
of them at paths of the same length as ``closure-4``'s, and in closure-3 two
runs in one folder had mirrored 23,177 and 23,174. So this step does not
repeat even in one folder. The two databases held the same cells and nets in
the same order, and only three hold buffers differed, in orientation. The
mirroring pass keeps its candidates in containers keyed by object address, so
its ties fall with address randomization.

Two fixes were each tried on the placed base of ``closure-4`` in two clones at
paths of different length (four threads), through the tree and global route:

.. list-table::
   :header-rows: 1

   * - attempt
     - tree reports, ``5_1_grt_timing.rpt``, ``route.guide``
     - global route, setup / hold
   * - no ``optimize_mirroring`` after the tree's repair
     - identical in both folders
     - +25.1 / +17.0 ps
   * - every OpenROAD step under ``setarch -R`` (no address randomization)
     - identical in both folders (22,769 cells mirrored in each)
     - +25.1 / +19.7 ps

The flow takes the second, since it leaves the steps as they are and covers
any other pass that orders by address.

The drop's pair under ``setarch -R``, from closure-4's placed drop, did not
fully repeat. Its tree reports, ``5_1_grt_timing.rpt``, ``5_1_grt_paths.rpt``
and ``route.guide`` were identical in both folders (+25.2 ps of setup, +19.9
ps of hold), but the mirroring step flipped 24,451 cells in one folder and
24,450 in the other, and three buffers (``input6842``, ``hold9645``,
``hold15917``) stand in another orientation. Without address randomization
the addresses still follow the sizes of earlier allocations, so a tie can
still fall by the folder. Detailed routing sees those pins, so the two
layouts may part there.

The flow therefore takes both attempts: OpenROAD under ``setarch -R`` and no
``optimize_mirroring`` after the tree's repair (commit c4910e4). The
mirroring after global placement stays, since placement repeated with it.

With both
---------

Databases were compared by a dump of every instance (name, master, location,
orientation, placement status) and every net with its pins, in the
database's own order, written by OpenROAD from each ``.odb``; reports and
``route.guide`` byte for byte.

.. list-table::
   :header-rows: 1

   * - revision
     - folders
     - ``1_synth.v``, ``3_3_place.def``
     - tree: database dump and the five ``4_1_cts_*.rpt``
     - global route: database dump, ``5_1_grt_timing.rpt``,
       ``5_1_grt_paths.rpt``, ``5_1_grt_wns.txt``, ``route.guide``
   * - base
     - ``det2/a2`` and ``det2/a2_much_longer_folder_name`` (no mirroring
       after the tree, address randomization on, four threads), and the
       release run in the working checkout (both, seven threads)
     - identical to closure-4 (sha256 b31c5483...)
     - identical in all three
     - identical in all three; +25.1 ps of setup at SS, +17.0 ps of hold at FF
   * - drop
     - ``det2/a4`` and ``det2/a4_much_longer_folder_name`` (both, tree at
       four threads, global route of ``a4`` at seven), and the release run
     - identical to closure-4 (sha256 677a9c6a...)
     - identical in all three
     - identical in ``a4`` and the release run; +25.4 ps of setup, +16.8 ps
       of hold

So two folders at paths of different length, and a third run in the working
checkout, give the same netlist, placement, tree and global route for both
revisions, and the tree does not depend on the thread count (four against
seven). The ``a4`` pair started from closure-4's placed drop, which is
identical to the release run's.

After the release run, ``det2/a4`` took its drop on from global route with
the release's settings (detailed route at 12 threads, then the ECO and
fill). The DEF written from ``5_2_route.odb`` was byte-identical to the
release run's (sha256 bfb90fb2...), as were ``5_2_route_drc.rpt``, the
router's wire lengths, ``5_3_eco.rpt`` (but for its run time, 330 against
336 s), the final reports, ``6_final.v`` and ``6_final.def``. So the drop's
final database repeats in another folder. The base was not taken past global
route in a second folder, and no GDS was compared.

Global route now ends about 3 ps short of its 20 ps hold target in both
revisions (+17.0 and +16.8 ps at FF, against +20.0 and +19.7 ps with the
mirroring in closure-4); the ECO's hold margin of 5 ps is what sign-off sees.
