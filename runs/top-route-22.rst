top-route-22: the crossbar's two-entry sources and split leaves
===============================================================

The top was rebuilt with make in ``build/ccu`` from synthesis at 3 threads
(commit e465987: the crossbar sources of commit a9a9954 and the tree's leaf
split) on the early views of slice-route-12 (``views_4_cts``), beside the
slice's global and detailed route (slice-route-13, 14 threads). Stage times:
global placement 399 s, repair 144 s, detailed placement 253 s, tree 704 s,
repair after the tree 599 s (top-route-21: 5,095 s), global route 1,110 s
(4,220 s).

.. list-table:: Setup at SS and hold at SS and FF, in ps
   :header-rows: 1

   * - Stage
     - top-route-22
     - top-route-21
   * - placement, ideal clocks
     - +16.2 (TNS 0), hold +26.2 / -93.6
     - -73.6 (TNS -2,309.5), hold +24.7 / -93.6
   * - after the tree, before repair
     - -168.6 / -70,375.8, hold -83.2 / -59.1
     - -191.5 / -101,843.9, hold -175.9 / -146.7
   * - after the tree and repair
     - -50.4 / -2,406.3, hold +23.1 / +3.4
     - -102.3 / -22,037.3, hold +3.7 / -45.3
   * - global route, before the refit
     - -58.2 / -7,477.8, hold +19.9 / +0.8
     - -288.7 / -435,826.1
   * - global route, after the refit and repair
     - -79.1 / -16,069.6, hold +28.8 / +10.1
     - -272.0 / -364,835.8, hold +24.2 / -40.5

The tree split 22 leaves over 60 um. At global route the spine's 7,222
registers sit between 716.9 and 786.8 ps at SS (top-route-21: 790 to
1,110 ps, with the crossbar heads of source 5 last), and every crossbar
path meets setup; the worst inside the spine is +10.1 ps. The failing
paths are the NoC read-request ready inputs into the slices
(``noc3_rd_req_ready`` into ``u_slice3``, -79.1 ps): the input delay counts
from a reference register whose late arrival the stage reads as 771.9 ps,
against the slice clock pins at 308.0 ps (early) and the slices' 347.0 ps
insertion. The reference register is chosen when the constraints are read,
on the tree's placement estimate, and is kept through the refit, because
OpenSTA cannot replace an input delay with a reference pin in one session.
A probe that read the same database in a new session found the mean
register arrival at 691.5 ps (SS) and 430.4 ps (FF), midway between early
and late, with 99% of the registers within 37 ps of the earliest. The
refit left four slices 15.9 ps before that mean at SS and two 3.4 ps after
it.

At global route the top holds 48,112 cells (7,037.4 um2, 24,666 buffers,
SLVT 0.4%) against 56,158 (8,553.7 um2, SLVT 7.2%) in top-route-21, with
no overflow.

Detailed route
--------------

The detailed route (``5_2_detail_route``, 30 passes allowed) ran at 3
threads beside the slice's detailed route at 14. Its first eleven passes
left 40,789, 16,038, 14,870, 3,982, 2,506, 1,997, 1,799, 1,363, 1,245,
1,008 and 858 violations, about 25 minutes a pass (top-route-20 at 5
threads: 45,739 to 0 in nine passes), and it was stopped during its twelfth
pass, after 11,529 s, to free memory for a probe of the slice's route
repair. Its fill, final stage, GDS and sign-off did not run. After the tenth
pass 853 of the 858 violations lay within x 320 to 400 um and y 240 to
280 um, the middle of the spine east of the die's centre (408 end-of-line
keep-outs, 218 shorts), where the crossbar's arbiters and select logic
gather. The global route reported no overflow there, so the next run needs
the spine's middle less dense before its detailed route.
