slice-signoff-1: first sign-off run of the routed slice
=======================================================

``signoff run signoff/ccu_slice.toml -j 8`` ran on the routed, filled and
streamed slice of slice-route-3 (flow of commit 23a2145). It took 38
minutes, most of it in DRC, and ended ``SIGNOFF FAIL`` with 14 checks
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Detail
   * - lock, design, bench, size, placement, grid, macros, routing, drc, lvs, corners, sdc, constrained, exceptions
     - pass
     - DRC and LVS of the GDS are clean
   * - equiv, rtl, structure, crossings, power, ir, gatesim (final netlist)
     - error
     - Yosys cannot read the final netlist
   * - parasitics
     - fail
     - 209 nets without parasitics, all ``scan_en_leaf_*`` and ``scan_en_trunk_*``
   * - slack
     - fail
     - setup -161.2 ps (``scan_en`` to a clock gate's SE in ``func``), -72.2 ps at ``noc_rd_req_line``, hold -24.5 ps at FF (scan inputs), removal -60.6 ps in ``scan_shift``
   * - electrical
     - fail
     - 796 pins over the 320 ps slew limit at SS, 3 drivers over their capacitance limit
   * - clocks
     - fail
     - clock slew 102.9 ps at TT on 63 clock pins (60 ps limit), port register skew 55.2 ps against 50.9 ps
   * - coverage, mutants
     - fail
     - 86.6% lines, 73.1% branches, mutants 10 of 30, because the slice ran the workload alone
   * - record
     - error
     - no row for the slice in runs/signoff.csv yet

Causes and fixes
----------------

The scan enable tree of the slice (``flow/common/fanout.tcl``) names each
buffer after its output net. A Verilog netlist keeps cells and wires in one
name space, so Yosys stops at ``Cannot add cell `\scan_en_leaf_10_0'
because a signal with the same name was already created``, and SPEF readers
take ``scan_en_leaf_10_0:244`` for a pin of the cell (STA-1652). Every
netlist check and the parasitics check fail on this alone. The ECO stage
now renames the 209 buffers with a ``_buf`` suffix
(``flow/common/names.tcl``), which changes no wire. The fanout script itself
is unchanged, because editing it would rerun the slice from global
placement.

In ``func``, ``scan_en`` is never asserted, but the flow's SDC leaves it
free so that the flow repairs hold on shift paths. Sign-off's functional
mode now also reads ``flow/ccu_slice/func_mode.sdc``, which holds
``scan_en`` at 0. In ``scan_shift``, ``rst_n`` is held high, since a reset
would clear every chain, so the removal check of the reset synchronizer is
left to ``func``, where it is bounded by its maximum delay.

The slice's design description ran only the workload, so coverage and
mutants saw one run. It now runs the same twelve runs as the top. On the
RTL the slice then reaches the coverage bar, and mutants catch 19 of 30
(control 14 of 20) (run ``ccu_slice.fn1``).

Setup, hold and the slew and capacitance limits go to the routed ECO
(run slice-eco-1). The clock slew and port skew come from long branches
below the clock gates of the write-through buffer entries (BUFx12 with 18
loads, 106 ps at SS) and are not repaired by the ECO.
