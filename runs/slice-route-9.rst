slice-route-9: slice-route-8 rebuilt, and hold repair one delay cell at a time
=============================================================================

The build folder of slice-route-8 was gone with its machine, so the slice
was rebuilt with make from synthesis in ``build/ccu_slice`` (commit 8bbf297,
the flow of slice-route-8), 4 threads to global route and 10 for the
detailed route, as slice-route-8.

Reproduction
------------

The rebuild repeated slice-route-8's figures exactly at every stage that
both runs reached:

.. list-table::
   :header-rows: 1

   * - Stage
     - slice-route-9
     - slice-route-8
   * - repair after the tree
     - setup -1.4 ps (TNS -2.2 ps), hold -16.7 ps (TNS -187.8 ps); 3,910
       HB4, 371 split buffers
     - the same
   * - global route, after repair
     - setup -11.3 ps (TNS -130.2 ps), hold -41.6 ps (TNS -2,538.5 ps),
       ``u_fill.beat_lane[0]``
     - the same
   * - detailed route
     - clean after 21 passes (45,867, 13,905, 11,394, 1,074 ... 1, 0)
     - the same passes
   * - extracted, before the ECO
     - setup -19.5 ps (TNS -213.1 ps), hold -38.2 ps (TNS -1,923.0 ps)
     - the same

Stage times on this machine (15 cores at 2.0 GHz, from
``logs/times.txt``): synthesis 163 s, placement stages 898 s, tree 265 s,
repair after the tree 563 s, global route 2,247 s (1,073 s in
slice-route-8). The detailed route took 14,137 s at 10 threads, its first
two passes 42.6 and 57.1 minutes, where slice-route-8's whole route had
taken 5,836 s on the earlier machine, at the same peak of about 31 GB.

Hold repair one delay cell at a time
------------------------------------

A trial on this run's global route database (``5_1_grt.odb``, placement
parasitics, 2 threads) ran the routed ECO's hold repair with the resizer's
debug output. Two things stop it short:

- It takes one cell, HB4, for all its insertions, and inserts only where
  the setup slack of the delayed loads, less the margin, exceeds that
  cell's delay at SS. Behind ``_082344_``, the OR3 on the short branch
  into ``u_fill.beat_lane[0]``, the setup slack is 154.6/120.7 ps (rise
  and fall) and the hold slack -31.5 ps: no HB4 went in, and with HB1
  alone one did.
- When it takes back an insertion that cost setup, its buffer count
  restarts at zero, so the pass that did so looks like one without
  progress and the repair ends (the final line of each call reads 0
  buffers after dozens of insertions).

The routed ECO now repairs with the full set as before and then with each
cell alone, HB4 to HB1, each in rounds while the hold TNS improves
(``repair_hold_by_cell`` in ``flow/common/route_eco.tcl``, commit d6fd6fc).
In the trial:

.. list-table::
   :header-rows: 1

   * - Step
     - Hold WNS / TNS
     - Endpoints under the margin
   * - before repair
     - -47.2 ps
     - 1,743
   * - full set (135 s)
     - -43.0 / -756.2 ps
     - 267
   * - HB4 alone, 2 rounds
     - -727.8 ps TNS
     - 235
   * - HB3 alone, 3 rounds
     - -491.2 ps TNS
     - 192
   * - HB2 alone, 2 rounds
     - -132.6 ps TNS
     - 75
   * - HB1 alone, 3 rounds (162 s for all the rounds)
     - -24.5 / -39.0 ps
     - 20

Setup stayed at +0.3 ps on that estimate; the rounds added 24 HB3, 107 HB2
and 49 HB1. What is left is ``u_fill.beat_lane[0]`` (-24.5 ps) and
``[1]`` (-13.0 ps), whose endpoints have 55.7 ps of setup slack on the
same estimate.

Routed ECO
----------

The ECO stage started on the extracted database at 13 threads. Its setup
repair repeated slice-route-8's (-7.95 ps after the pass with the hold
cells protected, +10.1 ps after the second), and so did the repair with the
full delay-cell set (-39.4 ps, TNS -287.8 ps, 56 endpoints under the
margin). The rounds by cell then took hold to -25.1 ps (TNS -52.7 ps) with
setup met, on the routed wires and the new cells' estimate, from
``reports/5_3_eco_estimate_timing.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Hold TNS
     - Endpoints under the margin
   * - full set
     - -287.8 ps
     - 56
   * - HB4 alone, 2 rounds
     - -282.6 ps
     - 55
   * - HB3 alone, 2 rounds
     - -144.1 ps
     - 19
   * - HB2 alone, 2 rounds
     - -74.0 ps
     - 6
   * - HB1 alone, 3 rounds
     - -52.7 ps
     - 4

Three endpoints are left: ``u_fill.beat_lane[0]`` (-25.1 ps), ``[1]``
(-22.8 ps) and ``u_front.g_entry[5].null_store`` (-4.9 ps). The stage then
unrouted every signal net for its full reroute, which at this machine's
speed (3.9 hours for the first route at 10 threads) could not end within
the session, so it was stopped after the repair and the machine went to a
probe of the top's detailed route. The stage runs again from the extracted
database, and no ``signoff`` group has read this run. The picture is the detailed route
before the ECO (``runs/pictures/ccu_slice_route_9.png``, from its DEF by
``scripts/layout_picture.py``).

