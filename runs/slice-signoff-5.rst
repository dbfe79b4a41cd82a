slice-signoff-5: ``signoff`` on slice-route-7 after its routed ECO
==================================================================

``signoff run signoff/ccu_slice.toml -j 4 --out build/signoff/slice-5``
(signoff 1.6d) on slice-route-7's final database: the routed ECO of commit
f8ddd97's flow (509 delay cells, full reroute, 14 routing violations left
after 20 passes), its fill, extraction, GDS and views. The slice's own files
did not change during the run; the top's crossbar RTL changed at commit
a31fd94 while it ran, and the groups that simulate through the top (bench,
gatesim) read that RTL. 2,996 s at 4 jobs.

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - What it read
   * - lock, size, structure, design, crossings, placement, grid, coverage,
       equiv, rtl, power, parasitics, electrical, corners, bench, macros,
       exceptions, constrained, sdc, gatesim, drc, mutants, goals
     - PASS
     - power 56.4 mW (the fakeram Liberty's power alone, no ``macro_mw``
       entry); the netlist groups that failed in slice-signoff-4 on the
       skipped renaming pass; DRC 3 of 3
   * - slack
     - OPEN
     - setup -9.7 ps at SS on 13 of 30,091 endpoints (TNS -56.3 ps),
       ``noc_rd_rsp_data[175]`` into ``u_fill.beat_data[175]``: three HB4
       hold cells (375 ps at SS) on the input, and the capture register's
       clock gate branch (``u_fill.u_beat_gate``) at 319 ps against the
       registers' mean of 408 ps, so the input's 460 ps budget, counted from
       the mean, arrives 89 ps late for it. Hold -4.4 ps at FF on one
       endpoint, ``cluster_sync_req_cmp[26]`` into ``u_sync_port.slot1[32]``.
       TT and FF setup +128.8 and +169.9 ps, SS hold +27.0 ps.
   * - clocks
     - OPEN
     - port registers: 52 of 4,173 over, worst ``u_fill.beat_data[195]`` at
       327.4 ps against the mean of 381.0 ps (53.5 ps, limit 50.9 ps); clock
       slew at TT 97.3 ps on 92 of 14,315 clock pins against 60 ps, worst
       ``u_sync_port.rsp_tag_q[1]``. That register's leaf net,
       ``clknet_3_4__leaf_u_sync_port.rsp_clk``, drives 8 sinks spread over
       y 86.9 to 181.4 um from one BUFx12 (read from the final database): a
       gated branch with few, far-apart registers gets one leaf, however
       long its wire.
   * - routing, lvs
     - FAIL
     - the router's 14 markers of the ECO: 11 M3 spacing violations to the
       rails and one M3 short between ``u_tag0.macro_rdata[13]`` and
       ``[17]`` at (85.19, 147.57) um, at the tag macros' pins, where the
       ECO's delay cells crowd them; LVS reads the same short
   * - ir
     - FAIL, on the pending row only
     - static drop 0.22% on VDD and 0.19% on VSS against 0.3%: the pending
       row ``ccu_slice:ir`` covers nothing that fails and goes
   * - record
     - FAIL
     - ``runs/signoff.csv`` still holds slice-signoff-3's figures (setup
       -75.2 ps, hold -33.3 ps, 85.9 mW); it is rewritten by the sign-off
       run on the repaired routing
   * - antenna, frozen, rebuilt, levels, faults
     - N/A
     -

.. code-block:: text

   SIGNOFF FAIL ccu_slice (not signed off): 23 passed; failed: routing, ir,
   lvs, record; open: slack, clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults

What follows
------------

- The routing violations get a scripted repair on the ECO's database
  (``flow/common/route_repair.tcl``, stage ``5_4_route_repair``): the nets
  of each marker and of the cells within 3 um of it lose their wires and
  are routed again. Its first run was killed for memory at 28 GB in its
  first pass while this sign-off run and the top's flow ran beside it
  (slice-route-7's full route peaked at 33.7 GB); it was started again
  alone beside the top's tree and global route.
- Setup and port skew share one cause, gated branches that the tree builds
  early; the gate balance of the flow only moves late gates up the tree.
- The clock slew needs leaves split by distance as well as by count.
