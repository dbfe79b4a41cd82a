slice-route-3: detailed routing of the slice, first full pass
=============================================================

``make slice-final THREADS=8`` restarted detailed routing from the global
route of slice-route-2 (32.4 um tag channel, layer adjustment 0.10), commit
dca75d9 and later, whose slice RTL and flow up to global route are those of
fd0d32c. Detailed routing now saves its database with any violations left
instead of failing, so that fill, GDS and sign-off can report them.

Router progress
---------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 51,516
     - 44 min
   * - 1
     - 13,798
     - 64 min
   * - 2
     - 10,470
     - 54 min
   * - 3
     - 738
     - 30 min
   * - 4 to 6
     - 194, 116, 69
     - 16 min
   * - 7 to 10
     - 67, 54, 13, 13
     - 50 min
   * - 11 to 18
     - 2 at each
     - 42 min

Memory peaked at 31.8 GB. After iteration 2 most violations were M3 metal
spacing (2,959) and M2 end-of-line keep-out (2,130), in the crowded rows
between the bank columns. The two that remain from iteration 11 are one
metal spacing on M4 and one cut spacing on V4, both on the clock net
``clknet_0_u_fill.g_tracker[4].info_clk`` at (92.2, 144.55) um
(``reports/5_2_route_drc.rpt-15.rpt``).

Diagnosis
---------

The router keeps working through its 64 iterations because two violations
remain, and iterations from 11 on take 1.5 to 7 minutes each. The run was
still in iteration 18 about 5 h 40 min after it started, so no routed
database was saved in this run, and fill, GDS, views and the slice's
sign-off run did not happen.

The first three iterations take 2 h 40 min. Global routing at an adjustment
of 0.10 leaves little room on M2 and M3, which the router then has to make.

Next
----

* End the router after about 20 iterations, since the count stops falling
  at iteration 11, and clear the clock net's two violations by rerouting
  that one net on the saved database.
* Try a global-route adjustment of 0.25 on M2 and M3 with the widened tag
  channel, judged at global route by its overflow, which should shorten the
  first iterations.
* The hold ECO on the routed database (-29.4 ps at FF at global route) has
  not run on the slice yet.
