top-route-5: the top routed to GDS on a 77.76 um spine
======================================================

The top was rebuilt from its synthesis netlist of top-route-3 with
``make top-route top-floorplan`` and ``make top-final`` at 6 and then 8
threads, into a build folder of its own, on the routed slice views of
slice-route-4. The tree's files are those of commit adc761b; the one
difference is the comment above the die size in ``flow/ccu/floorplan.tcl``,
which was rewritten after the run. Against top-route-4 it has the spine at
77.76 um (die 639.36 x 492.48 um, commit b83a927), the clock offset measured
against the mean that the port budgets count from (commit e6e8e08), the
detailed route's layers from ``set_routing_layers`` (its first run stopped
with DRT-0509) and every flavor's fillers (a trial fill stopped with
DPL-0050).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, TNS at SS
     - Hold at SS
     - Hold at FF
   * - 3_4 detailed placement
     - 201 s
     - +11.5, 0 ps
     - +22.6 ps
     - not repaired
   * - 4_1 clock tree
     - 322 s
     - -148.3, -55,896 ps
     - -124.1 ps
     - -108.3 ps
   * - 4_2 repair
     - 965 s
     - -65.9, -479 ps
     - -6.1 ps
     - -38.4 ps
   * - 5_1 global route, on its wires
     - 179 s
     - -250.7, -116,351 ps
     - -31.4 ps
     - -68.0 ps
   * - 5_1 after repair (2,371 cells)
     - 3,237 s in all
     - -250.3, -15,448 ps
     - +7.1 ps
     - -5.0 ps
   * - 5_2 detailed route
     - 4,291 s
     - 
     - 
     - 
   * - 6_final, extracted, ``func``
     - 324 s
     - -373.1, -273,684 ps
     - -16.4 ps
     - -76.1 ps

Global route had no overflow after its first pass (3 minutes), against 243
after 30 rounds on the 60.48 um spine. Detailed route took 28 passes and
left 2 violations, both metal spacing between a signal and a rail at about
(345, 243) um on M3 and M4; the stage keeps a route with up to 200 for
sign-off to judge. The top holds 47,992 cells before fill, 3.4% SLVT, and
no top cell on the 6,378 cluster and NoC nets
(``reports/6_final_port_wires.txt``). After the tree every slice's
registers sat within 7.0 ps of the spine's mean at SS and 3.5 ps at FF.

Extracted, the other modes read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Hold at SS
     - Hold at FF
   * - ``func_arr_off``
     - -373.1 ps
     - -14.1 ps
     - -73.8 ps
   * - ``scan_shift``
     - -83.6 ps
     - +13.4 ps
     - -48.0 ps

Paths
-----

The worst setup path runs from ``u_array_status_sync/q[0]``, the
synchronized array status at the west end, across the spine into each
slice's ``xbar_req_in_valid`` gate (-373.1 ps to ``u_slice3``). Its flop is
clocked about 170 ps after the spine's mean, and the wire crosses about
600 um behind a chain of BUFx16f repeaters; repair cannot shorten it. The
next are the ``arr_iso`` bound of 1 ns into ``u_regs.result_rdata``
(-88.3 ps).

On the extracted wires the spine's registers arrive at 993.3 ps at SS and
675.5 ps at FF, 110 and 100 ps later than on the estimates the tree was
built on, while the slice pins moved less, so the slices' registers now sit
30 to 58 ps before the spine's mean (``reports/6_final_slice_clock.txt``).
The tree was built with clock wires estimated on M5, and its leaf nets in
the spine are routed on M2 to M4. Paths from the spine into the slices
lose that much setup, which is most of the TNS.

``pictures/ccu_route.png`` shows the routed top: the M7 straps over the
slices, and the spine.
