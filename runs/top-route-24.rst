top-route-24: the top on the repaired slice's final views, to global route
===========================================================================

The top flow of commit ae47985 was run with make at 4 threads in a scratch
build folder (``BUILD=/var/cache/leuser-ccu/build-top24``, so that
top-route-23's global route database in ``build/ccu`` stays for its
detailed route) on the hand-off views of slice-route-14's final database
(``build/ccu_slice/views``), beside that slice's sign-off. It stops at
global route.

.. list-table:: Setup at SS and hold at SS and FF, in ps
   :header-rows: 1

   * - Stage
     - top-route-24 (final slice views)
     - top-route-23 (early slice views)
   * - placement, ideal clocks
     - +10.0 (TNS 0), hold +21.8 / -75.7
     - +10.0 (TNS 0), hold +21.6 / -89.9
   * - after the tree and repair
     - -38.3 / -1,567.7, hold -13.7 / -12.1
     - -59.4 / -6,447.4, hold -2.4 / -4.9
   * - global route, after the refit, before repair
     - -144.5 / -19,555.2
     - -104.0 / -19,347.4
   * - global route, after the refit and repair
     - +1.2 (TNS 0), hold +24.5 / +10.0
     - -7.3 / -44.8, hold +24.3 / +10.0

Global placement stopped at overflow 0.18 at iteration 316 without a
divergence. The global route has no overflow, and its repair added 38
cells: 49,248 standard cells (7,161.1 um2), 2.1% SLVT. Every path of the top
meets setup and hold at SS and FF on global-route wires, so the NoC read
data into the slices, which failed by 7.3 ps on the early views, meets on
the slice's routed views.

No detailed route, extraction, final database or ``signoff`` run.
