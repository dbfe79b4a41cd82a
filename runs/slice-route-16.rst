slice-route-16: the slice with the starved-request repair and the registered NoC write word
===========================================================================================

The slice was built with make in ``build/ccu_slice`` at 8 threads from
synthesis, on a new machine whose build cache was empty (commit 21a864a:
the slice RTL of commit 8087bc3, in which every waiting request counts
towards the oldest turn (b03ec07) and the NoC write request word leaves a
register (8087bc3), and the flow of commit 473173f, which moves a leaf
buffer that stands over 15 um from its registers, and the routed ECO's
``swap_cells`` mode of commit b753958)::

  make THREADS=8 slice-early-views
  make THREADS=8 slice-route
  make THREADS=8 slice-views

An earlier run of the same commits (slice-route-15) on the machine of the
session before reached the router's fourth pass with the same figures to
global route; that machine's cache is gone. The top (top-route-26) ran
beside this run on its early views.

Stage times: synthesis 183 s, floorplan, taps and grid 153 s, global
placement 220 s, repair 507 s, detailed placement 210 s, tree 301 s, leaf
fixes and repair after the tree 1,093 s, early views 209 s, global route
2,084 s, detailed route about 2 h 15 min (8 passes).

.. list-table:: Setup at SS and hold at SS and FF, in ps
   :header-rows: 1

   * - Stage
     - slice-route-16
     - slice-route-14
   * - placement, ideal clocks
     - +0.2 (TNS 0), hold -62.1
     - +0.4, hold -62.1
   * - after the tree
     - -7.4, hold -10.1
     - -23.2 (TNS -212.8), hold +10.0
   * - global route, after repair and swap
     - 0.0 (34 swaps), hold -46.9 (TNS -1,581.3)
     - 0.0, hold -25.6 (TNS -1,024.9)
   * - routed and extracted, before the ECO
     - -31.0 (TNS -641.9), hold -49.5 (TNS -282.0)
     - -47.1, hold -14.3

Placement: 73,661 cells at 55.4%, 11.0% SLVT. Global route: 82,634 cells,
utilization 58.3% (12,403.2 um2 of standard cells), 11.3% SLVT, no
overflow. The leaf fix moved 72 register leaf buffers to their sinks.

The detailed route went 54,743, 13,354, 10,730, 772, 88, 20, 20 and 0
violations. The picture ``runs/pictures/ccu_slice_route_16.png`` is drawn
from a DEF of the detailed route (``5_2_route.odb``, before the ECO) with
``scripts/layout_picture.py``.

Before the ECO the worst setup endpoints are a bank's write data
(``u_bank3.u_macro/wd_in[53]``, -31.0 ps), port 1's response data and the
sync port's slots; the worst hold endpoints are ``u_fill.beat_lane[0]``
(-49.5 ps), scan inputs of the fill queues and ``u_fill.beat_id[0]``.
``noc_wr_req_word``, which failed by 34.9 ps in slice-route-14, now leaves
a register and is not among them.

Routed ECO (``swap_cells``)
---------------------------

The swaps changed 528 cells in place (450 for setup, 81 for hold), and
setup read 0.0 ps on the estimate after sizing one more cell. Hold repair by
delay cells, one master at a time, then took hold TNS from -250.1 ps to
-105.1 ps and more, but its first round with HB4 cells moved
``u_fill.beat_lane[0]`` from -49.5 ps to -90.2 ps, and no later round
touched that endpoint (its fan-in also feeds setup-critical logic). The
cause of the step has not been read. One net over its slew limit got a
buffer at its driver. The stage added 45 cells, resized or moved one, and
routed the 88 nets whose pins changed again.

The reroute of those nets stopped three times on DRT-1231, each time on the
scan-enable pin of a flop (``u_home.value_read_request[31]``,
``u_fill.g_queue[5].g_entry[1].data[45]``, ``u_front.g_entry[4].data[41]``),
and each time the stage unrouted the named nets (``net2999`` and
``scan_en_leaf_8_12``, then ``scan_en_leaf_13_11``, then ``net3037``) and
ran the router again,
which starts with a full pass over the block (about 15 minutes at 8
threads, 32 GB). The fourth and last allowed attempt left 2,619 violations
after its first pass and was in its second when the session's work had to
land, so the ECO, the route repair, the final database, GDS, views and the
slice's sign-off of this run did not happen. The large scan-enable leaf nets
that the retry unroutes are a likely reason for the thousands of violations
after its first pass; that has not been checked.

