top-signoff-2: checks of the routed top of top-route-8
======================================================

``signoff run signoff/ccu.toml -D top_build=...`` ran on the routed top of
top-route-8, from commit d7d3c5b (its own RTL and flow), in groups with
``--only`` and their own ``--out`` folders, so that the logic and timing
checks could finish within the session. DRC, power, IR, the grid and the
RTL checks (bench, coverage, mutants, which CI runs) were not run on this
layout.

The first groups read the final database as the flow wrote it. Its netlist
could not be read by ``signoff``'s Yosys, because the ``test_mode`` tree
named its leaf buffers after their nets:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 34 s
           error run: yosys exited with 1: .../layout/final.v:147217: ERROR: Cannot add cell
           `\test_mode_leaf_0_3' because a signal with the same name was already created

The final stage was run again on the same fill database with the renaming
of commit 2149e3f (282 s), and the GDS merged again. The later groups read
that database (``top-signoff-2c`` and ``top-signoff-2d``).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
     - Database
   * - structure
     - pass
     - every item; the pending row for ``reg_addr[1:0]`` is no longer needed
     - renamed
   * - crossings
     - pass
     - every crossing listed, the register port's reply capture among them
       (finding L6); the pending row is no longer needed
     - renamed
   * - equiv, rtl
     - pass
     - 6 of 6 items each
     - renamed
   * - gatesim
     - pass
     - 24 of 24 items, the bench on the final netlist
     - renamed
   * - size
     - pass
     -
     - as written
   * - corners
     - pass
     - 14 of 14
     - as written
   * - lvs
     - fail
     - the 4 M2 shorts that detailed route left (net34959 to net39082,
       net39028 to net45241, net39070 to net39072, net39014 to net44776)
     - as written
   * - parasitics
     - fail, then pass
     - 9 of 54,080 loaded nets without parasitics, all ``test_mode_leaf_*``,
       the nets whose names the cells shared; every net on the renamed
       database
     - both
   * - slack
     - open
     - setup -122.7 ps at SS (1,031 of 18,856 endpoints), output setup
       -90.8 ps (404 endpoints), hold -114.7 ps at SS (3,961 endpoints) and
       -86.8 ps at FF (4,071 endpoints), the same on both databases
     - both
   * - electrical
     - open
     - 86 pins over the slew limit at SS (2,863 in top-signoff-1), the
       worst at the inputs of the ``test_mode`` leaf buffers (2.32 ns), and
       the 6,378 ports without a top buffer (finding S6)
     - both

Structure and crossings now pass in full, and the register port fix of
finding L6 meets the crossings check. The setup miss comes from 228 ps of
skew inside the spine (top-route-8), and the hold misses are the cluster
and NoC inputs into the slices, whose registers sit late against the
spine. The slew count fell from 2,863 to 86 with the repair margins. The worst
slew is on the net from the ``test_mode`` port buffer to the tree's leaf
buffers across the spine, which repair passes over because case analysis
holds ``test_mode``, so that net needs a level of its own in the tree.

The ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks were
started on the first database and had not finished when the session's
runs were recorded. Routing, DRC, power, IR and the grid were not run.
