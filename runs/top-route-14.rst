top-route-14: the slices' new port budgets, and a trunk trial
==============================================================

The top was built with make from floorplan to global route in a scratch
build folder at 4 threads, on the early views (``views_4_cts``) of
slice-route-8, whose cluster and NoC ports now leave 70 ps for the top's
VDD_ARR port buffer. The same run tried three changes to the top's tree
(commits 2919c74 and e07c530):

- trunk stages up to 160 um apart where they were 100 um;
- BUFx16f in place of BUFx12 for the slice branches and taps;
- the bin chains aimed at the first round's latest bin, since in
  top-route-13 the target crept from 864.2 to 893.5 ps at SS.

The slice views are those of the built tree, so the slice side of every
port path is an estimate; the top is judged on routed views.

.. list-table:: Setup and hold in ps
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold SS / FF
     - top-route-13
   * - after the tree and repair
     - +9.1 / 0.0
     - +20.0 / -15.9
     - -60.8 / -15,723.6, hold +29.7 / +5.6
   * - global route, after repair (1,176 HB4)
     - -35.8 / -157.8
     - +30.9 / +10.0
     - -60.7 / -12,822.5, hold +31.4 / +10.0

The slices' port paths are gone from the worst paths at both stages: what is
left at global route is ``u_array_status_sync/q[0]`` into ``u_slice5``'s
``cfg_req_valid`` (-35.8 ps, four wire buffers of 115 ps each at SS across
the die from a register in the latest west bin) and the crossbar's request
heads of source 5 (-16.0 ps). No overflow; global route took 2,517 s at 4
threads; 54,019 cells, SLVT 1.9%.

The tree trial
--------------

On the tree stage's estimate the trial put the slice pins 14 ps and the
spine's registers 16 ps earlier at SS (375.3 and 701.2 ps against 389.1 and
717.2 ps), but 5 to 7 ps later at FF, so the branch and tap buffers gained
nothing measurable and the trunk's spacing traded one corner for the other.
On the global route's wires the east taps sat 56 to 80 ps before the west
ones (23 to 28 ps in top-route-13), the refit added three stages to each
east tap, and the spine's mean went to 784.6 ps at SS against 716.4 ps.
The west half of the register tree runs beside the trunk on the spine's
middle row, which is the likeliest reason for its extra delay on routed
wires; the refit only adds stages, so the west sets the insertion. The
three changes were taken back (commit 93f0fd7); the bias is open for the
next top run.

A second trial (top-route-15)
-----------------------------

A study of top-route-13's global route database found one net with the west
taps' extra delay: the root's output net ``clock_spine_root_out``, whose
west leg the full route took 190.4 um for 157.7 um (partly on M4, 21.6 ps
against 13.1 ps east at SS), while the tree's estimate had the two halves
within 1.2 ps. Routed again alone in a scratch session, the same nets ran
straight on M6 and the halves came within 0.9 ps. The same study put the
rest of the difference on the creeping bin target.

top-route-15 took top-route-13's placement and slice views through the tree
stage with the bin target kept from the first round, and through global
route with the register tree's upper nets routed again alone before the tap
refit (each driver reconnected inside an incremental route). It did not
help:

.. list-table:: Tap groups before the tap refit, from the latest, at SS
   :header-rows: 1

   * - Run
     - East taps (3 to 7)
     - Spine mean after refit
     - Setup WNS / TNS after repair
   * - top-route-13
     - -10.2 to -28.0 ps
     - 716.4 ps
     - -60.7 / -12,822.5 ps
   * - top-route-15
     - -20.8 to -42.3 ps
     - 727.0 ps
     - -50.6 / -9,796.9 ps

Whether the incremental route actually moved the root's net was not
measured. Both changes were taken out (commit 53d1f76), and the tree stays
as in top-route-13.
