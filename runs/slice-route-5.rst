slice-route-5: the slice from synthesis with the top's hold allowance
====================================================================

``make slice-final slice-views`` was run at 10 threads into a build folder
of its own, from commit 862adc4: the slice SDC holds its cluster and
NoC inputs with a min delay of -60 ps (design review L5) and the hold cells
include HB3 and HB4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Figures
   * - 1 synthesis to 3_4 detailed placement
     - 10 min
     -
   * - 4_2 post-tree repair
     - 309 s
     - 3,676 hold buffers (1,990 in slice-route-4), setup -0.5 ps, hold
       +9.5 ps, utilization 56.7%
   * - 5_1 global route and repair
     - 720 s
     - no overflow, setup met to the 50 ps margin (WNS 0.0), hold
       -21.6 ps, utilization 56.8%
   * - 5_2 detailed route
     - stopped at 3,679 s
     - 62,516 violations after the first pass and 22,124 after the second
       (52,651 and 13,842 in slice-route-4), 17,941 at 80% of the third

The run was killed by the kernel for memory in the third pass (31 GB), while
the top's sign-off run and CI ran beside it, so it left no routed database.
Its global route database stands in its build folder, from which the next
run starts. The allowance cost 1,686 more hold cells after the tree than
slice-route-4 and 0.6 points of utilization, against the 4,694 cells of the
routed repair (slice-eco-3).

Second detailed route
---------------------

The detailed route was started again from the kept global route database,
alone at 10 threads at first, then beside the top's run top-route-6. In 3
hours 50 minutes it ran the first pass and 16 more, and was stopped at the end of the session
with 1,710 violations, still falling by about 5% a pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 5
     - 8
     - 11
     - 14
     - 16
   * - Violations
     - 62,516
     - 22,124
     - 18,042
     - 6,158
     - 4,811
     - 4,430
     - 2,910
     - 1,841
     - 1,710

slice-route-4, with 1,686 fewer hold cells, routed clean in 98 minutes. The
extra cells stand beside the cluster and NoC pins, where the router spends
its later passes; the next run needs more room there (a lower placement
density near the ports or a partial blockage) before it is routed again.
