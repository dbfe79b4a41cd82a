top-route-2: the top with registered crossbar homes, on early slice views
========================================================================

The top was rebuilt from synthesis with ``make top-route TOP_THREADS=4``
into its own build folder, on slice views written from the slice's built
tree (``make slice-early-views``, the 4_cts database of slice-route-4, with
wires estimated from placement). The LEF of those views has the routed
slice's pins and outline. Their timing is an estimate: the mean register
clock arrival they record is 341.1 ps at SS and 210.1 ps at FF.

Crossbar
--------

In top-route-1 the worst paths ran from a home slice's
``xbar_req_in_ready`` through the arbiter's grant into the clock gate
enables of the source heads (-324.4 ps after repair). The first change
enabled the gates from registers and let the grant select hold or load at
the heads' data inputs. After the tree, the same paths then ended at the
head registers' data pins and still missed by 284.6 ps, since the home's
ready crossed the spine to the sources in one cycle, through a 180-bit
select tree:

::

   627.3  627.3   clock network delay (propagated)
   844.0 1471.3 v u_slice5/xbar_req_in_ready (ccu_slice)
    60.1 1569.6 v u_iso5.g_bit[164].u_and/Y (AND2x4_ASAP7_75t_SL)
    57.4 1822.4 v _27261_/Y (OR4x2_ASAP7_75t_SL)
    39.5 2143.1 v _28092_/Y (AO21x1_ASAP7_75t_SL)
         2143.4 v u_sync_xbar.g_req_src[2].head[22]$_DFFE_PP_/D
  -284.6   slack (VIOLATED)

Each home now has an output register and a skid register. Its arbiter
grants while the skid register is free, from registers alone, and the ready
only moves the home's two registers (design review finding L4). The bench
passes (16 of 16), as do coverage and the mutants, and the uniform-homes
rate is 0.621 a source. The top grew from 20,935 cells at synthesis
(top-route-1) to 29,926, against the locked ceiling of 30,000, which
``signoff``'s size check passes.

Placement
---------

Global placement diverged on the new netlist (``GPL-0998``): after the
timing-driven net weights were updated near an overflow of 0.2, the wire
length rose by 16.5% in one step. The weights are now last updated at an
overflow of 0.29, and the placement converged at iteration 325. Densities
of 0.20, with and without timing-driven placement, diverged too.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, TNS at SS
     - Hold at SS
     - Setup WNS at FF
     - Hold at FF
   * - 3_3 repair
     - 296 s
     - -56.7, -226.8 ps
     - +11.0 ps
     - +10.4 ps
     - not repaired
   * - 3_4 detailed placement
     - 240 s
     - -16.7, -44.3 ps
     - +23.5 ps
     - +21.5 ps
     - not repaired
   * - 4_1 clock tree
     - 342 s
     - -367.1, -65,283 ps
     - -158.6 ps
     - +0.6 ps
     - -123.3 ps
   * - 4_2 repair (3,554 hold buffers)
     - 1,231 s
     - -193.7, -12,854 ps
     - -65.4 ps
     - +17.2 ps
     - -67.1 ps

Every slice's registers came within 10 ps of the spine's mean arrival at
SS and FF (``reports/4_1_cts_slice_clock.txt``, errors -9.5 to +7.8 ps).

Scan outputs in the functional modes
------------------------------------

After the tree the worst setup paths were the slice chains' ``scan_out``
through the clamps to the top's ``scan_out`` ports (-367.1 ps), timed at
983.04 MHz because the functional SDCs gave the scan ports a budget of 40%
of the period. The chains shift at 100 MHz, which ``scan_shift.sdc`` times,
and in the functional modes scan_en is 0, so ``scan_in`` reaches only
deselected SI pins and nothing reads ``scan_out``. ``func.sdc`` and
``func_arr_off.sdc`` now set a setup-only false path from the clk chains'
``scan_in`` and to their ``scan_out``, with that reason, and keep hold.
The repair of this run still saw the old constraint. The next worst
setup paths are the ``arr_iso`` bound of 1 ns into ``u_regs.result_rdata``
(-24.7 ps).

Hold
----

Hold repair after the tree added 7,155 cells and left -65.4 ps at SS and
-67.1 ps at FF. The worst misses are the fronthaul inputs into the first
pipeline stage: the inputs are held from the mean register arrival
(827.1 ps at SS in the report), and the stage's flops at the west end are
clocked at 1,011.4 ps, 184 ps later. The spine's tree spreads the
registers' arrival that far, and the hold buffers that cover it crowd the
spine.

Global route
------------

A first global route without congestion rounds, on the built tree, shows
where the spine is short of tracks. Above the slices only M7 is free, so
every horizontal net of the top runs in the spine on M2, M4 and M6:

.. list-table::
   :header-rows: 1

   * - Layer adjustment
     - M2 overflow
     - M4 overflow
     - M6 overflow
     - Total
   * - 0.25 (placement's default)
     - 41,999
     - 37,718
     - 4,827
     - 85,177
   * - 0.10
     - 4,692
     - 15,885
     - 529
     - 21,695

The overflow lies in the middle third of the spine, where timing-driven
placement gathers the crossbar, and along the slices' spine edges, where
the crossbar and wake pins sit. Global route with congestion rounds now
runs at 0.10. In the flow's global route stage, 30 rounds took an hour and
brought the overflow to 599, then the router stopped as the stage asks:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2078698        763342           36.72%             2 /  0 / 209
   M3             2513207        585969           23.32%             0 /  1 / 12
   M4             1822335        764756           41.97%             2 /  0 / 237
   M5             1774876        226403           12.76%             1 /  1 /  6
   M6             1319137        463533           35.14%             1 /  0 / 135
   M7             1323585         11660            0.88%             0 /  0 /  0
   Total         10831838       2815663           25.99%             6 /  2 / 599
   [ERROR GRT-0116] Global routing finished with congestion.

What is left sits in one column of the spine, about 25 um wide near
x = 300 um, and 1,254 of the nets that the congestion report names there
are the crossbar homes' select trees and output registers
(``g_req_dst[*].selected``, ``g_req_dst[*].payload_q``,
``g_rsp_dst[*].payload_q``): all six homes were placed in the middle.

Crossbar strips
---------------

A strip of the spine beside each slice, 8.64 um tall, was then made a
region for that slice's crossbar source and home registers (878 cells
each). Half-spine regions had stopped the placer at once with
``GPL-0301``, since it keeps a region's area for the region's cells. With
the strips, the placer's first timing-driven repair had repaired nothing
after several minutes, and the stage ended after 711 s with exit status 1
and no message. The cause is not known, so the strips were taken out and
the top was started again without them on the routed slice views
(top-route-3).
