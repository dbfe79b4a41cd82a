slice-route-8: port budgets for the top's buffer, hold cells that stay put
========================================================================

The slice was rebuilt with make from synthesis in a scratch build folder
(``SLICE_BUILD``, 4 threads to global route), on the RTL of slice-route-7,
with three changes to its flow:

- The cluster and NoC ports are timed with 70 ps more than the block's
  budgets on each side (430 and 530 ps, ``top_setup_allowance`` in
  ``flow/ccu_slice/func.sdc``, commit 25f00b6), because the top's VDD_ARR
  port buffer and its wire take 30 to 52 ps between the block's port and
  the slice pin (top-route-13: -60.7 ps into the slices, -60.8 ps out).
- The tree stage splits long leaves and delays early clock gates (commit
  e9ea9ab, first tried in slice-cts-8).
- Setup repair at global route and in the routed ECO leaves the hold cells
  alone (``protect_hold_cells``). In slice-cts-8 it had swapped HB4 cells
  for ``BUFx4_ASAP7_75t_SL`` at the cluster inputs and taken hold from
  -20.3 to -67.1 ps.

Repair after the tree
---------------------

The first pass of this run through the repair after the tree ended at setup
-67.0 ps (TNS -3,272.1 ps) and hold -58.5 ps, where slice-cts-8 had ended at
-11.8 and -0.1 ps with the old budgets. Two causes showed in the paths:

- Legalization spread the hold cells that repair had stacked at the NoC
  inputs. On ``noc_rd_rsp_data[132]`` into ``u_fill.beat_data[132]`` the
  path read +20.5 ps of setup and +30.1 ps of hold right after hold repair
  and -67.0 and +69.1 ps after ``detailed_placement``, each of its three
  HB4 cells then driving 2.3 to 3.7 fF of wire in place of 0.8 fF.
- ``u_fill.beat_id[2]`` kept -56.0 ps of hold at FF. Its input buffer
  (``input685``, at the north edge) also drives a buffer 117 um away into
  logic with little setup slack, and hold repair weighs a delay against the
  setup slack of the driver pin.

Trials on a copy of the built tree (``4_1_cts.odb``), 2 and 4 threads:

.. list-table:: Repair after the tree, same tree
   :header-rows: 1

   * - Trial
     - Setup WNS / TNS at SS
     - Hold
   * - as built (hold repair, then legalization)
     - -67.0 / -3,272.1 ps
     - -58.5 ps
   * - hold repair keeping 30 ps of setup
     - -16.4 ps on the same path
     - -74.9 ps
   * - two settle rounds after legalization (setup repair with the delay
       cells as the only buffers, then hold repair and legalization again)
     - -1.4 / -2.2 ps
     - -42.7 ps (``u_fill.beat_id[1]``)
   * - the same, with register loads of input buffers split first (371 nets)
     - -1.4 / -2.2 ps
     - -16.7 ps (TNS -187.8 ps, ``u_fill.read_id[0]``)

The last is the flow from commit 38f21e4 (``flow/common/post_cts.tcl``,
``split_register_loads`` and ``repair_setup_with_delay_cells`` in
``flow/common/hold_repair.tcl``). The stage leaves 3,910 HB4, 9 other delay
cells and 371 split buffers, at 56.3% utilization.

Global route
------------

The first global route stopped in design repair with ``RSZ-3006`` (no
buffer before the loads of a net whose loads were protected hold cells).
The hold cells are now protected around setup repair only (commit
b3da76d, ``flow/common/global_route.tcl``), and the stage ran again
in 1,073 s at 4 threads.

.. list-table:: Global route
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS
     - Hold WNS / TNS
   * - routed, before repair
     - -65.7 / -5,197.2 ps (NoC write outputs, ``noc_wr_req_mask[6]``)
     - -34.5 / -723.1 ps
   * - after slew repair (1,179 buffers on 535 nets) and setup repair (1,091
       cells resized, 793 of them to a faster threshold)
     - -11.3 / -130.2 ps (``u_fill.beat_data[176]``, behind its hold cells)
     - -41.6 / -2,538.5 ps (``u_fill.beat_lane[0]``)

No overflow; 56.7% utilization. Setup repair now stops short on the NoC
read data inputs, whose delay cells it may not touch; the routed ECO gets a
second setup pass that may shrink them (``flow/common/route_eco.tcl``).
Hold is left to the ECO as before (-50.3 ps, TNS -2,704.3 ps in
slice-route-7).

Detailed route
--------------

Detailed route at 10 threads was clean after 21 passes in 5,836 s, at a
peak of 31.6 GB. Violations after each pass: 45,867, 13,905, 11,394, 1,074,
319, 237, 182, 153, 46, 33, 17, 7, 5, 4, 4, 4, 1, 1, 1, 1 and 0
(slice-route-7: 55,110 after the first pass, 7,276 s).

Routed ECO
----------

On the routed and extracted wires the slice read setup -19.5 ps (TNS
-213.1 ps) and hold -38.2 ps (TNS -1,923.0 ps), against -34.6 and -39.0 ps
in slice-route-7. From the ECO stage's log:

- setup repair with the hold cells protected: 66 cells resized, 7 pin
  swaps, -7.95 ps left on ``u_front.g_entry[4].data[3]``;
- the second pass with the delay cells free and the plain buffers barred:
  34 cells swapped to a faster threshold, setup met with 10.1 ps;
- hold repair: 718 endpoints, -39.4 ps (TNS -287.8 ps) left on
  ``u_fill.beat_lane[0]``, whose driver also feeds logic with little
  setup slack, the class that the split before hold repair after the tree
  treats only for input buffers.

``u_fill.beat_lane[0]`` takes ``noc_rd_rsp_id[2]`` through the buffer
``_082332_`` (ten loads) into two branches: eight levels of logic that
leave -6.3 ps of setup at SS on the tree's estimate, and an OR3 and AO32
into the same register that are about 100 ps long at FF. Hold repair
weighs its delay against the setup slack of ``_082332_``'s output, which
the long branch sets, so the short branch gets none, though the setup slack
through it is large. A delay at the OR3's input alone would close it: that
is a buffer for that one load pin, the step that ``split_register_loads``
takes for input buffers. A trial proc that walks each hold path and splits
such load pins first stopped inside the timer (an ``stl_vector`` index
assertion, then signal 11), because a later path search freed the path
ends it was walking. Taking every path's pins first, it ran on the routed
database (222 hold paths, one setup path search per pin, about 25 minutes
at 3 threads) and split 30 load pins whose own setup slack was at least
60 ps where their driver's was below it. Hold repair after it left
-63.5 ps (TNS -252.0 ps) on ``u_fill.beat_lane[0]``, so the split did not
reach that path, which was not examined further; the proc is not in the
flow. That session read hold -59.8 ps on the routed database before any
change, where the ECO's own report read -38.2 ps; the difference was not
explained, and it ran no setup repair before its hold repair.

The ECO's full reroute started at about the same speed as the first route
(45,599 and 14,207 violations after its first two passes) and was still
running when the session ended, which ends it too; the ECO stage has to run
again from the routed database (``5_2_route.odb``), and no ``signoff`` group
has read this run.
