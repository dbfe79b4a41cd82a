slice-route-3: the slice routed, filled and streamed
====================================================

``make slice-final THREADS=8`` restarted detailed routing from the global
route of slice-route-2 (32.4 um tag channel, layer adjustment 0.10), commit
dca75d9 and later, whose slice RTL and flow up to global route are those of
fd0d32c. Detailed routing now saves its database with any violations left
instead of failing, so that fill, GDS and sign-off can report them.

Router progress
---------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 51,516
     - 44 min
   * - 1
     - 13,798
     - 64 min
   * - 2
     - 10,470
     - 54 min
   * - 3
     - 738
     - 30 min
   * - 4 to 6
     - 194, 116, 69
     - 16 min
   * - 7 to 10
     - 67, 54, 13, 13
     - 50 min
   * - 11 to 18
     - 2 at each
     - 42 min
   * - 19
     - 0
     - about 25 min

Memory peaked at 31.8 GB. After iteration 2 most violations were M3 metal
spacing (2,959) and M2 end-of-line keep-out (2,130), in the crowded rows
between the bank columns. From iteration 11 to 18 two stayed, one
metal spacing on M4 and one cut spacing on V4, both on the clock net
``clknet_0_u_fill.g_tracker[4].info_clk`` at (92.2, 144.55) um
(``reports/5_2_route_drc.rpt-15.rpt``), and iteration 19 cleared them. The
stage took 18,895 s in all and found no antenna violation, so no diode
round ran.

Final stage
-----------

The first final stage stopped at ``[ERROR DPL-0050] No fillers found for
SLVTN``, because the filler list held only LVT fillers. With the fillers of
each threshold voltage (commit 23a2145) it placed 486,104 fillers,
extracted the routed wires and wrote the database, DEF, netlist and SPEF in
412 s. KLayout then streamed ``6_final.gds`` (the fakeram cells stay empty,
since the kit has no layout for them).

Timing on the extracted wires (``reports/6_final_timing.txt``) is worse than
the global route estimated:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (slice-route-2)
     - Routed and extracted
   * - Setup WNS, TNS at SS
     - -25.6 ps, -224 ps
     - -78.7 ps, -13,599 ps
   * - Hold worst, TNS at SS and FF
     - -29.4 ps, -2,399 ps
     - -24.5 ps, -1,737 ps
   * - Standard cells without fillers
     - 86,815
     - 86,815
   * - SLVT share of those
     - 9.5%
     - 8.1% counted with fillers, 53% of them LVT fill (recount needed)

The worst setup endpoints are the write-through buffer's data bit 6
(``u_wtb.g_entry[0].data[6]``, -78.7 ps), the write data of tag copy 0
(``u_tag0.u_macro/wd_in[217]``, -72.3 ps) and the NoC read address outputs
(``noc_rd_req_line[0]``, -72.0 ps). The worst hold endpoints are scan inputs
(``u_fill.g_tracker[7].line[0]/SI``, -24.5 ps at FF), which the hold ECO on
the routed database is meant to repair. The cell report of the final stage
counts fillers as standard cells, so its utilization (92.8%) and Vt shares
are not the targets' figures.

What was not run
----------------

The hand-off views were started after the GDS and had not been checked at
the end of this record. The slice's ``signoff`` run, the hold ECO and a setup
repair on the routed database have not run.

Next
----

* Repair setup and hold on the routed database as a scripted stage, and
  report the cells without fillers.
* The first three router iterations take 2 h 40 min. Try a global-route
  adjustment of 0.25 on M2 and M3 with the widened tag channel, judged at
  global route by its overflow.
