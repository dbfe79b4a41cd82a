slice-place-1: first placement of the slice
===========================================

The slice RTL (commit 40e443e, ``WTB_DEPTH`` 4) was taken through synthesis,
floorplan, taps, power grid, scan swap, global placement with stitching,
timing repair and detailed placement by ``make slice-place THREADS=8``.

First synthesis and the buffer depth
------------------------------------

The first complete RTL synthesized to 79,581 cells and 16,627 flops, three
times the estimate of about 25,000 and above the 75,000 that the size check
allows. The fill queues (4,408 flops) and the home table (4,907) led. The
fill queues were cut from eight to four words a bank, with a word reserved in
every bank before a miss may allocate, so beats are still always accepted.
``WTB_DEPTH`` was set to 4, the end of the allowed range nearest 25,000 cells.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
   * - First RTL, ``WTB_DEPTH`` 8
     - 79,581
     - 16,627
   * - Four-word fill queues, ``WTB_DEPTH`` 4
     - 64,571
     - 14,014

The cell count is still 2.6 times the estimate. The core is derived from the
netlist area at 53%, so it came to 198.72 um square instead of the planned
172 um, and the top grows with it.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 198.72 x 198.72 um, 53.7% utilization
   * - Standard cells
     - 68,953 (14,014 flops, 121 clock gates, 16,398 buffers)
   * - Vt share
     - LVT 25.9%, RVT 61.3%, SLVT 12.8%
   * - Setup WNS, TNS at SS
     - -41.7 ps, -17,721 ps
   * - Hold at SS and FF, ideal clocks
     - -7.0 ps
   * - Scan chains
     - eight, of 1,751 or 1,752 flops

The worst paths start at ``noc_rd_rsp_id`` and end at the word captured by a
fill tracker (``u_fill.g_tracker[*].data``). They spend the 460 ps NoC input
budget and then about 15 stages of id and beat decode and capture multiplexer.
Of the worst 400 endpoints before the last repair, 304 were in ``u_fill``.
Before repair, ``u_mbist.bist_busy`` gating ``xbar_req_in_ready``
combinationally against the 508 ps inner-port budget read -278 ps.

::

   Setup WNS at SS
   wns max -41.7
   u_fill.g_tracker[6].data[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  961.4 1003.1  -41.7 (VIOLATED)

WNS is within 5% of the period (about -50 ps). The fill capture path is the
next RTL fix: register ``noc_rd_rsp_*`` at the slice edge, or decode the
capture enables a cycle early.

Not run or left open
--------------------

Timing-driven global placement was switched off, because at 80,000 cells it ran
over 35 minutes. The ``scan_shift`` constraint check accepts 14,575 endpoints
behind clock gates whose test enable is ``scan_en``, because OpenSTA passes no
clock through an ICG with SE held at 1. Clock tree, routing, IR and
``signoff`` beyond ``--early`` were not run.
