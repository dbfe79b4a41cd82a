top-route-21: the top on slice-route-12's early views
=====================================================

The top was rebuilt with make in ``build/ccu`` from synthesis at 4 threads
(commit a3f22bb, the top flow of top-route-20) on the early views of
slice-route-12 (``views_4_cts``, the slice with the out-of-order lookup),
beside the slice's global and detailed route at 6 and 9 threads. It reached
global route with no overflow (4,220 s). Its detailed route was stopped at
its start, because setup was far from met.

.. list-table:: Setup and hold in ps
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold SS / FF
     - top-route-20
   * - after the tree, before repair
     - -191.5 / -101,843.9
     - -175.9 / -146.7
     -
   * - after the tree and repair
     - -102.3 / -22,037.3
     - +3.7 / -45.3
     - -61.6 / -3,947.5, +27.6 / -0.6
   * - global route, routed, before the refit
     - -288.7 / -435,826.1
     - -91.2 / -121.8
     -
   * - global route, after the refit
     - -246.1 / -434,178.4
     - -68.9 / -108.0
     -
   * - global route, after the refit and repair
     - -272.0 / -364,835.8
     - +24.2 / -40.5
     - -3.7 / -11.6, +17.3 / +10.0

The repair after the tree took 5,095 s (top-route-20: 901 s), and left
the crossbar's destination payload registers (``g_req_dst[0].payload_q``)
at -102.3 ps. The slices' clock pins fit the spine within 17.5 ps at SS and
29.5 ps at FF after the tree, and within -19.6 to +0.1 ps at SS and +11.7 to
+22.2 ps at FF after the refit.

On global-route wires the worst path starts at ``g_req_src[5].head[175]``,
whose clock arrives at 1,180.8 ps at SS with a slew of 604.4 ps, against
769.4 ps at the capturing ``g_req_dst[0].payload_q[121]``. The tree under
that clock gate (``g_req_src[5].head_clk``, 185 sinks) has an average sink
wire of 146.8 um against 35.1 um under the same source's skid gate, so its
registers are spread along the spine (top-route-16 found them over 151 by
33 um). This is the spread that top-route-20 lost 129 ps to after its
detailed route, here already at global route and larger. The crossbar's
head registers need to be placed near their gate, or their gate's tree
buffered to its sinks, before the top is routed again.

The arr_iso paths into the crossbar (through the isolation inverter trees)
read -167.2 ps against their 1000 ps bound on the global-route wires.

After the stage's repair the worst path runs from ``g_req_src[2].head[174]``
(clock at 911.9 ps, slew 27.5 ps) to ``g_req_dst[0].payload_q[121]``
(769.4 ps), 142.5 ps of clock spread on top of a data path that repair
could not shorten. At global route the top holds 56,158 cells
(8,553.7 um2, 30,075 buffers, SLVT 7.2%) against 52,490 (7,644.6 um2,
SLVT 1.8%) in top-route-20, and its repair after the tree took 5.7 times as
long. What made this top so much worse than top-route-20 on the same flow
was not found within the session; the slice views (a new insertion of
347.0 ps at SS and the lowered tag copies in the LEF) are the inputs that
changed.

Cause, read from the saved databases
------------------------------------

A later reading of this run's databases (``3_place.odb``, ``4_1_cts.odb``
and ``5_1_grt.odb``, probes in OpenROAD, not part of the flow) found the
loss already in the placement, before any clock tree. With ideal clocks the
placed top read -73.6 ps at SS (top-route-20: +11.1 ps), on the crossbar's
arbitration loop: ``g_req_src[2].head[174]``, a destination bit, runs to a
destination arbiter, whose grant returns to select between holding and
loading at ``g_req_src[5].head[175]``, through three long wires of 112.8,
about 150 and about 150 ps. The granted source's 177 head flops all take
that select, and the placer spreads them toward the six homes: source 5's
heads lie over x 236 to 547 um (source 2's over 426 to 543 um). The same
spread gave the tree under ``g_req_src[5].head_clk`` five leaves of 120 to
227 um (half perimeter), where the 604 ps slew came from. The loop passed
by 11 ps in top-route-20 and failed by 74 ps here on the same netlist, so
the structure, not the changed slice views, is the cause.

The crossbar now writes each new request into the source entry that is not
the head and moves only a head pointer and six request flops on a grant
(commit a9a9954, design review L8), and the top's tree splits leaves over
60 um (commit e465987). top-route-22 is the run of both.
