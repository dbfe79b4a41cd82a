upf-check-1: the power intent on the netlist of top-route-8
==========================================================

``make upf-check`` read ``flow/ccu/ccu.upf`` and the final netlist of
top-route-8 and failed in 22 s. All 2,058 clamps are two-input ANDs on VDD
with the inverted ``arr_iso`` on one input, but 1,382 of them take the slice
output through top buffers on VDD from repair and hold fixing (1,761 cells:
1,426 ``place*``, 166 ``wire*`` and 169 ``hold*``, up to six in a row).
These buffers have a floating input while the array is parked. The flow
holds the cluster and NoC nets against buffering, but not the nets from the
slice pins to the clamps. The 2,250 unclamped slice outputs drive only their
ports. No ``arr_edge_*`` cell exists yet, so the cluster and NoC rule
checked 0 cells on 6,378 port bits, each wired straight to one slice pin.
``make upf-check-fail-test`` passed on copies of the same netlist. A deleted
clamp and a cluster buffer named ``place_cluster0_req0_ready`` were
reported, and the same buffer named ``arr_edge_cluster0_req0_ready`` passed.

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked
     - Misses
   * - Domain elements
     - 6
     - 0
   * - Isolation cells
     - 2,058
     - 1,382
   * - Array outputs
     - 4,308
     - 1,382
   * - Cluster and NoC cells
     - 0
     - 0

::

  u_iso0/g_bit[341]/u_and: u_slice0/xbar_req_out_dest[2] reaches the clamp through BUFx2_ASAP7_75t_L place38506
  u_iso2/g_bit[0]/u_and: u_slice2/scan_out[0] reaches the clamp through BUFx3_ASAP7_75t_L place38287 and BUFx3_ASAP7_75t_L place38286 and BUFx2_ASAP7_75t_L place38285
  FAIL upf-check: 2764 misses (isolation cells 1382, array outputs 1382)

The check reads the netlist only. The supplies, the power states and the
rows in which the ``arr_edge_*`` cells are placed are not checked.
