top-place-1: the top placed on the real outline
================================================

The top was floorplanned, placed and taken into its clock tree stage on
stand-in slice views: a LEF written from the placed slice of slice-place-2
(the same outline and pins as the routed slice) and a Liberty view at each
corner from a quick clock tree on that slice, each written in a session of
its own. ``make top-cts TOP_THREADS=4`` ran from commit 85c91a9 with
``SLICE_VIEWS`` pointing at those views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, TNS at SS
     - Hold at SS
     - Setup WNS at FF
     - Hold at FF
   * - 3_3 repair
     - 421 s
     - -481.5, -368,898 ps
     - +31.3 ps
     - -218.8 ps
     - -33.1 ps
   * - 3_4 detailed placement
     - 1,128 s
     - -613.4, -732,696 ps
     - +39.5 ps
     - -219.7 ps
     - -33.1 ps
   * - 4_1 clock tree
     - 1,129 s
     - failed
     -
     -
     -

Clocks are ideal before the tree. The die is 639.36 x 475.2 um for the
203.04 um slice die, with 10.8 um channels and a 60.48 um spine. The top
placed at 23,201 standard cells with 5.5% SLVT (LVT 56.4%, RVT 38.1%),
after repair started every cell from LVT. Synthesis had given 31% SLVT.

Crossbar ready path
-------------------

The worst paths run from a slice's ``xbar_req_in_ready`` through the clamp
and the destination arbiter of ``ccu_sync_xbar`` (the grant enable) to
another slice's ``xbar_req_out_ready``. The slice budgets give each end half
the period, so the top has about 30 ps for a path that crosses the spine,
and it misses by 480 to 613 ps. The home payload registers miss for the same
reason. This needs the ready registered in the crossbar (a skid buffer at
each source), or budgets that leave the top a share, and is an RTL change.
Detailed routing was not started on this placement.

Clock tree
----------

The slice insertion delay is read from the min and max clock tree path
groups of the slice Liberty, taken at their midpoint (363 ps at SS, 223 ps
at FF on the stand-in). The tree stage builds the spine's tree and then pads
each slice clock branch so that it reaches the slice pin earlier than the
spine's registers by that figure. Each legalization spread the pad chains
and added about 200 ps, and the balancing loop stopped at its limit of 60
stages (``the slice branch needs more than 60 delay stages``). The spine's
tree averaged 458 ps and the latest slice pin 539 ps, so the whole top
insertion is about 1.2 ns at SS, which costs 60 to 80 ps of variation on
top-to-slice paths. The pad chains need fixed legal sites, or fewer and
slower delay cells.

Other findings
--------------

- ``scan_en`` setup misses of about -310 ps on the top's flops come only
  from the flow timing it at speed. Sign-off holds it at 0 in the
  functional modes.
- ``check_placement`` stops with a vector range error when the rows start
  above the bottom of the core, as the spine's do. The flow checks against a
  core shrunk to the spine.
- Global route, detailed route, fill, final and the GDS merge of the top
  have not run yet.
