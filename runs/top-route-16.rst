top-route-16: top-route-13's flow on slice-route-9's early views
===============================================================

The top was rebuilt with make in ``build/ccu`` from synthesis at 4 threads
and from the floorplan at 5, on the early views of slice-route-9
(``views_4_cts``, the slice of slice-route-8 rebuilt), with the tree of
top-route-13 (the trials of top-route-14 and -15 are taken back). It is the
first top run whose flow is the committed one on the slice's new port
budgets. The slice side of every port path is the built tree's estimate.

.. list-table:: Setup and hold in ps
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold SS / FF
     - Worst setup path
   * - after the tree and repair (1,140 HB4)
     - -13.5 / -15.7
     - +19.7 / -17.7
     - crossbar ``g_req_src[5].head`` into ``g_req_dst[2].payload_q``
   * - global route, routed, before the refit
     - -175.2 / -93,668.5
     - +20.7 / -35.4
     -
   * - global route, after the refit
     - -175.2 / -75,114.1
     - +10.6 / -8.2
     - crossbar ``g_req_src[2].head[176]`` into ``g_req_src[2].head[123]``,
       with 104.8 ps of launch-minus-capture skew
   * - global route, after the refit and repair (1,172 HB4)
     - -14.4 / -433.5
     - +24.4 / +10.2
     - crossbar ``g_req_src[2].head[174]`` into
       ``g_req_dst[2].payload_q[24]`` (-14.4 ps, 92.5 ps of skew); the NoC
       read valid into the slices (-12.2 ps)

Global route: no overflow, 5,515 s at 5 threads on this machine (817 s at 6
threads in top-route-13 on the earlier one). 54,004 cells, 7,904.4 um2,
SLVT 1.6%. Every arr_iso path meets its 1000 ps bound (+12.1 ps at worst).
Against top-route-13 (-60.7 ps) and top-route-14 (-35.8 ps), the slices'
cluster and NoC ports now take their 70 ps, and the configuration path of
top-route-14 (``u_array_status_sync`` into ``u_slice5``) is not among the
worst.

The clock
---------

The spine's register tree and the slice branches were refitted on the
global route's wires. The refit added two BUFx12 stages ahead of the
spine's registers and one ahead of slices 0 and 3, and its table puts the
slices' registers 6.6 to 14.9 ps before the spine's at SS. Its own
histogram puts the 7,138 spine registers between 824.0 and 918.7 ps at SS
(520.8 to 591.8 ps at FF), the latest the crossbar's request heads of
source 5, while the NoC input paths are launched at 869.7 ps and reach
slices whose registers sit at about 762 ps (pin 413.3 ps and the view's
349.2 ps). The three figures do not agree, and insertion is well above the
630 ps planned. Which of them the refit should aim at, and the cause of the
95 ps spread inside the spine, are open; a study on this database was
started at this commit.

The database is at global route only: the top is rerouted on slice-route-9's
final views once they exist, so no detailed route was started.
