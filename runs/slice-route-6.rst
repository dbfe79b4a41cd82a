slice-route-6: fixed outline, lane select per tracker, SRAM grid halo, clock gate balance
=========================================================================================

The slice was rebuilt from synthesis with make in a build folder of its
own, from the working tree that became commits 01578d0 and a9fc963, at 4
threads to placement, 6 to global route and 10 for detailed route. Against
slice-route-4 it has:

- each fill tracker selecting its capture lane with its own word register
  (the -75.2 ps setup of slice-signoff-3 from ``u_fill.beat_id``);
- the core fixed at 198.72 um, no longer sized from the netlist;
- the SRAM grid's halo at half the row cut, so the core's M5 straps reach
  the rails beside each macro (the 1.41% VSS drop of slice-signoff-3);
- clock gates whose registers sit over 15 ps after the free ones taken one
  tree level earlier;
- the 60 ps hold allowance on the cluster and NoC inputs (finding L5), which
  slice-route-4 did not have.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 118 s
     - 68,057 cells (65,046 in slice-route-4)
   * - placement
     - 10 min
     - 54.6% utilization (cells, taps and macros over the core)
   * - clock tree
     - 113 s
     - latest gated group +30.1 ps, then +15.6 ps after 16 gates moved
   * - repair after the tree
     - 280 s
     - setup -0.9 ps; hold -29.4 ps, TNS -4,057 ps; 57.4% utilization
   * - global route and repair
     - 1,135 s
     - no overflow; setup met (WNS 0.0); hold -37.6 ps, TNS -5,125 ps; 57.7%

The lane select per tracker costs 3,011 cells and about 250 um2, which takes
utilization at global route to 57.7% against 53% plus 3 points. Commit
81a51fa therefore replaces it: the lane of the arriving id is looked up
from the trackers' word registers ahead of the beat register and kept in a
register of its own beside ``beat_id``, so ``beat_id`` no longer reaches the
shared capture select. Synthesis of that RTL gives 65,182 cells, 136 above
slice-route-4. No layout of it has been built yet.

Hold
----

With the 60 ps input allowance the tree read 4,365 hold endpoints (TNS
-129.9 ns), and repair after the tree stopped with RSZ-0064 after 36
insertions, at -32.3 ps with its 10 ps margin. A copy of the same tree
repaired with ``-allow_setup_violations`` closed hold with 9,958 hold
buffers and left setup at -119.4 ps, so it was not taken. The clock gate
balance does not cause the misses: the tree without it read the same TNS
within 0.1%. The worst endpoints at global route are ``u_sync_port.slot1``
behind ``xbar_rsp_in`` (-37.6 ps) and the front end's entry data behind the
cluster ports.

Detailed route
--------------

Detailed route at 10 threads took about 30 GB and 10 to 15 minutes a pass.
Violations after each pass: 62,293, 22,860, 19,237, 8,423, 7,406, 7,047,
6,753, 6,550, 6,329 and 6,107, against 784 after the fourth pass in
slice-route-4. After the fifth pass most were end-of-line keep-outs and
shorts on M2 to M5 (7,406: 3,034 keep-outs, 2,245 shorts). The run was
still going at the stop and left no database; 57.7% utilization is the
likely cause, and the next slice is built on the registered lane.

