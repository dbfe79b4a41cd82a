top-route-26: the top routed clean on the early views of the starved-request repair
====================================================================================

The top flow of commit 21a864a (top RTL and flow unchanged since commit
f550ba8) was run with make in ``build/ccu`` at 6 threads, from synthesis,
on the early views of slice-route-16 (``views_4_cts`` of the slice RTL of
commit 8087bc3, copied aside so that the slice's later stages cannot
change them)::

  make TOP_THREADS=6 SLICE_VIEWS=/var/cache/leuser-ccu/views-early-16 build/ccu/6_final.odb

It ran beside slice-route-16's global and detailed route on a new machine
whose build cache was empty. An earlier run of the same flow on the early
views of the slice RTL of commit af1c795 (top-route-25, on the machine of
the session before) had routed clean in 7 passes (4,140 s) and reached a
final database; that machine's cache is gone and its figures are not
repeated here.

Stage times: synthesis about 4 minutes, global placement 429 s, repair
156 s, detailed placement 360 s, tree 412 s, repair after the tree 438 s,
global route 1,562 s, detailed route 5,432 s (14 passes), fill 484 s, final
database and reports 452 s.

.. list-table:: Setup at SS and hold at SS and FF, in ps (the flow's own reports, func mode)
   :header-rows: 1

   * - Stage
     - top-route-26
   * - placement, ideal clocks
     - +10.5 (TNS 0), hold +21.1 / -80.3
   * - after the tree and repair
     - -73.8 / -15,670.9, hold +18.8 / +0.9
   * - global route, after the refit, before repair
     - -155.9 / -54,393.1, hold +7.1 / -9.0
   * - global route, after the refit and repair
     - -51.1 / -275.7, hold +21.6 / +10.1
   * - routed and extracted (6_final)
     - -107.2 / -31,686.8, hold +13.3 / +6.6

Global placement stopped at overflow 0.18 at iteration 316. The global route
has no overflow. 49,576 standard cells (7,210.5 um2) at global route, 2.0%
SLVT. The detailed route went 33,164, 9,622, 8,243, 826, 259, 129, 101, 83,
73, 73, 73, 2, 2 and 0 violations.

Two causes are left:

- At global route the six ``noc<N>_wr_ack`` inputs miss by 50.2 to 51.1 ps
  into the slices. The top's edge-row port buffer (BUFx2, held
  do-not-touch so that it stays on VDD_ARR) drives 35.9 fF and takes 108 ps
  at 229 ps of slew, since the slice view gives ``noc_wr_ack`` a pin
  capacitance of 34.5 fF. Inside the slice, the pin's only load is a buffer
  from synthesis that global placement left 195.8 um away beside its loads;
  the slice's port buffering took it for a port buffer. The same holds for
  ``xbar_rsp_out_ready`` at 54.4 um. The slice flow now moves such a buffer
  to its pin (commit 84107a1, tried on a copy of slice-route-16's scan-swap
  database, both buffers moved); no layout has run with it.
- On routed and extracted wires the crossbar's request paths inside the
  spine read -107.2 ps (``u_sync_xbar.g_req_src[4].request_q[2]`` into
  ``g_req_dst[2].payload_q[149]``): the launching register's clock arrives
  at 791.4 ps and the capturing one's at 687.8 ps at SS, 70.8 ps of skew
  against the path after 32.8 ps of pessimism removal. At global route
  after the refit these paths met (+10.1 ps), so the spine clock's spread
  grows from the global-route wires to the routed ones, as it did in
  top-route-20 (-142.4 ps). ``arr_iso`` into ``u_regs.stage_rdata_q`` and
  the wake fan-out reads -50.6 ps under its 1,000 ps maximum delay.

The picture ``runs/pictures/ccu_route_26.png`` is drawn from the final DEF
(``scripts/layout_picture.py``, with the slice's early abstract).

Sign-off on the early views
---------------------------

The slice's final views and GDS, which ``signoff run signoff/ccu.toml``
reads, were not ready in this session, so no sign-off of this top has run.
signoff read its checks that need no GDS on the early views, on the final
database of commit 002f3e2 (the port nets renamed)::

  signoff run signoff/ccu.toml -D slice_views=/var/cache/leuser-ccu/views-early-16 \
    --only structure,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical \
    --out build/signoff/ccu-early-views -j 6

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - PASS, 7 of 7 (on the first final netlist it failed: 48 loops and 48
       fighting drivers, the scan output nets written as their ports)
   * - grid
     - PASS, 9 of 9
   * - parasitics, corners
     - PASS, 3 of 3 and 14 of 14
   * - slack
     - 49 of 51: setup -167.9 ps at SS in func (1,107 of 20,386 endpoints,
       TNS -33.75 ns), worst ``arr_iso`` through a clamp of u_iso2 and six
       wire buffers to ``scan_out_gate_22/A`` under the 1,000 ps maximum
       delay from ``arr_iso``; -107.2 ps at SS in func_arr_off on the
       crossbar path above; hold met in every mode (worst +6.6 ps at FF)
   * - electrical
     - 10 of 19: 27 pins over the 320 ps slew limit at SS (4 at TT and FF),
       worst the clamp inputs ``u_iso3.g_bit[55].u_and/A`` at 419 ps and
       ``u_iso5.g_bit[65].u_and/A`` at 412 ps
   * - power, ir
     - not run: both need the slice's final GDS
   * - antenna
     - not applicable (the kit has no antenna rules)

The slack figures are timed on the slice's early views, which the top's
sign-off does not take.
