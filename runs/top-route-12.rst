top-route-12: the top on the routed slice's views, clamp placement and the reply path
=====================================================================================

The top was rebuilt with make in ``build/ccu`` at 8 threads on the final
views of slice-route-7 after its ECO (``build/ccu_slice/views``: insertion
349.9 ps at SS, 265.7 ps at TT, 217.1 ps at FF), from the RTL of commit
a31fd94: the crossbar's response ready now comes from a register, with a
head and a skid register per source, as on the request side. Three tries,
each from global placement; none was routed in detail.

First try: clamps at their slice pins
-------------------------------------

Commit 9fe325d put each of the 2,058 clamps just outside the slice edge
that holds its pin and built the enable tree over them. Two faults showed:

- The timing-driven global placer keeps the buffers of its own repair: each
  clamp enable already drove 12 to 16 of them, so the split by location
  spread only those (1 to 4 buffers), as it had in top-route-11. The split
  now removes them first (``unbuffer_net`` in ``flow/common/fanout.tcl``):
  11 to 21 leaves and 2 to 5 trunks a slice.
- With the clamps at the slice edge, arr_iso ran from the west pin to an
  east slice's inverter (493 ps) and the reply data came back across the
  spine to ``u_regs`` (575 ps more): after the tree, -193.7 ps against the
  1000 ps bound into ``u_regs.reply_rdata_q`` (TNS -22,558.7 ps), hold
  +17.1 ps (SS) and -15.7 ps (FF).

Second try: clamps where the placer puts them, tree rebuilt
-----------------------------------------------------------

Commit 47e8055 left the clamps to the placer and kept the rebuilt tree
(leaves 20 um wide). arr_iso then reached an east slice's clamps in 399 ps
(u_iso4, against 517 ps in top-route-11), but the reply select between the
clamps and ``u_regs`` zigzagged across the spine (an AO22 at x 222 um, an
AO221 at 167 um, the last AO221 at 426 um, the register at 104 um: the
chain of six slices runs in RTL order, while the slices stand in two rows):

.. list-table:: Second try, setup and hold in ps
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold SS
     - Hold FF
     - Worst path
   * - after the tree and repair
     - -143.5
     - -16,596.8
     - 17.1
     - -15.7
     - arr_iso into ``u_regs.reply_rdata_q[22]``
   * - global route, before the refit
     - -338.6
     - -139,419.6
     - 6.3
     - -28.5
     - the same; a slice's own reply into it -228.1
   * - global route, after the refit
     - -338.6
     - -153,036.6
     - -18.2
     - -43.1
     - the same; the crossbar's request heads -176.7 (launch clock 958.3 ps
       with 152.3 ps of slew, against the spine's 788.5 ps)

The refit put the slices within -17.3 to +7.7 ps of the spine's registers
at SS and +4.0 to +14.9 ps at FF (818.6 ps and 526.7 ps). The repair at
global route had 4,009 violating endpoints to work on and showed no
progress line after 30 minutes; the run was stopped there, since the
reply path needed the change below whatever the repair reached. No response
ready path of the crossbar is among the worst paths at any stage (it led
top-route-11 at -95.2 ps).

Other paths: the slices' NoC write outputs (``noc0_wr_req_word[20]``)
miss by 57.4 ps after the tree: the slice view gives 882.3 ps from its clock
pin, its registers' own budget, and the top's port buffer on VDD_ARR adds
52 ps that the slice's output budget does not leave.

What follows
------------

Commit f06f15e registers each slice's reply beside its clamps
(``stage_valid_q``, ``stage_rdata_q`` in ``ccu_regs``), so that arr_iso's
bound and the slice's reply end beside the clamps and the select has a cycle
of its own. The next try (top-route-13) starts from synthesis on it.
