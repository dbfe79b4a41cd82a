slice-route-13: the slice of slice-route-12 routed to a final database
======================================================================

The slice was taken on from slice-route-12's tree (``4_cts.odb``, the RTL
of commit ea5a9c6, whose stages up to the tree were unchanged) with make
at 14 threads (commit 73e85ab): global route with the setup swap of commit
65f460e, a detailed route that stops after 24 passes, the routed swap ECO,
the route repair of what the route left, fill, final database, GDS and
hand-off views at 12 threads, to be followed by ``signoff run
signoff/ccu_slice.toml --record -j 8``. The top's detailed route
(top-route-22) ran beside it at 3 threads. The run ended at the route
repair, which was stopped, so no final database, GDS, views or sign-off
exist for it.

Global route
------------

The swap after the stage's repair changed 354 cells in one round, as the
probe on slice-route-12 had, and setup went from -74.3 to -13.6 ps at SS
(``xbar_req_in_ready``). Hold stayed at -30.8 ps (``u_fill.beat_lane[1]``
from ``noc_rd_rsp_id[2]``), no overflow, 1,716 s.

``u_fill.beat_lane[1]`` needs 30.8 ps more delay at FF and has 26.7 ps of
setup slack at SS (a probe on this database): its clock arrives 31 ps
before the reference register at SS and 61 ps after it at FF, so a delay
cell that mends hold breaks setup. The beat branch's clock tracks the
corners differently from the mean, and that is the cause to mend.

Detailed route
--------------

Passes 0 to 24 left 55,097, 15,055, 12,425, 1,764, 666, 455, 208, 195, 195,
195, 100, 71, 38, 20, 10, 7, 6, 6, 5, 5, 5, 2, 2, 2 and 2 violations, in
10,644 s at 14 threads. The two left are M3 spacing to VDD at
(165.48, 139.57) and (161.16, 142.27) um, at ``u_tag1``'s south-east corner,
the spot that held slice-route-12's last five.

Routed ECO
----------

``5_2_spef`` extracted the routed wires in 47 s and the swap ECO
(``5_3_eco``, 221 s) read them:

.. list-table:: Setup and hold in ps, routed and extracted
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS / TNS (FF)
   * - before the ECO
     - -50.3 / -2,097.0 (``u_bank0.u_macro/wd_in[47]``)
     - -25.0 / -170.7 (``u_fill.beat_lane[1]``)
   * - after 765 setup swaps and 86 hold swaps
     - -33.9 / -33.9 (``xbar_req_in_ready``)
     - -19.0 / -72.4 (``u_fill.beat_lane[1]``)

The last setup path runs from ``u_mbist.bist_busy`` through six buffers and
the NOR of the home's ready to the inner-edge pin ``xbar_req_in_ready``
(485 ps of wire and buffers against its 508.6 ps output budget). The
worst hold endpoints are the fill's beat registers behind the NoC response
id, as at global route, and two scan inputs (-10.7 and -9.7 ps).

Route repair
------------

The route repair (``5_4_route_repair``) unrouted the two nets named by the
violations, routed them again globally with the other wires in place and
started the detailed router. Its first attempt reached 694 violations at
70% of its first pass and stopped on DRT-1231: the scan enable pin of
``u_front.g_port[1].merge_data[5]`` had no access point left. As the stage
does for that error, it unrouted the whole net of that pin (``net3134``)
and started again; the second attempt's first pass read 1,788 violations
(M2 spacing 1,114, M1 spacing 531, shorts 45) and its second pass was at
1,712 after 80% of the die, at about 8 minutes a pass, so the stage was
stopped. The repair of slice-route-7 had stalled the same way on scan
enable pins.

A probe ran the same repair, one pass, on ``5_2_route.odb``, before the ECO
swapped any cell. It stopped on the same pin and unrouted the same net, so
the swaps are not the cause. The repair has to keep the router's pin
access (or free only the wires that block the pin), not route a scan enable
net again from nothing. A run of the router's own checker
(``drt::check_drc``) on ``5_3_eco.odb`` beside the top's route grew past
39 GB and was ended by the kernel.

What is left
------------

- The route repair: keep the scan enable pin's access when two nets are
  routed again, or clear the last two violations in the detailed route
  before the ECO.
- Hold on ``u_fill.beat_lane[1]`` (-19.0 ps) and setup on
  ``xbar_req_in_ready`` (-33.9 ps).
- The databases up to ``5_3_eco.odb`` stand for the slice's RTL at the
  head of main (commit ea5a9c6's front end).

``runs/pictures/ccu_slice_route_13.png`` shows the routed slice after its
ECO (``scripts/layout_picture.py`` from a DEF of ``5_3_eco.odb``).
