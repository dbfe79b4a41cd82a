early-power: peak power before routing and the bump split
==========================================================

The top's grid and bump sites are sized before routing, so they rest on an
early power figure of both levels at the peak of the workload. The figure
follows the reference paper on low-power FIR filter design (RTL clock gating,
operand isolation and early power estimation), section 6.3 Power Analysis: a
gate netlist, the power library and simulation activity in a VCD.

The run was ``python3 scripts/early_power.py`` (``make early-power``) with
``EARLY_SLICE=build/ccu_slice/3_place.odb`` (the placed slice, wires estimated
from placement) and ``EARLY_TOP=build/ccu/1_synth.v`` (the synthesized top,
without wires). The testbench's ``+test=workload`` run was built on both
netlists in Verilator and passed (``BENCH PASS``, 27 s). The peak window it
printed, 601.6 to 805.2 ns (200 cycles), was dumped from the top and from
``u_slice0``, and OpenSTA read it at TT (0.7 V, 25 C). Only ``u_slice0`` was
traced, because each traced copy adds about 20 minutes to the build, and the
peak window gives every slice the same traffic. The other five are taken equal
to it. The SRAMs take 2.5 mW per 256x64 or 64x256 and 1.2 mW per 128x64, times
the access rates that the bench measured (1.0, 0.795 and 1.0). These are
estimates, because the fakeram views carry no measured power. The kit's
fakeram Liberty has tables of its own, which would give 36.1 mW a slice, and
they are left out.

.. code-block:: text

   04:23:46 peak.vcd: 4119100 value changes in 203.6 ns under ccu_tb/dut
     Clock net clk: 3064.0 fF at 983.04 MHz, 1.476 mW
     vcd         261566
     unannotated   416

Power at peak
-------------

.. list-table::
   :header-rows: 1

   * - mW
     - Clock
     - Registers
     - Combinational
     - SRAM (estimate)
     - Leakage
     - Total
   * - each slice (``u_slice0``)
     - 2.22
     - 7.60
     - 6.79
     - 30.18
     - 0.15
     - 46.93
   * - top
     - 1.08
     - 6.08
     - 2.19
     - 0
     - 0.09
     - 9.44

Neither netlist has a clock tree. The slice's ``clk`` port drives 3,920 sinks
directly (3.06 pF with placement wires), and that net's charge each cycle,
1.48 mW, is added to its clock group. The tree's buffers are not counted yet.

Rails and bumps
---------------

The bump sites are those of ``build/ccu/bumps.csv`` (``make top-floorplan``):
VDD only clear of the slices, VDD_ARR and VSS alternating over the slices, and
VSS across slice edges. Currents are at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Rail
     - Peak mW
     - Peak mA
     - mA at 1.25 x peak
     - Sites
     - mA a site at 1.25 x peak
   * - VDD
     - 9.4
     - 13.5
     - 16.9
     - 13
     - 1.30
   * - VDD_ARR
     - 281.6
     - 402.3
     - 502.9
     - 44
     - 11.43
   * - VSS
     - 291.0
     - 415.8
     - 519.7
     - 60
     - 8.66

The figure keeps the split at 13 VDD, 44 VDD_ARR and 60 VSS sites. VDD_ARR and
VSS carry 97% of the current and hold 104 of the 117 sites. A slice comes to
46.9 mW against the 45 mW that the plan sized the mesh over the slices for, so
that mesh stands. VDD needs far fewer than 13 sites by its current, but they
are the only sites clear of the slices and the spine's single row of feeds, so
none is given to another rail.

Not yet checked
---------------

The comparison with signoff's routed power has not been made, because no
sign-off run of either level exists on a routed database yet. The script
therefore ends with ``FAIL early-power: no file
build/signoff/ccu_slice/report.json``, and it passes only once both routed
figures (``power_mw``) are at most 10% above the estimate. The top figure has
no wires and both lack the clock tree, so the routed figures are expected to be
higher.
