slice-grt-2: the mouth of u_tag1's east channel thinned
=======================================================

The slice was built from synthesis to global route with make at 4 threads in
a folder of its own (commit 0a259ff, the RTL of slice-route-13). Its one
change is a soft placement blockage at ``u_tag1``'s south-east corner, where
slice-route-12 and slice-route-13 left the detailed route's last violations.
The detailed route was not run.

Cause
-----

The hot spot is not at the macro itself. ``u_tag1`` (R0, x 116.64 to
149.89 um, y 140.40 to 187.20 um) has its pins on its west edge and an
obstruction on M1 to M4, and its corner is 5 to 16 um west of the
violations. They sit where the channel between the copy and the east banks
opens into the cell area. Cells there are the east banks' write-data muxes
(``_023138_`` is a BUFx2 at (166.86, 132.84) driving eight OAI22 at x 160
and 174 um from y 99 to 159 um), the fill queue's clock gates and front-end
write-data registers. Of the 626 nets whose guides cross x 158 to 165 um,
y 137 to 144 um, 385 have a pin inside.

The detailed route of slice-route-13 held 375 of its 455 violations after
pass 5 in x 155 to 170 um, y 135 to 145 um (end-of-line keep-outs on M2 to
M5, M3 spacing and shorts, V3 cut spacing), 98 of 100 after pass 10, 6 of 7
after pass 15 and every one from pass 20 on. From pass 15 all but one M5
short were M3 spacing to the grid's via stacks. Every M5 strap (2.16 um pitch) meets
every rail with a VIA23/34/45 stack whose M3 pad is 0.12 by 0.034 um, which
takes about 13% of the M3 tracks (422 VDD and 423 VSS stacks in x 150 to
175 um, y 130 to 150 um). The last two violations lie at the right edges of
the VDD straps at x 161.16 and 165.48 um.

.. list-table:: The corner in slice-route-13
   :header-rows: 1

   * - Figure
     - Corner
     - Whole core
   * - Cell density at placement (4.32 um bins)
     - 54.8%
     - median 48.5%
   * - Cell density after global route
     - 62.4%
     - median 51.9%
   * - M3 guides per track, mean and worst bin
     - 0.92, 1.09
     - p99 0.94, worst bin of the core
   * - M2 to M5 guides per track, mean and worst bin
     - 0.75, 0.94
     - p99 0.76, worst bin of the core

Global routing reported no overflow, because it counts capacity at a 10%
adjustment, but the detailed router found no room around the via stacks.

Fix
---

``macros.tcl`` places a blockage at 60% maximum density from ``u_tag1``'s
east edge 10 grid steps east and from 3 grid steps below its south edge to 4
above (x 149.89 to 171.49 um, y 133.92 to 149.04 um). Global placement
fills 40% of the sites there with dummies (11,824 dummy instances against
3,536). The
blockage is soft, because the legalizer takes a partial blockage as a hard
one. A copy of slice-route-13's placement had every cell pushed out of the
box and failed ``check_placement`` on the taps and end caps left inside.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-13
     - slice-grt-2
   * - Corner cell density at placement, pins
     - 54.8%, 2,158
     - 31.9%, 1,339
   * - Corner cell density after global route, pins
     - 62.4%, 2,292
     - 38.3%, 1,453
   * - Corner M3 guides per track, mean and worst bin
     - 0.92, 1.09
     - 0.79, 0.97
   * - Corner M4 guides per track, mean
     - 0.68
     - 0.49
   * - Corner M2 to M5 guides per track, mean and worst bin
     - 0.75, 0.94
     - 0.63, 0.78
   * - Worst M2 to M5 bin of the core
     - 0.94 at (157.3, 139.1)
     - 0.88 at (88.9, 139.1)
   * - Global route overflow, usage, wirelength
     - 0, 30.27%, 974,468 um
     - 0, 30.33%, 975,922 um
   * - Setup WNS / TNS at SS after the tree
     - -68.2 / -2,207.7 ps
     - -14.8 / -115.0 ps
   * - Setup WNS / TNS at SS after global route
     - -13.6 / -13.6 ps
     - 0.0 / 0.0 ps
   * - Hold worst / TNS after global route
     - -30.8 / -683.1 ps
     - -36.3 / -610.6 ps
   * - Utilization at placement and after global route
     - 54.3%, 57.0%
     - 54.3%, 57.0%

Copies of both tree databases were also routed globally at a 30% adjustment
with 10 congestion rounds, to see where the slice first runs short.
slice-route-13's overflowed in 46 gcells by 64 tracks, most of them on the
tag copies' south edges: 17 at ``u_tag0``'s south-east corner, 8 at
``u_tag1``'s south-west corner, 5 at its south-east corner and 12 at
``u_tag0``'s north-west corner. slice-grt-2's routed without overflow.

The floorplan check (``make slice-check``) passes on the placement. The
worst hold endpoint is now ``u_fill.g_tracker[7].read_sent`` behind
``noc_rd_req_ready`` (placed at x 114.64 um, outside the box), one of the
NoC input families that the routed ECO repairs.

Not checked
-----------

- The detailed route, so whether the corner now routes clean is not known.
- The worst bin of the core is now at ``u_tag0``'s south-east corner, where
  the front-end channel opens into the cell area (0.88 against 0.80 in
  slice-route-13). slice-route-13 held 35 violations there after pass 5 and
  cleared them by pass 10. If the route leaves a tail there, the same kind
  of blockage at that mouth is the next step.
- Global routing cannot be told to avoid the corner from the slice's own
  scripts, because ``flow/common/global_route.tcl`` reads no region
  adjustment.
- The power grid is unchanged, so IR drop was not analysed again.
- The 600 flops that ``u_front`` will gain are not in this netlist. At
  1.35 by 0.27 um each they add about 0.6 points to the 54.3% of the
  placement, within the check's 56%.
