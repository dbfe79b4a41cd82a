ir-2: the top's static drop with three feed points a strap
==========================================================

``signoff run signoff/ccu.toml --only ir -j 4`` ran on the routed top of
top-route-5 from commit 4526dfb, whose ``power.sources`` give each strap
under a bump three feed points (the pad centre and 1 um inside each of its
edges) in place of one at the centre (commit b156ad2). The layout, the
grid and the activity are those of top-signoff-1.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points
     - top-signoff-1
     - ir-2
     - Limit
   * - VDD
     - 17 to 51
     - 1.32%
     - 0.67%
     - 2.1%
   * - VDD_ARR
     - 60 to 180
     - 3.52%
     - 2.62%, at u_slice5 (533.52, 106.54) um
     - 2.1%
   * - VSS
     - 160 to 480
     - 3.19%
     - 2.65%, at u_slice3 (105.84, 106.92) um
     - 2.1%

The worst drop is at the centre of each slice (``ir/VDD_ARR.voltage.csv``
gives each slice's VDD terminal there, on M1), and the largest VDD_ARR
currents near it run on M6 toward that point, 1.7 to 2.0 mA a segment
(``ir/VDD_ARR.current.csv``). The currents converge there, which suggests
that the check draws each slice's power at that one node, so the drop
would include the spread from the slice's straps into it. This was read
from the check's output files, not tested.
The power drawn, 85.9 mW a slice, includes 36.2 mW of the fakeram
Liberty's own power beside the specified SRAM power (run early-power-2).
