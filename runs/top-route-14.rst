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
