slice-eco-3: the routed repair with a full reroute and the top's hold allowance
==============================================================================

The ECO stage (``flow/common/route_eco.tcl``) ran with its repair on and
``eco_reroute_all`` set (commit 65e2d9f), at 7 threads, in a build folder of
its own, on the routed slice of slice-route-4 and its extracted wires. The
slice SDC of commit a54c5b0 was read: cluster and NoC inputs with a min
delay of -60 ps, the allowance for the top's clock tree (design review L5),
and, in that commit, their outputs at +60 ps, which the limits refuse and
commit 7d855a5 set back to 0.

Repair
------

On the routed wires the slice read -75.2 ps of setup and, with the
allowance, -62.5 ps of hold on 2,075 endpoints (the cluster request tags
first). The repair buffered 110 nets over the limits, resized 27 buffers,
resized 37 cells for setup, and the hold repair added delay cells on the
inputs: the resizer reported 395 hold buffers, but the stage counted 4,694
new cells (area +1.5%), chains of HB1 and HB2 cells on each input. On the
estimate setup closed (0.0 ps) and hold stopped at -29.0 ps
(``RSZ-0064``, xbar_rsp_in_tag and core into ``u_sync_port``).

Routing
-------

The incremental global route of the 7,988 changed nets left 41,956
overflows, up to 28 horizontal and 33 vertical tracks in one cell, beside
the ports where the chains were legalized. Every signal net (75,588) was then
unrouted and routed again from its guides:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - 0
     - 148,830
     - 30 min
   * - 1
     - 93,768
     - 41 min
   * - 2
     - 92,814
     - 38 min

The full route of slice-route-4 had come down from 52,651 to 13,842 and 784
over the same passes. The run was stopped after the third pass (peak 35 GB),
so no database was saved and the slice stays that of slice-route-4.

What follows
------------

The routed database cannot take 4,700 cells stacked beside its ports. The
allowance belongs in the full flow, where hold repair after the tree places
its cells with the rest, and the hold cells now include HB3 and HB4, which
give more delay a cell (commit after this run). A full slice run on the
current SDC was started as slice-route-5.
