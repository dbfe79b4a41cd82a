top-route-13: the reply stage, placed and routed globally
==========================================================

The top was rebuilt with make in ``build/ccu`` from synthesis at 6 threads
on slice-route-7's final views (as top-route-12), from the RTL of commit
f06f15e: the crossbar's registered response ready (a31fd94) and a register
per slice for its configuration reply beside its clamps. The clamps stay
where the placer puts them, with their enable trees rebuilt from the
placer's buffers (commit 47e8055). Synthesis gave 32,651 cells (30,945 in
top-route-11; the reply stage and the response skid registers).

Global placement diverged twice at iteration 310, as the edge bands'
penalty grew, with the placer's repair kept (returned snapshot at 0.230
overflow) and with it virtual (0.226); top-route-12's identical flow on the
RTL before the reply stage had not. The flow now takes the snapshot when its
overflow is at most 0.235 (``place_divergence_overflow``, commit 84fcbe3),
and ran on from the first one: detailed placement moved cells 1.3 um on
average and 104 um at most.

.. list-table:: Setup and hold in ps
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold SS
     - Hold FF
     - Worst paths
   * - after the tree and repair (1,200 HB4)
     - -60.8
     - -15,723.6
     - 29.7
     - 5.6
     - the slices' NoC write outputs (``noc3_wr_req_word[20]``); arr_iso
       paths +11.8 ps at worst
   * - global route, before the refit
     - -72.3
     - -11,750.5
     - 26.2
     - 3.4
     -
   * - global route, after the refit
     - -74.6
     - -16,007.7
     - 17.4
     - -0.6
     -
   * - global route, after repair (1,256 HB4 in all)
     - -60.7
     - -12,822.5
     - 31.4
     - 10.0
     - NoC read data inputs into the slices (``noc4_rd_rsp_data[175]``),
       behind the top's VDD_ARR port buffer; next the register port's
       outputs in ``reg_clk``

Global route: no overflow, 817 s (2,419 s in top-route-11). 51,919 cells,
7,360.9 um2, SLVT 0.4%. Every arr_iso path meets its 1000 ps bound, and no
path of the crossbar's response ready or of the reply into ``u_regs`` is
among the worst: the two RTL changes removed the two leading paths of
top-route-11 (-95.2 ps and -61.1 ps). Hold is met at both corners on the
global route's wires for the first time.

Clock, on the global route's wires after the refit: the spine's registers
at 716.4 ps at SS and 449.9 ps at FF (mean of the refit's reference; 818.6
and 526.7 ps in top-route-12), the slices' registers -5.6 to -12.7 ps from
them at SS and +9.4 to +10.6 ps at FF, the spine's registers at FF within
463.8 to 522.6 ps (the latest are the crossbar's request heads of source
5). Insertion is therefore about 716 ps at SS against the 630 ps planned.

What is left at global route is the port budget of the slices: the slice's
SDC gives its cluster and NoC ports the top's own budgets (360 and 460 ps),
and the top's port buffer on VDD_ARR, added after those budgets were set,
takes 30 to 52 ps of them. The slice must leave that time inside its
budgets; that needs a slice run.

Detailed route
--------------

The detailed route was started on this database with make at 10 threads
(``flow/ccu/detail_route.tcl``). Its passes, from its log, ended with 48,796,
26,170, 25,489, 11,784, 8,572, 7,094, 5,954, 5,055, 4,460 and 3,834
violations (passes 0 to 9, 86 minutes; the first pass 14 minutes, the later
ones 5 to 7), at a peak of 11.3 GB. The tenth pass was running when this
record was written; the session ended before the route finished, so there is
no routed top of this run, no DRC or LVS and no ``signoff`` group on it.
top-route-8's route, on the older floorplan, needed 6,693 s at 5 threads
and left 4 shorts.

The route was started again on the same database (``scripts/run_stage``, 10
threads), and repeated the first run's passes exactly. It went on to 2,651,
2,054, 1,513 and 1,165 violations (passes 10 to 13), the later passes taking
10 to 12 minutes each, and was stopped after 139 minutes: at that rate it
needed about seven more passes to come under the stage's limit of 200, and
the slice's detailed route of slice-route-8, which cannot share the machine
with it, had to start for the slice's ECO to finish in the session. The top
is to be routed again on that slice's views, so this run has no routed
database.
