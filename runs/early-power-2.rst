early-power-2: the early estimate against the routed power
==========================================================

``python3 scripts/early_power.py`` (``make early-power``) ran alone beside the
top's detailed route, with ``SIGNOFF_SLICE_RUN=build/signoff/ccu_slice.r3``
(slice-signoff-3) and the top's ``build/signoff/ccu`` (top-signoff-1). The
inputs were the placed slice of slice-route-4 and the synthesized top of
top-route-5, the same design that those sign-off runs judged. The
gate-level bench was built in Verilator in 18 minutes and passed the
workload. The first pass stopped with a ``TypeError`` after the estimate,
because the comparison took signoff's figure tables for numbers. Commit
04d899d reads their values, and the second pass reused the bench build.

.. code-block:: text

   peak window 603.7 to 807.3 ns, SRAM access rates 1.000, 0.765, 1.000
   slice u_slice0   early     46.6 mW, routed     85.9 mW, routed/early 1.84
   block            early    292.2 mW, routed    540.1 mW, routed/early 1.85
   FAIL early-power: slice u_slice0 routed power is 1.84 times the estimate; block routed power is 1.85 times the estimate

The check fails: the routed figures are more than 1.10 times the estimate.

Where the difference is
-----------------------

.. list-table:: One slice at peak, mW
   :header-rows: 1

   * - Group
     - Early (placed, no tree)
     - Routed (slice-signoff-3)
   * - Clock
     - 2.25
     - 6.16
   * - Registers
     - 7.63
     - 7.60
   * - Combinational
     - 6.54
     - 5.94
   * - Leakage
     - 0.15
     - 1.86
   * - SRAM
     - 30.02
     - 66.19
   * - Total
     - 46.59
     - 85.89

The logic agrees within 3.1 mW, most of it the clock tree, which the placed
netlist does not have. The SRAM does not. ``signoff`` adds each macro's
``power.macro_mw`` to the power of the macro's own Liberty, and the kit's
fakeram Liberty carries internal power tables that give 36.2 mW a slice at
this activity (``power/instances.tsv``: 27.8 mW for the ten 256x64 banks,
5.6 mW for the two 64x256 and 2.8 mW for the 128x64). With the
specification's 30.0 mW on top, the routed SRAM is 66.2 mW. The
requirements state that the models carry no power, but these do. On the
specification's basis (Liberty macro power left out) the routed slice is
49.7 mW, 1.07 times the estimate, and the architecture's figure is about
45 mW.

The same 36.2 mW a slice, 217 mW in all, stands in the top's 540.1 mW and in
the current that the ``ir`` check draws through the mesh over the slices.
Static drop is linear in current, so at 49.7 mW a slice the VDD_ARR drop of
ir-2 would scale from 2.62% to about 1.5%. That figure is a scaling, not a
run.

Not done
--------

Only ``u_slice0`` was traced, and the other slices were taken equal to it.
The fail test (``make early-power-fail-test``) was not rerun after the fix
to the comparison. Its case file gives ``power_mw`` as a plain number, which
the new code reads first, as a direct call of ``routed_power`` on it showed.
