slice-route-10: the repaired slice laid out
===========================================

The first layout of the slice with the RTL repairs of commit 642cf97 (hit
latency beside tag writes, store hits and fill responses, the home table
cleared when the memory test takes the macros). It was built with make from
synthesis in ``build/ccu_slice`` (commit 53236c1, the slice flow of
slice-route-9 unchanged), at 6 threads to global route and 12 for the
detailed route and the routed ECO.

.. list-table:: Setup at SS and hold at SS and FF, in ps
   :header-rows: 1

   * - Stage
     - slice-route-10
     - slice-route-9 (earlier RTL)
   * - placement
     - setup -0.2, 54.2% utilization, 69,831 cells
     - not recorded
   * - after the tree and its repair
     - setup -2.0 (TNS -9.6), hold -63.0 (TNS -527.5); 4,054 HB4, 269
       BUFx2
     - setup -1.4 (TNS -2.2), hold -16.7 (TNS -187.8); 3,910 HB4, 371
       split buffers
   * - global route, after repair
     - setup -26.1 (TNS -353.0), hold -57.5 (TNS -1,163.1); 57.0%
       utilization, 78,228 cells, SLVT 13.1%, no overflow
     - setup -11.3 (TNS -130.2), hold -41.6 (TNS -2,538.5); 56.7%
   * - detailed route
     - clean after 31 passes (53,401, 14,092, 11,794, 1,335, 583 ... 2, 0),
       5,835 s at 12 threads
     - clean after 21 passes, 14,137 s at 10 threads
   * - extracted, before the ECO
     - setup -40.0 (TNS -1,730.0), hold -59.2 (TNS -1,113.4)
     - setup -19.5 (TNS -213.1), hold -38.2 (TNS -1,923.0)
   * - routed ECO, on its estimate
     - setup met, hold -25.8 (TNS -64.7); 493 cells added, 240 resized
     - setup met, hold -25.1 (TNS -52.7)

The worst setup endpoints are ``u_fill.beat_data`` (NoC read data into the
beat register) and ``u_wtb.g_entry[1].data``; the worst hold endpoints are
input paths into gated registers: ``u_fill.read_line[0]`` to ``[3]`` from
``noc_rd_req_ready`` (-59.2 ps at FF before the ECO, whose repair then
clears them), and ``u_fill.beat_lane[0]`` and ``[1]`` and
``u_front.g_entry[4]`` and ``[7].null_store``, which the ECO's repair leaves
at -25.8 to -8.8 ps, as in slice-route-9. Stage times: synthesis 108 s,
placement stages 503 s, tree 170 s, repair after the tree 383 s, global
route 1,075 s.

The routed ECO (``5_3_eco``, 8,402 s at 12 threads) added 493 cells and
resized or moved 240; its hold repair with each delay cell alone went from
TNS -463.9 ps after the full set to -64.7 ps (HB3 to -322.6, HB2 to -78.6,
HB1 to -64.7). The full reroute from the guides left one violation after 32
passes (54,107, 14,505, 11,732, 1,088 ... 3, 3, 1), an M4 spacing at
(91.83, 147.19) um between ``_003384_`` and the gated clock
``u_fill.g_tracker[3].info_clk``, which ``5_4_route_repair`` routes again.

On a copy of the ECO's database, extracted in a session of its own as
``flow/common/route_spef.tcl`` does and timed with the stage's constraints
(a probe outside the flow), the rerouted slice reads:

.. list-table:: After the routed ECO, extracted, in ps
   :header-rows: 1

   * - Check
     - slice-route-10
     - slice-route-7 after its ECO (slice-signoff-5)
   * - setup at SS
     - -53.2 (TNS -91.4): ``u_fill.beat_data[75]`` alone below -13.0, then
       ``u_front.g_entry[7].shared`` -13.0 and ``g_entry[4].tag[1]`` -9.7
     - -9.7 (TNS -56.3)
   * - hold at FF
     - -22.1 (TNS -54.6): ``u_fill.beat_lane[1]`` -22.1, ``[0]`` -14.3,
       ``u_front.g_entry[4].null_store`` -11.6, ``[7]`` -6.5
     - -4.4

The ECO repaired setup on the global-route estimate of its new nets, and the
full reroute then gave ``u_fill.beat_data[75]``'s path wires that the
estimate did not foresee, so a second, setup-only round on the rerouted
wires is the next step. The hold left on ``u_fill.beat_lane`` is the same
as slice-route-9's: the register's D pin has too little setup slack for a
delay cell in front of it, and the short path shares its driver with
setup-critical logic.

The route repair of the one violation (``5_4_route_repair``), fill,
extraction, GDS, views and the slice's sign-off did not end within the
session.

``runs/pictures/ccu_slice_route_10.png`` shows the slice after the ECO's
reroute (``scripts/layout_picture.py`` from a DEF of that database).
