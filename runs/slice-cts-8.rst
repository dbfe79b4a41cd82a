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
summary where slice-route-7's tree gave 160.6 ps. Clock slew at TT and the
port registers' spread were not measured: that needs the repair, routing and
``signoff`` of a full slice run, which this session did not start. The
steps are in the flow from this commit on, so the next slice run builds its
tree with them.
