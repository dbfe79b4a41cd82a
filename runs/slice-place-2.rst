slice-place-2: fill beat registered at the slice edge
=====================================================

The worst paths of slice-place-1 ran from the NoC fill port
(``noc_rd_rsp_id`` and ``noc_rd_rsp_beat``, 460 ps of input delay) through
the tracker id decode and the capture lane select into the data registers of
all eight trackers. The port arrives at about 478 ps at SS, and 85 ps of the
rest went in the wire from the pin to the tracker array.

The fill beat is now registered at the slice edge in ``slice_fill`` (valid
with a reset, id, beat number and the 256 data bits behind a clock gate), so
trackers and bank queues see each beat one cycle later. Fills are never
stalled, and every open tracker is already stale after an acquire, so the
added cycle changes no outcome that the interface states. The bench passed
all twelve runs on the change (``signoff run signoff/ccu.toml --only
lock,design,bench``).

The run was ``make slice-place THREADS=8`` on the same flow.

.. list-table::
   :header-rows: 1

   * - Item
     - slice-place-1
     - slice-place-2
   * - Cells at synthesis
     - 64,571
     - 65,124
   * - Standard cells placed
     - 68,953
     - 69,443
   * - Flops
     - 14,014
     - 14,275
   * - Utilization
     - 53.7%
     - 54.0%
   * - Setup WNS at SS
     - -41.7 ps
     - -5.3 ps
   * - Setup TNS at SS
     - -17,721 ps
     - -31.8 ps
   * - Hold at SS and FF (ideal clocks)
     - -7.0 ps
     - -9.8 ps
   * - Vt share (LVT, RVT, SLVT)
     - 25.9, 61.3, 12.8%
     - 25.7, 63.2, 11.1%

The ten failing endpoints are now the NoC read address outputs
(``noc_rd_req_line``), which leave through the tracker select with 460 ps of
output delay. Stage times at 8 threads: synthesis 195 s, floorplan, taps and
grid about 200 s, global placement 254 s, repair 858 s, detailed placement
348 s.
