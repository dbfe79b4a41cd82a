slice-route-14: the repaired slice routed clean
================================================

The slice was rebuilt with make in ``build/ccu_slice`` at 10 threads from
synthesis (commit f9b9f85: the front end of commit af1c795 and the soft
placement blockage of commit 0a259ff at the mouth of u_tag1's east channel).
The top (top-route-23) ran beside it on this run's early views. Stage
times: synthesis to the tree about 25 minutes, global route 1,166 s,
detailed route 7,401 s (22 passes), extraction 47 s, routed ECO 192 s.

Results
-------

.. list-table:: Setup at SS and hold at SS and FF, in ps
   :header-rows: 1

   * - Stage
     - slice-route-14
     - slice-route-13
   * - placement, ideal clocks
     - +0.4, hold -62.1
     - 0.0, hold -62.3
   * - after the tree
     - -23.2 (TNS -212.8), hold +10.0
     - -68.2 (TNS -2,207.7)
   * - global route, after repair and swap
     - 0.0, hold -25.6 (TNS -1,024.9)
     - -13.6, hold -30.8
   * - routed and extracted, before the ECO
     - -47.1, hold -14.3
     - -50.3, hold -25.0
   * - after the routed swap ECO
     - -35.5 (TNS -444.2), hold -11.2 (TNS -49.5)
     - -33.9, hold -19.0

Utilization 58.2% at global route (slice-route-13: 57.0%), 82,238 cells
with 11.3% SLVT. The ECO swapped 724 cells in place, 626 for setup and 99
for hold, and added none. After it the failing setup paths are the NoC
write request outputs (``noc_wr_req_word[24]``, -35.5 ps against the
output budget), and the worst hold endpoints are a scan input of the fill
queue (``u_fill.g_queue[4].g_entry[1].id[0]``, -11.2 ps), the sync port's
slot registers and ``u_fill.beat_lane[0]``.

The detailed route went 56,375, 15,111, 12,763, 1,648, 796, 508, 374, 337,
258, 225, 163, 72, 63, 49, 47, 29, 20, 20, 18, 18, 18 and 0 violations. The
corner at u_tag1's south-east, where slice-route-13 left its last two, held
one violation from pass 15 on. The other 17 of the last 18 lay north of the
tag copies, at x 137 to 153 um and y 193 to 197 um, on the fill beat
registers and their NoC read data (M3 spacing to the rails' via stacks, and
end-of-line keep-outs on M2). The 22nd pass cleared all of them, so the
route repair only copied the database.

The picture ``runs/pictures/ccu_slice_route_14.png`` shows the routed
database after the ECO.

Sign-off (slice-signoff-6)
--------------------------

``signoff run signoff/ccu_slice.toml --out build/signoff/ccu_slice --record
-j 8`` on the final database, 26 minutes::

  SIGNOFF FAIL ccu_slice (not signed off): 23 passed; failed: routing, lvs, electrical, record; open: slack, clocks

Routing, LVS and record failed only because their pending rows had nothing
left to hold: the router's DRC, the routing checks and the trace of the GDS
to the cells' pins pass, and the figures went to ``runs/signoff.csv``. The
rows are removed. DRC passes with 63,511 markers in the 15 rules that stock
blocks break too (89 of 441 windows drawn). The rest:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Setup, SS
     - -1.2 ps on one internal endpoint (``u_front.g_port[0].bank5[6]`` into the enable of a write-buffer data gate), -34.9 ps on 21 of 705 outputs (``noc_wr_req_word`` from ``u_wtb.send_pointer``)
   * - Hold
     - -11.2 ps at FF and -2.8 ps at TT (``u_fill.g_queue[0].read_pointer`` into a scan input of ``u_fill.g_queue[4]``)
   * - Clock slew, TT
     - 67.9 ps on 15 of 14,916 clock pins against 60 ps; port register skew met
   * - Slew, SS
     - 5 pins at 334.3 ps against 320 ps
   * - Power, peak window (600.6 to 804.2 ns), TT
     - 61.47 mW, 36.2 mW of it the SRAM models' Liberty power
   * - Static drop, peak window
     - VDD 0.270%, VSS 0.264%, against 0.3%
   * - Bench, coverage, gate simulation, equivalence, mutants
     - pass; slice mutant survivors 1, 16, 18 and 24

The slice's own mutant set left four survivors: a merge's bank enable held
at 1 (bank 6), one bit of the urgent fill claim's guard, one bit of the
third pending tag-write set compare, and a reset of the home's value read
valid. None has a bench case yet.

What was not run
----------------

The top has not been routed on these views, so the top's sign-off, the
flat timing across the levels, the IR margin script and the netlist
rail-off simulation have not read this slice.
