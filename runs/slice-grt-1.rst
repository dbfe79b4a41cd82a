slice-grt-1: the slice's global route with slew and capacitance margin
======================================================================

Global route of the slice was run again from the clock tree database of
slice-route-4, at 4 threads in a folder of its own, with the repair margins
of commit bb7a6f8 (30% on slew, 20% on capacitance), to see what they cost
before a whole run is spent on them. The slice SDC of this commit holds
the cluster and NoC inputs 60 ps early (finding L5), which slice-route-4's
tree was not repaired for, so hold is not comparable.

.. list-table::
   :header-rows: 1

   * - Global route
     - slice-route-4
     - slice-grt-1
   * - Slew violations that repair_design found
     - 50
     - 809
   * - Buffers inserted for them, instances resized
     - 100, 2
     - 859, 452
   * - Setup at SS after the repair at 50 ps margin
     - +13.8 ps
     - met (WNS 0)
   * - Hold at SS and FF
     - -19.1 ps
     - -61.2 ps (the 60 ps input allowance)
   * - Utilization
     - 56.2%
     - 56.4%

Overflow was 0. The margins add about 860 buffers and 0.2 points of
utilization. Detailed route was started at 8 threads (53,713 violations
after the first pass, 14,765 after the second, against 52,651 and 13,842
in slice-route-4) and stopped after 60 minutes to free memory for CI, so
the extracted effect on setup and slew is not known. The global route
database is kept.
