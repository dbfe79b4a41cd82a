top-route-9: port buffers on VDD_ARR edge rows and a designed spine clock
=========================================================================

The top was rebuilt from synthesis at 4 and 5 threads in a build folder of
its own, on the routed slice views of slice-route-4, from the working tree
that became commits a5f7bb0 and 406cc25. Against top-route-8 it has:

- the register port's request valid gated by the synchronized isolation
  (findings L7 and D2, commit 30c6150);
- a 6.48 um band of rows between each slice row's outer edge and the die
  edge (die 639.36 x 505.44 um), each band a VDD_ARR domain, with a BUFx2
  on each of the 6,378 cluster and NoC ports (finding D1) and both nets of
  each buffer held;
- the nets from the slice outputs to their 2,058 clamps held, so that no
  VDD buffer stands before a clamp (upf-check-1);
- a repeater every 80 um on the ``test_mode`` leaves' feed;
- the spine's clock built as described below.

Synthesis gave 28,025 cells. After placement 6,378 port buffers stood in
the bands, every one on VDD_ARR (``scripts/check_edge_cells.tcl`` on
``3_place.odb``: 6,378 ports, 6,378 cells, no miss).

Power grid in the bands
-----------------------

pdngen takes one box a region, drops a rail's vias on a region's edge
(PDN-0195), and joins no layer of another grid (PDN-0113). The bands became
two regions that run from a row into the die margin up to the slice edge,
each with rails, M7 straps set between the spine's, M8 straps at the mesh's
positions, and vias to the mesh's M9 straps copied from the mesh itself
(114 for VDD_ARR and 228 for VSS). The spine's M8 pattern now runs over
21.6 um, so that the straps crossing both bands are VDD_ARR and VSS.
``check_power_grid`` passes on VDD, VDD_ARR and VSS. check_placement cannot
index rows with gaps (a vector range error at row 1,826 of 323), so the
stage check now walks each cell to its row.

Designed spine clock
--------------------

The spine's 6,567 flops and 52 clock gates are cut into eight bins of
78.8 um behind a binary tree of BUFx16f stages on the spine's middle row,
whose root is fed from the middle north slice's tap through the offset
chain. The builder builds only below the bins' taps. Three trees were
built on the same placement.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gated against free registers
     - Spine mean at SS
     - Setup WNS, TNS at SS
     - Hold at SS, FF
   * - one tap a bin, late clock gates moved one level up (three rounds)
     - latest group +198.1, then +164.3 ps
     - 783.9 ps
     - -203.1, -84,565 ps
     - -115.0, -99.4 ps
   * - a gated and a free tap a bin, free chains fitted
     - within 10 ps in every bin; bins over 71 ps
     - 840.0 ps
     - -150.6, -83,694 ps
     - -86.5, -63.6 ps
   * - as above, every bin brought to the latest
     - within 10 ps; bins within 27 ps
     - 891.9 ps
     - -134.6, -68,724 ps
     - -162.0, -109.3 ps

Nearly every spine register is gated (6,142 of 6,484 at the first tree), and
a gated register sits a clock gate and its own tree below the gate's clock
pin, about 150 to 200 ps at SS. The free registers therefore get chains of
five to seven BUFx12 stages, and the spine's registers sit at 892 ps at
SS, against the 630 ps planned, with the slices fitted 30 to 35 ps after
them (the target that allows for extraction). The insertion is the next
thing to cut: the gated trees' depth and the tree below the tap, then the
trunk.

Repair after the tree
---------------------

With the third tree, repair after the tree added 2,510 hold cells (3,718 in
top-route-8) and left setup at -127.3 ps (TNS -17,191 ps) and hold at
-51.5 ps at SS and -41.3 ps at FF. The worst paths of the ``arr_iso``
group run from the pin through a clamp enable tree and a clamp into the
crossbar's clock gate enables (-39.3 ps against the 1 ns maximum delay).

Global route
------------

Global route on the 6.48 um bands and the spine had no overflow. On its own
wires, before repair, the stage read:

.. code-block:: text

   Corner   Check      WNS ps       TNS ps
   ss       setup      -284.5    -178939.3
   ss       hold        -46.9      -7001.3
   ff       setup        70.0          0.0
   ff       hold       -108.5     -79290.1

Slew repair added 2,088 buffers on 1,312 nets. Setup repair started at
-288.8 ps with ``u_slice3/xbar_rsp_out_ready`` worst and ended at -273.0 ps
(TNS -26,373 ps) with 1,362 endpoints still failing (RSZ-0062). The same
endpoint read -127.3 ps on the placement's estimate, so the slices' clock
pins and the spine's registers moved apart once the clock nets had global
route wires. The offset chains were fitted on the estimate alone, and the
next tree must fit them again on the global route's wires, as top-route-8
already suggested. Hold repair at global route started at -108.5 ps on the
crossbar's request heads (``u_sync_xbar.g_req_src[5].head``) and ended
after 18 insertions with RSZ-0064. The stage took 8,546 s in all, against
2,348 s in top-route-8, most of it in that hold repair, and saved
``5_1_grt.odb`` with no overflow:

.. code-block:: text

   Corner   Check      WNS ps       TNS ps
   ss       setup      -281.0     -54808.4
   ss       hold         19.5          0.0
   ff       setup        58.8          0.0
   ff       hold        -66.7      -7305.6

Buffers number 39,613 (4,423 um2) and SLVT cells 4.7%. With setup 281 ps
short at global route the detailed route was not started.

The clock on the global route's wires (``5_1_grt.odb``, OpenSTA with
``estimate_parasitics -global_routing`` and the stage's own offset report)
shows the cause. The spine's registers moved from 891.9 ps to 1,082.9 ps at
SS, while the slices' branches, with their compact delay chains, moved
less, so the slices' registers now sit 66 to 122 ps early at SS and 66 to
116 ps early at FF, the east column most:

.. code-block:: text

   Slice    Corner   Pin ps  Insertion  Slice regs  Spine regs    Error
   u_slice0 ss        663.1      330.3       993.4      1082.9    -89.5
   u_slice1 ss        686.7      330.3      1017.1      1082.9    -65.8
   u_slice2 ss        633.5      330.3       963.8      1082.9   -119.0
   u_slice3 ss        661.3      330.3       991.6      1082.9    -91.2
   u_slice4 ss        681.7      330.3      1012.0      1082.9    -70.9
   u_slice5 ss        630.6      330.3       960.9      1082.9   -122.0

The worst path launches at 1,253.2 ps from the crossbar's response payload
area (``g_iso_sync[3]``) and reaches ``u_slice3/xbar_rsp_out_ready``,
captured at 621.3 ps plus the slice's insertion. The spine's binary tree
runs on long M6 and M7 wires that the M4 estimate of the tree stage does
not predict, and the slices' column branches differ from each other too.
The offset and column chains must be fitted on global-route wires (a refit
step after global route, or a clock wire estimate taken from this run's
routed clock nets) before the next detailed route.

Not run: detailed route, fill, GDS, the edge-cell check on a routed
database, and every ``signoff`` group. The slice's detailed route held the
machine's memory for detailed routing during the whole top run.

Picture
-------

``pictures/ccu_tree_9.png`` is drawn from the database after the tree and
its repair (``4_cts.odb``, DEF through ``scripts/layout_picture.py``): the
spine's cells between the slice rows, with the fronthaul stages at both
ends, and the port buffers in the two edge bands. No wire is routed yet, so
the clock trunk shows only as its buffers along the spine's middle row.
