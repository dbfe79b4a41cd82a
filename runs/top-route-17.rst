top-route-17: each clock gate balanced in the top's tree, rejected
=================================================================

top-route-16's build folder was copied and the top rebuilt from the tree
stage at 2 threads, on the same placement and slice views, with the clock
gate balance of commit 99a0cb0 in ``flow/ccu/cts.tcl``. After the offset
chain feeds the register tree, each clock gate of ``clk`` is measured
against the mean of the free registers at SS: a gate more than 10 ps late
takes its clock one level up its tap's tree (never above the tap's own
buffer), and one more than 10 ps early gets a BUFx4 at its clock input.

On the tree's estimate every gate sat after the free registers (+2.6 to
+169.0 ps). Two rounds moved 56 gates up one level each, after which the
latest gate group sat +119.4 ps after them and no gate could go higher
within its tap. The bin chains that follow then needed fewer stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-16
     - top-route-17
   * - bins' register means at the end of the tree stage, SS estimate
     - up to 894.4 ps
     - up to 860.0 ps
   * - register offset chain
     - 2 LVT BUFx12
     - 4 SLVT BUFx12
   * - after the tree and repair, setup WNS / TNS at SS
     - -13.5 / -15.7 ps
     - +9.0 / 0.0 ps
   * - hold at SS / FF
     - +19.7 / -17.7 ps (TNS -23.7 ps)
     - +2.2 / -10.2 ps (TNS -87.5 ps)
   * - HB4 cells after the tree
     - 1,140
     - 1,119

The spread left inside each tap (the +119.4 ps gate group) is set by how
high a gate can move inside its tap's tree; delaying the early gates to it
would raise insertion again.

Global route
------------

The gain did not hold on the global route's wires:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - top-route-16
     - top-route-17
   * - routed, before the refit, setup WNS / TNS
     - -175.2 / -93,668.5 ps
     - -199.9 / -191,852.2 ps
   * - spine registers after the refit, late arrivals at SS
     - 824.0 to 918.7 ps
     - 795.7 to 911.5 ps
   * - the same at FF
     - 520.8 to 591.8 ps
     - 523.2 to 616.6 ps
   * - after repair, setup WNS / TNS
     - -14.4 / -433.5 ps
     - -50.5 / -5,528.9 ps (``noc5_wr_ack`` into ``u_slice5``)
   * - hold at SS / FF
     - +24.4 / +10.2 ps
     - +30.2 / +10.0 ps

The likeliest cause, which was not measured, is that a gate moved up hangs
on a net spanning a wider area, whose routed wire is longer than the
placement estimate gave it. The change was taken back (commit 063831d).
The stages took 997 s (tree), 1,662 s (repair) and about two hours (global
route) at 2 threads.

