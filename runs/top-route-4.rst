top-route-4: global route of the top on a 60.48 um spine
========================================================

The global route stage of ``flow/ccu`` was run again on the post-tree
database of top-route-3 (routed slice views of slice-route-4), at 8 threads,
with the router now keeping its route with up to 1,000 overflows (commit
055c356) instead of stopping with an error.

Global route
------------

After 30 congestion rounds at a layer adjustment of 0.10 (45 min 52 s),
243 overflows were left, against 599 in top-route-2 on the early views:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2078568        750470           36.11%             2 /  0 / 81
   M3             2513207        539919           21.48%             0 /  0 /  0
   M4             1822335        745923           40.93%             2 /  0 / 117
   M5             1774876        209551           11.81%             1 /  0 /  1
   M6             1319137        452671           34.32%             1 /  0 / 44
   M7             1323585          6106            0.46%             0 /  0 /  0
   Total         10831708       2704640           24.97%             6 /  0 / 243

On the routed wires the top then read, before any repair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, TNS
     - Hold worst, TNS
   * - SS
     - -455.9, -441,949 ps
     - -187.3, -54,947 ps
   * - FF
     - -75.2, -1,582 ps
     - -194.0, -138,475 ps

against -67.1 ps of setup after post-tree repair on placement estimates.
The worst path runs from a source head's valid flop into home 5's
``payload_q``; its launch clock arrives at 1,205 ps against about 900 ps
on the estimate, and a NAND2x2 on the path drives 15.4 fF with a 264 ps
slew. Both the clock and the data wires were detoured through the middle of
the spine, where the six homes' select trees gather.

Repair on these wires (808 buffers in 555 nets for slew, then setup from
-394.7 ps) was stopped after 50 minutes, once the run on a taller spine
(top-route-5) had routed with no overflow, so no database of this run is
kept.

Diagnosis and fix
-----------------

The spine's horizontal tracks on M2, M4 and M6 are its only ones, and the
overflow sits where the crossbar's select trees gather. Padding every cell
by one or two sites in global placement, to spread them, made the placer
diverge (``GPL-0998`` after timing-driven repair had grown the area by 28%),
and routability mode had diverged before (top-route-2). The spine was raised
to 77.76 um (commit b83a927), 29% more horizontal tracks, and top-route-5
routes it with no overflow.
