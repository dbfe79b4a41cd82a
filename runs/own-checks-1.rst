own-checks-1: the project's own simulations and scripts
=======================================================

These are the checks that ``signoff`` does not make. Each was also run on
its bad input under ``tests/cases`` and failed there, as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Input
     - Result
     - Run time
   * - Rail-off simulation
     - ``make rail-off-sim``
     - RTL, Icarus, four-state
     - clean: no unknown at any of the 91 top registers or the always-on
       outputs while the array was down for 3.84 us (32 register accesses,
       slice registers read 0 with ``reg_error``), then 3,264 loads and 360
       atomics checked against what was stored after the restart
     - 282 s
   * - Four-state reset
     - ``make xcheck-sim``
     - RTL, Icarus
     - clean: no unknown control output over 453 cycles after the resets
     - 14 s
   * - Scan flush, slice
     - ``make scan-sim-slice``
     - placed slice netlist (3_place of slice-place-2)
     - clean: 8 chains of 1,784 and 1,785 flops, 3,576 bits a chain
     - 20 min
   * - Scan flush, top
     - ``make scan-sim-top``
     - no top netlist with chains yet
     - fails: missing netlist
     -
   * - Layout targets
     - ``make targets``
     - slice at the clock tree, top on the old floorplan
     - slice pin order as written, SLVT 9.6%, mean insertion 380 ps at SS;
       utilization 57.7% after hold repair against 53 +- 3%; final
       databases not yet built
     -
   * - Flat timing
     - ``make flat-timing``
     - needs both levels' sign-off outputs
     - not run
     -
   * - Early power
     - ``make early-power``
     - placed slice and synthesized top, workload peak window at TT
     - 46.9 mW a slice (30.2 mW of it SRAM), 9.4 mW top; the comparison
       with routed power waits for a sign-off run
     - see ``runs/early-power.rst``
   * - IR margin
     - ``make ir-margin``
     - needs both levels' sign-off outputs
     - not run
     -

The first rail-off run also counted 30,716 unknowns on payload outputs
(cluster response data, core and tag, sync response fields, NoC read address
and write word, data and mask) after the restore, each while its valid was 0
and only until its first transfer. These registers have no reset. The
interface now states that payload outputs are defined only while their
valid is 1, and the check holds them to that.

The bad inputs: a copy of the clamps with slice 2's control held open and
the top's synchronized isolation tied low (unknowns reach the crossbar
registers from 1,249 ns), ``ccu_regs`` without the reset of ``reg_ack``
(``reg_ack`` unknown from 100.8 ns), a slice netlist with one scan link cut
(chain 6 stops after 1,116 flops), two slice pins swapped (pin order
fails), a 900 ps setup uncertainty (flat timing fails), a routed power of
2 W (early power fails) and a slice drop of 0.45% (IR margin fails at
3.19%).
