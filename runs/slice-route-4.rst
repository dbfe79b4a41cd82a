slice-route-4: scan chains by clock net and the NoC read register
==================================================================

The slice was rebuilt from synthesis with ``make slice-route THREADS=8``
(detailed routing at 10 threads) at commit 71c5d46, on a new machine whose
build folder started empty. Three changes came in together:

* The scan chains take each clock gate's flops in one run along the stripe
  (``flow/common/global_place.tcl``). Links between clock nets fell from
  8,369 to 694 (``Scan links between clock nets`` in the global placement
  log), so fewer scan links cross branches of the tree that differ by up
  to 100 ps at FF (finding L3).
* ``noc_rd_req_*`` leaves from a register in ``slice_fill``, because the
  tracker select missed the NoC port's 460 ps output budget (-72.2 ps
  after routing in slice-signoff-2, -50.3 ps after the tree in the first
  attempt of this run).
* Setup is repaired at global route to 50 ps above zero, because the routed
  and extracted slice read 53 ps worse than global route had estimated
  (slice-route-3).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, TNS at SS
     - Hold worst, TNS at SS and FF
     - Standard cells
     - Utilization
   * - 4_cts (1,990 hold buffers)
     - 52 + 198 s
     - -0.5, -1.0 ps
     - 9.5, 0 ps
     - 77,575
     - 56.1%
   * - 5_1_grt before repair
     - 
     - -72.9, -4,258 ps
     - -10.9, -15.1 ps
     - 
     - 
   * - 5_1_grt
     - 540 s
     - 13.8, 0 ps
     - -19.1, -46.8 ps
     - 77,737
     - 56.2%

Against slice-route-2, the last run from synthesis, the tree needed 1,990
hold buffers instead of 10,199. The first attempt of this run, with the new
chains but before the NoC register, needed 6,125, so the chain order alone
does not account for the whole drop, and the placement that the changed
netlist got may account for the rest. This run's slice holds 9,078 fewer cells at
global route. The hold repair after the tree found 3,833 endpoints at SS
and FF. An analysis of the first attempt's tree (before the NoC register)
counted the 2,006 hold misses at FF by kind: 1,041 were inputs held from
the mean register arrival into flops behind clock gates, which sit up to
120 ps after the mean at FF, 326 scan links and 318 data paths between
gated flops, and 321 SRAM write-data pins. Clock skew at FF is 96 ps
(178 to 274 ps of latency).

Detailed route
--------------

Detailed routing took 5,857 s at 10 threads and ended with no violation,
against 18,895 s at 8 threads in slice-route-3. The first passes left about
as many violations as in slice-route-3, so the hold buffers were not what
crowds the router. Peak memory was 31 GB.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6, 7
     - 8 to 10
     - 11
   * - Violations after it
     - 52,651
     - 13,842
     - 11,280
     - 784
     - 166
     - 34
     - 12
     - 2
     - 0

The ECO stage only renamed (its repair is off), and the final stage
placed the fillers and extracted the wires. The routed slice holds 77,737
standard cells at 56.2% utilization, against 86,815 and 57.9% in
slice-route-3. Its sign-off run is slice-signoff-3: setup -75.2 ps at SS on
the extracted wires, where global route had estimated +13.8 ps.
