early-power-3: the estimate with the larger SRAM figure of each type
=====================================================================

The early estimate now takes the SRAM power of each macro type as the larger
of two figures. ``signoff/ccu_slice.toml`` follows the same rule for power
and IR, and writes no ``power.macro_mw`` entry because the Liberty figure is
the larger for every type. The
Liberty figure is read from the kit's fakeram Liberty (the rise and fall
energy of the clock pin at 983.04 MHz, plus the cell leakage). The specified
figure is 2.5 mW (1.2 mW for the 128x64) times the access rate that the bench
measures for the type in the peak window. The energy tables of the other
pins are left out of the Liberty figure.

``make early-power SIGNOFF_SLICE_RUN=build/signoff/ccu_slice.r3`` ran from
the tree of commit 610b5ce with the changes to ``scripts/early_power.py`` and
``scripts/early_power.tcl``, and with ``SIGNOFF_SCRATCH`` outside the build
tree. The inputs were those of early-power-2: the placed slice of
slice-route-4 and the synthesized top of top-route-5 (the ``1_synth.v`` that
top-signoff-1 lists). The bench was built in Verilator in 21 minutes and
passed the workload.

.. code-block:: text

   02:20:35 peak window 603.7 to 807.3 ns, SRAM access rates 1.000, 0.765, 1.000

   SRAM type         count  Liberty mW  specified mW   rate    at rate  taken mW from        slice mW
   fakeram_256x64       10       2.773         2.500  1.000      2.500     2.773 Liberty        27.73
   fakeram7_64x256       2       2.773         2.500  0.765      1.913     2.773 Liberty         5.55
   fakeram7_128x64       1       2.773         1.200  1.000      1.200     2.773 Liberty         2.77
   slice                                                                                         36.05

Each instance is charged 1.345 pJ on each clock edge and 128.9 uW of
leakage, which is 2.773 mW whatever its access rate, so the Liberty figure is
taken for every type. OpenSTA gives the same macros 36.10 mW a slice at the
window's activity, and slice-signoff-3 gives them 36.16 mW in
``power/instances.tsv`` before its ``power.macro_mw`` is added. The clock
tables are flat in slew, so the 0.1 mW above the Liberty figure is the
energy of the data pins (0.013 pJ a toggle).

Result
------

.. list-table:: Peak power, mW
   :header-rows: 1

   * - Figure
     - early-power-2
     - early-power-3
     - Routed
     - Routed/early-power-3
   * - Slice SRAM
     - 30.02
     - 36.05
     - 66.19
     - 1.84
   * - Slice (``u_slice0``)
     - 46.59
     - 52.62
     - 85.89 (slice-signoff-3)
     - 1.63
   * - Top without the slices
     - not recorded
     - 12.62
     - 24.74
     - 1.96
   * - Block
     - 292.2
     - 328.3
     - 540.1 (top-signoff-1)
     - 1.64

.. code-block:: text

   slice u_slice0   early     52.6 mW, routed     85.9 mW, routed/early 1.63
   block            early    328.3 mW, routed    540.1 mW, routed/early 1.64
   FAIL early-power: slice u_slice0 routed power is 1.63 times the estimate; block routed power is 1.64 times the estimate

The check still fails, because both routed figures are stale. The slice's
figure is that of slice-signoff-3, whose SRAM power is the fakeram Liberty's
36.16 mW plus the 30.03 mW of ``power.macro_mw`` (10 x 2.5, 2 x 1.913 and
1 x 1.2 mW). The block's figure is the power check of top-signoff-1 in
``build/signoff/ccu``, which counts each slice at the 85.89 mW of that slice
run. top-signoff-2 did not run power. The clock, register, combinational and
leakage groups are the same as in early-power-2, and the new estimate adds
6.03 mW a slice.

Without the 30.03 mW, those reports would give 55.86 mW a slice (1.06 times
the estimate) and 359.9 mW for the block (1.096, just under the 1.10 limit).
This is arithmetic on the old reports, not a run. The block's margin
is small because the synthesized top has neither wires nor a clock tree,
and its routed logic is 24.7 mW against 12.6 mW early.

The rail currents follow the new estimate:

.. list-table::
   :header-rows: 1

   * - Rail
     - Peak mW
     - mA at 1.25 x peak
     - Sites
     - mA a site at 1.25 x peak
   * - VDD
     - 12.6
     - 22.5
     - 13
     - 1.73
   * - VDD_ARR
     - 315.7
     - 563.8
     - 44
     - 12.81
   * - VSS
     - 328.3
     - 586.3
     - 60
     - 9.77

Rerun needed
------------

The comparison means nothing until the power check of the slice is run again
on the current ``signoff/ccu_slice.toml`` and the top's power check is run
after it, since the top takes the slice's ``power_mw``. Then run ``make
early-power`` with ``SIGNOFF_SLICE_RUN`` and ``SIGNOFF_TOP_RUN`` pointing at
those runs.

Fail tests
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Result
   * - ``early_power_routed_high.sh`` (``make early-power-fail-test``)
     - routed power of 2 W for the slice and the block
     - PASS, the check stopped at 38.01 and 6.09 times the estimate
   * - ``early_power_liberty_no_clock_power.sh``
     - a fakeram_256x64 Liberty whose clock pin has no energy table
     - PASS, the check stopped on the missing ``rise_power`` table before
       any build

The second case is not yet called by ``make early-power-fail-test``, so run
it directly. A further run in a scratch folder read Liberty files whose clock
energy was cut to 0.5 pJ for the 256x64 and the 128x64. It took the specified
2.5 and 1.2 mW for those two types and the Liberty's 2.773 mW for the 64x256,
31.75 mW a slice.

``tb/ccu_tb.sv`` and the SRAM models changed in the working tree between
these runs, so the bench was built again for the later ones. The fail test
gave the same power groups as the main run, and the scratch run the same
peak window, access rates and value changes as well.

Not done
--------

Only ``u_slice0`` was traced, and the other slices are taken equal to it.
The routed figures were not rerun.
