slice-route-2: the slice on the widened tag channel
===================================================

The floorplan of commit fd0d32c (tag channel 32.4 um, placement density
0.55) was taken through placement, the clock tree, post-tree repair and
global routing with ``make slice-final THREADS=8`` (6 threads up to the
clock tree). The stages to GDS follow in this record as they finish.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, TNS at SS
     - Hold worst, TNS at SS and FF
     - Standard cells
     - Utilization
   * - 3_place (ideal clocks)
     - 1,800 s to here
     - -7.9, -39 ps
     - 
     - 
     - 53.8%
   * - 4_cts (10,199 hold buffers)
     - 141 + 985 s
     - -60.7, -1,067 ps
     - -42.5, -3,522 ps
     - 86,476
     - 57.8%
   * - 5_1_grt
     - 1,506 s
     - -25.6, -224 ps
     - -29.4, -2,399 ps
     - 86,815
     - 57.9%

Global routing cleared its overflow after 10 congestion iterations at a
layer derate of 0.10. On the old floorplan (slice-route-1) it needed 16, and
the routed wires then read -576.6 ps of setup before repair and -116.7 ps of
hold, against -25.6 and -29.4 ps after repair here. The worst setup
endpoints are still the NoC read address outputs (``noc_rd_req_line``,
460 ps of output delay behind the tracker select).

Detailed route
--------------

Detailed routing started from 5_1_grt at 8 threads and took 72 minutes for
its first pass, which left 51,516 violations (the router's peak memory was
about 18 GB). The later passes were still running when this record was
written, so no routed database, GDS, views or sign-off run of this slice
exists yet.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 42871 violations.
   [INFO DRT-0199]   Number of violations = 51516.
   [INFO DRT-0195] Start 1st optimization iteration.
