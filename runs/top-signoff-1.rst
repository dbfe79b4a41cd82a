top-signoff-1: the first full sign-off run of the top
=====================================================

``signoff run signoff/ccu.toml -j 12 --record`` ran on the routed top of
top-route-5 (``build/ccu``, GDS merged with the slice of slice-route-4) and
the slice views of slice-route-4, in ``func``, ``func_arr_off`` and
``scan_shift``, from commit b66c7c2's tree except ``signoff/pending`` and
the ``[[allow]]`` entry for ``reg_addr[1:0]``, which were changed after it
started. It ran beside CI and the slice's run slice-route-5, whose router
the kernel killed for memory during it.

Verdicts as the command printed them
------------------------------------

The run ended with SIGNOFF FAIL (report ``build/signoff/ccu/report.json``).
Clocks, ir, routing, levels and record reported after the first version of
this record; their rows below are read from the report.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What fails
   * - lock, size, design, bench, coverage, mutants
     - pass
     - bench 16 of 16, mutants 2 of 2 items
   * - equiv, rtl, gatesim, lvs, power, macros, placement, grid,
       parasitics, corners
     - fail on their pending rows only
     - each passed every item of its own; the rows that called the top
       unrouted are taken out of ``signoff/pending``
   * - structure
     - open
     - ``reg_addr[0]`` and ``[1]`` unread and not listed; listed since
   * - crossings
     - open
     - 4,805 crossings in ``func`` and 958 in ``func_arr_off`` with no
       ``[[crossing]]`` entry; ``rst_n`` reaches the slices' ``rst_n`` pins
   * - electrical
     - open
     - 2,863 pins over the slew limit at SS, worst at the reset
       synchronizers' outputs (2.2 ns); 6,378 cluster and NoC ports with no
       buffer at the top, which finding S6 forbids
   * - slack
     - open
     - setup -373.1 ps at SS (3,343 of 18,762 endpoints), -121.2 ps at TT;
       hold -18.1 ps at SS, -74.7 ps at FF (903 endpoints); scan_shift
       output setup -4.48 ns from ``arr_iso`` to ``scan_out``
   * - drc
     - open
     - 2 of M4.S.1 at (344.82, 242.71) um, which detailed route left
   * - clocks
     - open
     - port register skew 138.0 ps at SS against 50.9 ps (132 of 1,028
       ``clk`` port registers over, ``u_fronthaul.stage1_valid`` last);
       clock slew 117.3 ps at TT on 11 pins against 60 ps, at the
       crossbar's ``skid_valid`` flops
   * - ir
     - open
     - VDD_ARR 3.52 % and VSS 3.19 % against 2.1 %, at the slices'
       corners; VDD 1.32 % passes
   * - routing
     - open
     - 2 spacing violations (M3 and M4, a signal to a rail) near
       (345, 243) um; 0 opens, 0 shorts
   * - levels
     - open
     - the slice's sign-off it reads (slice-signoff-3) is open
   * - record
     - fail on its pending row only
     - 24 figures written to ``runs/signoff.csv``; the row is taken out
   * - antenna
     - not applicable
     - the kit has no antenna rules

Setup
-----

Of the failing setup endpoints in ``func`` at SS, 1,717 start at a source
head's ``head_valid``, 804 at a home's ``skid_valid``, 660 at
``u_array_status_sync/q[0]`` and 241 at ``arr_iso``. The valid flops
select every payload bit of six homes, and the array status runs from the
west end into every slice's crossbar gates: both need copies of their flops
in the RTL, one near each user. On the extracted wires the spine's
registers arrive 110 ps later than the tree was built for, which the next
tree must allow for (clock wires in the spine are routed on M2 to M4, not
M5 as estimated).
