top-route-18: the top on the repaired slice, with a free site beside each cell
==============================================================================

The top was rebuilt with make in ``build/ccu`` from synthesis at 4 threads
(commit 53236c1) on the early views of slice-route-10 (``views_4_cts``, the
repaired slice of commit 642cf97). The flow is top-route-16's with one
change: global placement pads every cell by one site on each side, and every
stage that legalizes keeps that padding (commit 53236c1). The detailed-route
probe on top-route-16 had left 69,862 violations after three passes, 82% of
them on M2 to M4 in the spine's centre, where the crossbar sat at 38.0% cell
area.

.. list-table:: Setup at SS and hold at SS and FF, in ps
   :header-rows: 1

   * - Stage
     - top-route-18
     - top-route-16
   * - placement
     - setup +11.7, hold +24.0 (SS), -94.5 (FF, ideal clocks)
     - not recorded
   * - after the tree and repair
     - setup -43.7 (TNS -3,664.8), hold +0.7 / -39.0; the worst paths run
       from ``arr_iso`` through ``u_iso5``'s clamps into
       ``g_req_dst[5].payload_q`` against their 1000 ps bound, 500 ps of it
       to cross the die to ``u_iso5.u_inv``
     - setup -13.5 (TNS -15.7), hold +19.7 / -17.7
   * - global route, after the refit
     - setup -43.5 (TNS -3,368.2), hold +2.7 / -12.8
     - setup -175.2 (TNS -75,114.1), hold +10.6 / -8.2
   * - global route, after repair
     - setup +10.3, hold +28.8 / -12.8 (TNS -68.3), ``noc1_rd_req_ready``
       into ``u_slice1``; every ``arr_iso`` path met (+15.6 at worst); no
       overflow
     - setup -14.4 (TNS -433.5), hold +24.4 / +10.2

At global route the top holds 50,365 cells (7,161.3 um2, SLVT 0.6%) against
54,004 in top-route-16. Stage times at 4 threads: floorplan and grid 215 s,
placement stages 623 s, tree 385 s, repair 560 s, global route 987 s.

Cell area in windows 50 um tall in the spine (y 225 to 275 um), at global
route:

.. list-table::
   :header-rows: 1

   * - Window (x, um)
     - top-route-18
     - top-route-16
     - top-route-19 (two sites)
   * - 250 to 350
     - 11,332 cells, 33.5%
     - 12,755 cells, 38.0%
     - 9,630 cells, 30.9%
   * - 50 to 150
     - 1,726 cells, 5.1%
     - 19.9% (at x 100)
     - 4,852 cells, 14.3%
   * - 400 to 500
     - 3,797 cells, 12.3%
     - 11.9% (at x 450)
     - 7,268 cells, 25.5%

``runs/pictures/ccu_grt_18.png`` shows the placement at global route: the
crossbar still gathers between x 200 and 420 um, and the spine east of
x 500 um is nearly empty.

top-route-19: two sites, and a lower density (rejected)
-------------------------------------------------------

Two trials from the same synthesis and views, in a separate folder, at 3
threads:

- Target density 0.25 with one site of padding: global placement diverged at
  overflow 0.248, above the 0.235 at which a late snapshot is accepted, and
  the stage stopped.
- Two sites of padding at density 0.35: the crossbar spread along the whole
  spine (table above), but the slices' crossbar inputs and outputs moved away
  from their registers. After the tree setup read -181.7 ps on the
  ``arr_iso`` paths, and after the global route's repair -121.4 ps (TNS
  -544.3 ps) on ``u_slice3`` into ``g_rsp_src[3].head``. Rejected; one site
  stays.

A probe of the detailed route
-----------------------------

The router ran on a copy of this run's global route database
(``flow/ccu/detail_route.tcl``, 3 threads, beside the slice's routed ECO)
to see whether the padding lets the top converge, before the top is routed
on the slice's final views:

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Pass
     - top-route-18
     - top-route-16
     - top-route-13
   * - 1
     - 40,256
     - 88,728
     - 48,796
   * - 2
     - 15,118
     - 66,634
     - 26,170
   * - 3
     - 13,043
     - 69,862
     - 25,489
   * - 4
     - 2,542
     - stopped
     - not run
   * - 5 to 10
     - 1,720, 1,277, 1,191, 1,123, 973, 702
     - stopped
     - not run

The probe was stopped after its tenth pass, at the end of the session. The
count falls at every pass, but slowly past the fourth (1,720 to 702 in six
passes), so the route on the final views may need more than the 30 passes
that the stage allows (``detailed_route_iterations``); where the last
violations sit was not read.
