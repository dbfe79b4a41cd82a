crossbar-1: registered ready at each crossbar source
=====================================================

On the placed top (run top-place-1) the worst setup paths ran from a home
slice's ``xbar_req_in_ready`` through its clamp, the destination arbiter's
enable and grant, and back across the spine to another slice's
``xbar_req_out_ready``, at -480 to -613 ps. Both slice ends take half the
period, so the path left the top about 30 ps.

Fix
---

Each request source of ``ccu_sync_xbar`` now has a head register, which alone
takes part in arbitration, and a skid register behind it. The ready to the
source is a flop, set while at least one of the two entries is free after the
current cycle, and forced to 0 while the array is isolated. The home's ready
and the grants therefore end at top registers. An unblocked request still
reaches its home's output register in the same cycle count as before.

The first version loaded the skid register only when the head was busy. The
rail-off simulation then failed, because sources 0 and 1 had never been
blocked before the park and their skid registers still held their power-on
unknowns (``UNKNOWN u_sync_xbar.g_req_src[0].skid during park``, 10,316
unknowns in all). The skid register now copies every accepted request, and the
simulation is clean.

Results
-------

``signoff run signoff/ccu.toml --only lock,design,bench,coverage,mutants``
(``--out build/signoff/ccu.mut5``) and ``make rail-off-sim xcheck-sim``, on
the working tree that became the RTL freeze commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bench-1, mutants-2)
     - After
   * - Bench runs
     - 16 of 16
     - 16 of 16
   * - Requests per source and cycle, uniform homes
     - 0.618
     - 0.65
   * - Hits per cycle, atomics per cycle, hit latency
     - 2.000, 1.000, 7
     - 2.000, 1.000, 7
   * - Line and branch coverage
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Rail-off and four-state reset simulations
     - clean
     - clean

The top's timing on the new RTL comes with its next placement run.
