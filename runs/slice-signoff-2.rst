slice-signoff-2: sign-off of the routed slice with renamed buffers
==================================================================

``signoff run signoff/ccu_slice.toml -j 10 --record`` ran on the slice of
slice-route-3 after the ECO stage with its repair off (commit 9e82580),
which renames the 209 scan enable buffers that shared their nets' names.
The views were written again from the same database. The run took 38
minutes and wrote the slice's row of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - slice-signoff-1
     - slice-signoff-2
   * - equiv, rtl, crossings, gatesim (final netlist), parasitics, power
     - error or fail on the name clash
     - pass
   * - structure
     - error
     - 13 constant ``cfg_rsp_rdata`` bits and 41 unread ``cfg_req_wdata`` bits not listed
   * - ir
     - error
     - VDD passes, VSS 1.30% against the slice's 0.3%
   * - slack
     - setup -161.2 ps with the scan enable path
     - setup -78.7 ps (784 endpoints), outputs -72.2 ps, hold -24.5 ps at FF
   * - electrical, clocks
     - fail
     - unchanged
   * - coverage, mutants
     - fail (workload only)
     - pass, 27 of 30 and 18 of 20
   * - lock, design, bench, size, placement, grid, macros, routing, drc, lvs, corners, sdc, constrained, exceptions
     - pass
     - pass

Sixteen checks pass. The rows of signoff/pending that the name clash had
opened are removed. What is left is timing (setup, hold, slew and clock
slew), the structure listing, and the VSS drop, whose worst point is a
clock buffer of the front end. The routed repair that would address the
timing and slew misses is off (slice-eco-1).
