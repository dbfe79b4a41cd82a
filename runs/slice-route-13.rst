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
started the detailed router. Its first pass reported 1,788 violations
(M2 spacing 1,114, M1 spacing 531, shorts 45) and its second was at 1,712
after 80% of the die, at about 8 minutes a pass, so the stage was stopped
after 16 minutes. The repair of slice-route-7 had stalled the same way
(8,580 violations for 1,217 nets). The M1 and M2 spacing counts are about
two per cell that the ECO swapped in place (820), so the swapped cells are
a suspect, although the L, R and SL pins of the one master compared
(``BUFx2``) are the same shapes; the other suspect is the incremental
global route, which can give many untouched nets new guides. A run of the
router's own checker (``drt::check_drc``) on ``5_3_eco.odb``, which would
tell the two apart, grew past 39 GB beside the top's route and was ended by
the kernel. Which one it is was not found within the session.

What is left
------------

- The route repair: find why the router reports about 1,800 violations
  after two nets are unrouted, or clear the last two violations in the
  detailed route before the ECO.
- Hold on ``u_fill.beat_lane[1]`` (-19.0 ps) and setup on
  ``xbar_req_in_ready`` (-33.9 ps).
- This RTL is superseded by commits bf932b0 and aef6ef5 (the front end's
  ready drops and store bytes to a hit), so the next slice run starts from
  synthesis.

``runs/pictures/ccu_slice_route_13.png`` shows the routed slice after its
ECO (``scripts/layout_picture.py`` from a DEF of ``5_3_eco.odb``).
