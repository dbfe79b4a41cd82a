slice-cts-8: long leaves split and early clock gates delayed
=============================================================

A trial of the slice's tree stage alone (``scripts/run_stage 4_1_cts
flow/common/cts.tcl`` at 2 threads, 166 s) on a copy of slice-route-7's
placement (``3_place.odb``) in a scratch build folder, with two steps added
after the gate balance (``flow/common/clock_fixes.tcl``), for the two causes
that slice-signoff-5 read:

- ``split_long_leaves``: a leaf whose registers span more than 60 um (half
  perimeter) gets a sibling buffer of the same master on the same input
  net, at the centre of the farther half of its sinks. The tree's levels
  stay as they are.
- ``delay_early_gates``: a clock gate whose registers sit more than 25 ps
  before the free registers at SS gets a BUFx4 at its clock input, for up
  to 8 rounds.

From the stage's log, on the tree's estimate:

.. code-block:: text

   Clock gates: 122 with registers, 10492 gated and 3836 free registers
   Gate balance round 0: free registers at 415.0 ps at SS, latest gated group +32.9 ps, 6 gates moved up
   Gate balance round 1: free registers at 415.0 ps at SS, latest gated group +14.1 ps, 0 gates moved up
   Long leaves: 34 sibling buffers added for leaves over 60 um
   Early gate round 0: free registers at 415.0 ps at SS, earliest gated group -59.0 ps, 17 gates delayed
   Early gate round 1: free registers at 415.0 ps at SS, earliest gated group -31.7 ps, 1 gates delayed
   Early gate round 2: free registers at 415.0 ps at SS, earliest gated group -24.3 ps, 0 gates delayed

The stage's clock report gave 131.0 ps of skew in one corner's latency
summary where slice-route-7's tree gave 160.6 ps.

The same placement was then taken on through the repair after the tree and
global route with make (``SLICE_BUILD`` a scratch folder, 4 threads, commit
e9ea9ab's flow):

.. list-table:: Against slice-route-7, same placement
   :header-rows: 1

   * - Stage
     - slice-route-7
     - this trial
   * - after the tree and repair: setup WNS / TNS at SS
     - -6.2 / -23.5 ps
     - -11.8 / -100.5 ps
   * - after the tree and repair: hold
     - -2.0 ps
     - -0.1 ps
   * - hold cells after the tree
     - 4,213
     - 4,076
   * - global route: setup (50 ps margin) / hold
     - met / -50.3 ps (TNS -2,704.3)
     - met / -67.1 ps (TNS -2,386.3)
   * - global route: overflow
     - 0
     - 2 gcells of 1, at (158, 143) um
   * - utilization
     - 56.6%
     - 56.6%

Global route took 1,393 s at 4 threads. Clock slew at TT and the port
registers' spread were not measured: they need the routed, extracted slice
and ``signoff``, which this session did not run. The steps are in the flow
from commit e9ea9ab on, so the next slice run builds its tree with them.
