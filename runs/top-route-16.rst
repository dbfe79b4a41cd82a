top-route-16: top-route-13's flow on slice-route-9's early views
===============================================================

The top was rebuilt with make in ``build/ccu`` from synthesis at 4 threads
and from the floorplan at 5 (commit 8bbf297), on the early views of slice-route-9
(``views_4_cts``, the slice of slice-route-8 rebuilt), with the tree of
top-route-13 (the trials of top-route-14 and -15 are taken back). It is the
first top run whose flow is the committed one on the slice's new port
budgets. The slice side of every port path is the built tree's estimate.

.. list-table:: Setup and hold in ps
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold SS / FF
     - Worst setup path
   * - after the tree and repair (1,140 HB4)
     - -13.5 / -15.7
     - +19.7 / -17.7
     - crossbar ``g_req_src[5].head`` into ``g_req_dst[2].payload_q``
   * - global route, routed, before the refit
     - -175.2 / -93,668.5
     - +20.7 / -35.4
     -
   * - global route, after the refit
     - -175.2 / -75,114.1
     - +10.6 / -8.2
     - crossbar ``g_req_src[2].head[176]`` into ``g_req_src[2].head[123]``,
       with 104.8 ps of launch-minus-capture skew
   * - global route, after the refit and repair (1,172 HB4)
     - -14.4 / -433.5
     - +24.4 / +10.2
     - crossbar ``g_req_src[2].head[174]`` into
       ``g_req_dst[2].payload_q[24]`` (-14.4 ps, 92.5 ps of skew); the NoC
       read valid into the slices (-12.2 ps)

Global route: no overflow, 5,515 s at 5 threads on this machine (817 s at 6
threads in top-route-13 on the earlier one). 54,004 cells, 7,904.4 um2,
SLVT 1.6%. Every arr_iso path meets its 1000 ps bound (+12.1 ps at worst).
Against top-route-13 (-60.7 ps) and top-route-14 (-35.8 ps), the slices'
cluster and NoC ports now take their 70 ps, and the configuration path of
top-route-14 (``u_array_status_sync`` into ``u_slice5``) is not among the
worst.

The clock
---------

The refit added two BUFx12 stages ahead of the spine's registers and one
ahead of slices 0 and 3. Three figures in the stage's reports seemed to
disagree: the refit's table puts the spine's registers at 804.9 ps at SS,
its histogram between 824.0 and 918.7 ps, and the NoC input paths are
launched at 869.7 ps. A study on a copy of the database, with global-route
parasitics rebuilt from the stored guides (it reproduced the worst path to
0.1 ps), measured why:

- The table's figure is the mean of every register's arrival midway between
  early and late, the reference that the port budgets use (805.2 ps at SS
  and 513.5 ps at FF measured).
- The histogram reads late arrivals with the 5% derate; midway, the
  registers span 772.5 to 866.3 ps at SS.
- The input paths are launched from the late arrival of the reference
  register that the SDC chose when the stage read it on the tree's
  estimate (``g_req_src[2].skid[10]``, 816.0 ps midway, 10.8 ps after the
  mean), and captured at the slice pin's early arrival. Of the 107.2 ps
  between them, 53.7 ps is the late derate at the reference, 27.7 ps the
  early derate at the slice pin, 10.8 ps the stale reference and 15.0 ps
  the slices' true offset.
- The worst path's 92.5 ps of skew is derate too: 62.3 ps on the shared
  path, which pessimism removal gives back, and 30.2 ps on about 315 ps of
  branch. Its two registers are about 1 ps apart at nominal.

The real spread, 94 ps at SS, comes from the tree builder, which builds a
tree under each of the 58 clock gates that nothing then balances against
the others: gate means run from 774.3 ps (``g_rsp_src[1].head``) to
852.4 ps (``g_req_src[5].head``, whose sinks spread over 151 by 33 um),
each gate's own registers within about 5 ps. The placement estimate shows
the same spread. The refit fits only tap-group means. The slices sit 6.8
to 15.2 ps early at SS and 12.1 to 25.9 ps late at FF, because their branch
nets are wire-dominated (SS to FF ratio 1.37 against 1.60 for the spine),
so one kind of stage cannot fit both corners.

Three changes follow for the next top run, none of them in the flow yet:
balance each clock gate against the mean in the refit, as the slice's tree
stage does (a rough trial brought the registers within 789.8 to 831.9 ps at
SS, but it was not followed by repair and read setup -46.0 ps); repeat the
slice branch nets so that their delay scales like the spine's (measured:
u_slice0 and u_slice3 within -8.8 and -10.7 ps at SS; the other four need a
stage that the trial placed wrongly); and read the SDC again in a session
of its own after the refit, so that repair uses a current reference.
Insertion, about 805 ps at SS against the 630 ps planned, costs its 5% on
each side of every port path, so it stays the main lever on the slices'
port budgets.

A probe of the detailed route
-----------------------------

The top is rerouted on slice-route-9's final views once they exist, so
this database was not routed for sign-off. A probe ran the router on a
copy for its first passes (12 threads) to see whether the route would
converge: 88,728 violations after the first pass, 66,634 after the second
and 69,862 after the third (DRT-0199 counts 93,427, 66,972 and 70,064),
where top-route-13 had 48,796, 26,170 and 25,489. The report after the second pass (40,763 entries, shorts and
end-of-line keep-outs capped at 10,000 each) puts them on M2 to M4 (82%)
in the spine between the slice rows (y 225 to 275 um), and half of them in
x 250 to 300 um. The window x 250 to 350 um, y 225 to 275 um holds 12,755
cells at 38.0% of its area, against 19.9% and 11.9% in windows of the same
size at x 100 and x 450 um: the crossbar is packed at the die's centre.
Spreading it along the spine before the next top route is open; the probe
was stopped after its third pass.

