top-route-8: the register port fix and clock trunks on M6 and M7
================================================================

The top was rebuilt from synthesis with ``make top-route`` at 5 threads
into a build folder of its own, from commit d7d3c5b, on the routed slice
views of slice-route-4. Against top-route-7 it has:

- the register port's reply capture of finding L6 (commit 3cbf55f), which
  the crossings check of top-signoff-1 called for;
- clock nets without a register sink routed on M6 and M7, where
  top-route-5 had them mostly on M4 and M5 (trunk nets on the final
  database: 5.0 mm on M4, 2.4 mm on M5, 1.3 mm on M6), and the tree's wires
  estimated on M4 in place of M3, at 0.56 of the resistance, as M6 has
  0.58 of M4's.

Synthesis gave 29,429 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, TNS at SS
     - Hold at SS
     - Hold at FF
   * - 4_2 repair (3,718 hold cells; top-route-7 5,408)
     - 2,006 s
     - -44.6, -1,359 ps
     - -63.5 ps
     - -50.4 ps
   * - 5_1 global route, on its wires
     -
     - -123.4, -49,615 ps
     - -95.9 ps
     - -77.3 ps
   * - 5_1 after repair (1,454 cells)
     - 2,348 s in all
     - -75.0, -13,807 ps
     - -95.9 ps
     - -77.3 ps

Global route had no overflow, and 45,552 cells stood after it, 2.9% SLVT.
The worst setup paths at global route are the slices' NoC write data out
to the top's ports (-75.0 ps), and the new capture registers of the
register port behind ``arr_iso``'s 1 ns maximum delay (-30.1 ps). The
worst hold paths are the cluster and NoC inputs straight into the slices
at FF (-77.3 ps), where the slice's Liberty asks for 174.7 ps of hold after
its clock pin.

Clock arrivals at global route
------------------------------

Read on each global route database with its wires, as in top-route-7:

.. list-table::
   :header-rows: 1

   * - Corner
     - Run
     - Spine mean
     - Spine range
     - Slice clock pins
     - Slice registers against the spine's mean
   * - SS
     - top-route-7
     - 1,027.2 ps
     - 951.4 to 1,091.6 ps
     - 687.2 to 703.0 ps
     - -10 to +6 ps
   * - SS
     - top-route-8
     - 987.7 ps
     - 863.2 to 1,088.8 ps
     - 703.0 to 712.0 ps
     - +46 to +55 ps
   * - FF
     - top-route-7
     - 666.9 ps
     - 635.4 to 757.3 ps
     - 455.7 to 468.8 ps
     - -5 to +8 ps
   * - FF
     - top-route-8
     - 625.1 ps
     - 564.3 to 738.6 ps
     - 453.4 to 461.4 ps
     - +35 to +43 ps

The trunks on M6 and M7 brought the spine's mean 40 ps earlier at both
corners, but the slice pins did not follow. Their delay chains were
fitted on the M4 estimate, which placed the slices 30 to 35 ps (SS) and
15 to 20 ps (FF) after the spine, the targets of top-route-6, and the
global route's wires moved them a further 15 to 25 ps later. A slice whose
registers sit 40 ps late loses that much hold on every cluster and NoC
input, which is why hold at global route is worse than after the tree.
The targets must come from this run's extracted wires before the next
tree is fitted.

Clock gate cloning, a trial
---------------------------

On this run's tree estimate the 52 clock gates took their clock between
823.6 and 1,043.5 ps at SS, and the gated registers between 989.2 and
1,160.7 ps. The tree builder takes each gate for a macro whose subtree
(100 to 171 ps for 64 to 177 registers) it must match, and pads the rest.
A trial tree (from this run's placement, in a separate folder, not
committed) cloned each gate for every group of at most 16 registers, split
by location, 544 gates in all. The gated registers then spread over 976.5
to 1,103.8 ps and the spine's mean came 49 ps earlier, but the repair after
the tree needed 5,530 hold cells, against 3,718, and ended at -86.7 ps of
setup and -105.3 ps (SS) and -82.7 ps (FF) of hold, all worse. The cloning
was dropped.

Detailed route and final database
---------------------------------

Detailed route ran at 5 threads in 6,693 s (1 hour 52 minutes) and left 4
violations, all M2 shorts between signal nets at the west end of the spine
(x 27.7 to 28.1 um, y 240.8 to 246.8 um), where the register port, power
control and fronthaul input pins enter. They need a routed ECO.

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 3
     - 6
     - 10
     - 14
     - 18
     - 21
     - 29
   * - Violations
     - 32,957
     - 10,519
     - 1,582
     - 449
     - 208
     - 47
     - 17
     - 6
     - 4

Fill took 294 s and the final stage 232 s, and the GDS was merged with the
slice's. The final stage's own timing on the extracted wires (OpenSTA,
SPEF of ``extract_parasitics``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, TNS at SS
     - Hold at SS
     - Hold at FF
   * - func
     - -122.7, -57,535 ps
     - -114.7 ps
     - -86.9 ps
   * - func_arr_off
     - -122.7, -58,165 ps
     - -115.8 ps
     - -90.9 ps
   * - scan_shift
     - +441.6 ps
     - -97.3 ps
     - -53.1 ps

The worst setup path runs from ``g_req_src[1].head_valid`` to
``g_req_dst[5].payload_q`` in 909.8 ps of logic, well inside the period,
but its launch clock arrives at 1,105.8 ps and its capture clock at
877.5 ps: 228 ps of skew inside the spine.

.. code-block:: text

                     1105.8 1105.8   clock network delay (propagated)
     ...
                            2015.6   data arrival time
                      877.5 1894.7   clock network delay (propagated)
                            -122.7   slack (VIOLATED)

The extracted slice registers sit 23 to 62 ps (SS) and 13 to 44 ps (FF)
after the spine's mean (``6_final_slice_clock.txt``), which costs the hold
of every cluster and NoC input (-86.9 ps at FF into ``u_slice1``). At global
route the spine's registers spread from 863.2 to 1,088.8 ps at SS,
against 951.4 to 1,091.6 ps in top-route-7. The tree was balanced on one
estimate for every clock net, while the router now puts the non-leaf nets
on M6 and M7 and leaves the leaf nets on M2 to M4, so branches with long
non-leaf wires came out faster than the estimate and others did not. The
next tree needs an estimate that tells the two kinds of net apart, or
both kinds on the same layers.

The final netlist could not be read by ``signoff``'s Yosys, because the
``test_mode`` tree of commit 3fee5e8 names its leaf buffers after their
nets (``test_mode_leaf_0_3``). Commit 2149e3f renames such cells at
placement and again at the final stage.

.. image:: pictures/ccu_route_8.png
   :width: 480
   :alt: Routed top of top-route-8: six slices under their M7 and M8 straps, the routed spine between them

The picture was drawn from the final DEF with ``scripts/layout_picture.py``.
