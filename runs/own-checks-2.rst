own-checks-2: the own scripts on the routed top
===============================================

The project's own scripts ran on the routed top of top-route-5, its sign-off
run top-signoff-1 and the slice of slice-route-4 (sign-off slice-signoff-3),
from commits 9d2c5ef to 1e208d0. Each was called through ``make`` with
``SIGNOFF_SLICE_RUN=build/signoff/ccu_slice.r3`` and
``SIGNOFF_TOP_RUN=build/signoff/ccu``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
     - Run time
   * - ``make targets``
     - fail
     - slice utilization 56.2% (53 +- 3); slice clock offset at SS -30.0 to
       -55.7 ps and at FF -35.2 to -57.7 ps against the spine's mean (within
       20); channels 10.8 um, pin sides and orders, SLVT 12.4% (slice) and
       3.4% (top) pass; the top's clock sinks spread from 571.5 to
       1,203.9 ps at SS, slice pins included
     - 3 min
   * - ``make ir-margin``
     - fail
     - at 1.25 times peak: VDD 1.65%, VDD_ARR 4.68%, VSS 5.76% (at most 3%),
       from the top's 3.52% and 3.19% and the slice's 0.22% and 1.41%
     - 1 s
   * - ``make flat-timing``
     - fail
     - top and crossings at SS: setup -428.8 ps, hold -72.2 ps in ``func``
       (slice alone -75.2 and -33.3 ps); at FF: hold -114.6 ps, led by
       ``fronthaul_in_last`` into ``u_fronthaul.stage1_last``; in
       ``scan_shift``: setup -501.8 ps from ``rst_n`` into the slices'
       reset trees, hold -110.3 ps at FF
     - 37 min, 8.5 GB
   * - ``make early-power``
     - not run
     - Verilator was killed for memory (signal 9) while the slice's
       detailed route ran beside it
     -
   * - ``make scan-sim-top``
     - not run
     -
     -

Flat timing first read only ``func.sdc`` for ``func``, which left
``scan_en`` free and timed shift paths at 983 MHz (-3,850.7 ps). The script
now reads every SDC of a mode as ``signoff/ccu.toml`` lists it, and the
figures above come from that second run. The ``scan_shift`` setup miss
comes from ``rst_n``, which ``test_mode`` lets through to the slices'
flops; the top's shift mode now holds the resets high, as the slice's does,
and this was not yet rerun.

The slice clock offsets agree with top-route-5's own report: the tree was
built on clock wires estimated on M5, and the extracted spine registers
came later than the slices. top-route-6 builds the tree on an M3 estimate
with a per-corner target.
