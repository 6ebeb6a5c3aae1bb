margins-1: global route at the derived margins
==============================================

Both revisions of commit a8932e6 with the timing margins of the specification
(section Timing margins), through global route in one clone, four threads each
and side by side. The netlists predate the sorted synthesis, so they are not
the ones that the flow builds now. We only wanted to see whether repair at
global route reaches 25 ps of setup and 20 ps of hold, and what that costs.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - closure-3 (10 and 15 ps), base / drop
     - margins-1 (25 and 20 ps), base / drop
   * - setup at SS
     - +10.3 / +10.9 ps
     - +25.1 / +25.3 ps
   * - hold at FF
     - +15.0 / +15.0 ps
     - +19.3 / +20.0 ps
   * - hold buffers
     - 148 / 269
     - 3,458 / 3,754
   * - overflow
     - 0 / 0
     - 0 / 0
   * - time from the tree to the routed guides
     - about 8 minutes (seven threads)
     - 43 / 46 minutes

Setup came almost for free: the first repair reached its 25 ps with 36
buffers and 47 resized cells on the base. The hold target is what costs. At
20 ps, 3,511 endpoints of the base and 3,831 of the drop were short, many of
them scan inputs between neighbouring registers, and the first hold repair
alone took about 20 minutes on each. The base's last legalization and reroute
left it 0.7 ps under its hold target.

Neither database was routed, so the loss from global route to routing at
these margins is measured by the sign-off run that follows.
