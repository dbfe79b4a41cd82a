top-route-23: a spread spine on the early views of the repaired slice
======================================================================

The top was rebuilt with make in ``build/ccu`` at 5 threads (commit
ae47985) on the early views of slice-route-14 (``views_4_cts``, the slice
RTL of commit af1c795), beside that slice's detailed route at 10 threads.
The placement settings are those of top-place-2 (target density 0.22, two
free sites beside the crossbar's select cells, clamps pulled to within
150 um of their slice pins), with global placement stopped at overflow 0.18
(commit ae47985) and the constraints read again after the slice clock fit
at global route (commit 71a5518).

Global placement
----------------

With these views the placer diverged near iteration 350 at a target of
0.22 with the last weight update at 0.29 (the setting of top-place-2), at
0.22 with the last update at 0.35, at 0.22 with no update after 0.49, and at
0.26, and returned snapshots at overflow 0.245, 0.246, 0.246 and 0.239. The
flow stops on a snapshot over 0.235::

  [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
  [WARNING GPL-0999] Revert to iter:  260 overflow: 0.246 HPWL: 1391451154
  Error: global_place.tcl, 241 global placement diverged

In every case the main region's overflow fell to 0.16 to 0.18 by
iteration 330 after the edge regions had finished, and jumped to 0.35 in
the next ten iterations. Stopped at 0.18, two trial placements (3 threads,
scratch builds) finished at iterations 316 and 298 with no divergence, met
setup after repair (+10.0 and +10.7 ps) and left the crossbar's selects at
6.5 and 7.3 pins per um2 at most in a 20 um window, so 0.18 was taken.

Results
-------

.. list-table:: Setup at SS and hold at SS and FF, in ps
   :header-rows: 1

   * - Stage
     - top-route-23
     - top-route-22
   * - placement, ideal clocks
     - +10.0 (TNS 0), hold +21.6 / -89.9
     - +16.2 (TNS 0), hold +26.2 / -93.6
   * - after the tree and repair
     - -59.4 / -6,447.4, hold -2.4 / -4.9
     - -50.4 / -2,406.3, hold +23.1 / +3.4
   * - global route, before the refit
     - -104.0 / -16,687.0, hold -9.4 / -9.7
     - -58.2 / -7,477.8, hold +19.9 / +0.8
   * - global route, after the refit and repair
     - -7.3 / -44.8, hold +24.3 / +10.0
     - -79.1 / -16,069.6, hold +28.8 / +10.1

.. list-table:: The spine in 20 um windows at global route
   :header-rows: 1

   * - Figure
     - top-route-23
     - top-route-22
   * - Worst window, pins per um2
     - 6.75 (x 320 to 340 um, y 240 to 260 um)
     - 10.27 (x 360 to 380 um)
   * - Hot block (x 320 to 400 um, y 240 to 280 um), cell share and pins per um2
     - 0.22 and 5.9
     - 0.30 and 7.7
   * - Global-route overflow
     - 0
     - 0
   * - Standard cells
     - 49,488 (7,196.3 um2), SLVT 2.6%
     - 48,112 (7,037.4 um2), SLVT 0.4%

The global-route repair added 260 cells. After it the only failing paths
are the NoC read data inputs into the slices (``noc4_rd_rsp_data[98]`` into
``u_slice4``, -7.3 ps), which end at the slice's fill beat register, whose
setup the slice's routed views will change. The reference register chosen
on the fitted tree no longer puts the NoC read-request ready paths at the
head of the list (top-route-22: -79.1 ps).

The picture ``runs/pictures/ccu_route_23.png`` shows the global route
database: the six slice outlines and the spine's cells spread from x 50 to
x 560 um.

Detailed route
--------------

The detailed route ran at 5 threads beside the slice's detailed route and
the CI run. Its first two passes left 33,293 and 10,829 violations
(top-route-22: 40,789 and 16,038), and the third pass read 10,205 at 40%
when the kernel's out-of-memory killer stopped it (the route was started
with the highest kill priority, so that the slice's route, at 30 GB, would
survive)::

  Out of memory: Killed process 23032 (openroad.bin) ... anon-rss:8347024kB ... oom_score_adj:1000
  run_stage: 5_2_detail_route failed after 2594 s

The global route database stays valid, so the next detailed route starts
from it.

What was not run
----------------

No extraction, final database, GDS or ``signoff`` run. The slice views are
those of the slice's tree, not of its routed and final database.
