slice-route-12: the slice with the out-of-order lookup, tag copies lowered
=========================================================================

The slice was rebuilt with make in ``build/ccu_slice`` from synthesis
(commit a3f22bb: the RTL of commit ea5a9c6, whose front end lets hits go
past a waiting request of their port, and the tag copies 13 um below the
core's top instead of 6.5 um). It ran at 8 threads to the tree, 6 for
global route and 9 for the detailed route, beside the top's flow at 4 and
the bench's mutant runs at 4.

Why the tag copies moved
------------------------

slice-route-11's detailed route needed 41 passes to clear its last shorts,
all within 1 um of ``u_tag1``'s inner north-east corner, where 153
``noc_rd_rsp_data`` pins enter from the north edge 6.5 um above the macro and
961 cells crowd the top of the channel between the copies. Three more grid
steps (6.48 um) of room there let the pins' wires turn before they meet the
macro's obstruction.

To global route
---------------

.. list-table:: Setup and hold in ps
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold SS / FF
     - slice-route-11
   * - after the tree and its repair
     - -68.2 / -2,207.7
     - +4.2
     - -19.8 / -197.7, -4.8
   * - global route, before repair
     - -77.1 / -17,362.7
     - -25.4
     -
   * - global route, after repair
     - -74.3 / -2,430.3
     - -30.8 (``u_fill.beat_lane[1]``)
     - -48.0 / -1,520.7, -34.2

Global route: no overflow, 1,742 s; 78,432 cells, 57.0% utilization, SLVT
10.3% of cells. Hold repair after the tree took 3,848 HB4 (R), 27 HB4 (L),
30 HB3, 11 HB1 and 2 HB2 cells and 240 split buffers.

The worst setup paths are again the NoC read data into ``u_fill.beat_data``:
530 ps of input budget, three HB4 cells (409 ps at SS) for the 60 ps input
hold allowance, and a capture clock 69.7 ps before the reference register
that the input budget counts from (352.8 against 422.5 ps). The tree stage's
early-gate fix had left the latest early group 24.1 ps before the free
registers; by global route the beat branch sits 70 ps early. Fitting the gates again
after the repair, on global-route wires, is open. ``noc_rd_req_ready`` into
``u_fill.g_tracker[*].read_sent`` (HB1 and HB4 driving two loads, -68.2 ps
after the tree) improved with repair.

The detailed route started on this database although setup was not nearly
met, to learn whether the lowered tag copies end the route's long tail and to
give the top and the power checks a routed slice of this RTL.

``runs/pictures/ccu_slice_grt_12.png`` shows the placed slice at global route
(``scripts/layout_picture.py`` from a DEF of ``5_1_grt.odb``), with the tag
copies clear of the north edge.

A swap probe at global route
----------------------------

On a copy of ``5_1_grt.odb`` the NoC read-data paths had 68.7 ps of hold
slack at FF (``u_fill.beat_data[130]``: the reference register's clock at
217.3 ps and the capture clock at 244.7 ps at FF, against 422.5 and 352.8 ps
at SS), so the three HB4 cells were more than hold needs once the tree's
branches settled. The routed ECO's setup swap (``swap_path_cells setup``,
5 ps margin, 10 ps of hold kept through each cell) swapped 354 cells in one
round. Read again in a new session on the same global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - before the swaps
     - after
   * - setup WNS / TNS at SS
     - -74.3 / -2,430.3 ps
     - -13.6 / -13.6 ps (``xbar_req_in_ready``, an output)
   * - hold worst at SS and FF
     - -30.8 ps
     - -30.8 ps

The global-route stage now runs the same setup swap after its repair
(commit 65f460e), so the detailed route starts from a database that
the routed ECO only has to finish. slice-route-12's own detailed route
started before this change.

Detailed route
--------------

The detailed route (``5_2_route``, 64 passes allowed, 9 threads) went
46,480, 14,331, 11,895, 1,700, 648, 455, 208, 195, 195, 195, 100, 71, 38,
20, 10, 7, 6 and 6 violations in its first eighteen passes (slice-route-11:
54,384 to 92 in as many), the first three at 30 to 40 minutes each beside
the top's flow, and was still running when the records of this session were
written. The old hot spot at
``u_tag1``'s north-east corner is gone, but a new one formed at its
south-east corner: after the tenth pass 96 of the 100 violations (spacing,
end-of-line keep-outs and shorts) lay within x 155 to 170 um and y 135 to
145 um, where the channel between ``u_tag1`` (x 116.64 to 149.89 um, now from
y 140.40 um) and the east bank column opens into the cell area. The NoC read
data that enters the north edge at x 140 to 162 um runs down that channel to
``u_fill``. Pins over the channel's centre, or a wider channel, are the next
floorplan step.
