top-route-7: the top with scan chains grouped by clock net
==========================================================

The top was rebuilt from synthesis at 4 threads into a build folder of its
own, from commit 4597942: the flow of top-route-6 with the scan chains of
each half of the spine grouped by clock net (3,252 links between clock
nets before, 201 after). Global route finished in the previous session,
and its database was detailed-routed in this one at 8 threads from commit
194bd04, whose flow scripts equal those of 4597942 (only
``flow/ccu/scan_shift.sdc`` differs, which the route does not read).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS
     - Hold at SS
     - Hold at FF
   * - 4_2 repair (5,408 hold cells; top-route-6 7,819)
     - -97.5, -38,385 ps
     - -127.7 ps
     - -102.5 ps
   * - 5_1 global route, on its wires
     - -179.3, -100,379 ps
     - -78.5 ps
     - -73.4 ps
   * - 5_1 after repair (1,549 cells)
     - -95.5, -16,152 ps
     - -78.5 ps
     - -70.3 ps

Global route had no overflow, and 50,149 cells stood after it, 4.1% SLVT.
Grouping the chains by clock net took 2,411 hold cells off the tree's
repair against top-route-6. Hold after the tree was still worst on the NoC
inputs into the slices (-127.7 ps at SS), which the top cannot delay
(finding L5), and on ``fronthaul_in_last`` into the free registers'
``stage1_last`` at FF.

Detailed route
--------------

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 3
     - 6
     - 10
     - 12
     - 14
     - 16
     - 17
   * - Violations
     - 44,501
     - 18,040
     - 4,604
     - 2,306
     - 1,407
     - 731
     - 455
     - 331
     - 2,191

The 17th pass raised the count from 331 to 2,191, and the 18th had reached
half its tiles after 25 minutes with 1,778. The route was stopped there,
after 2 hours 20 minutes, because the top of top-route-8 (below) had
reached global route with the register port fix of finding L6, which this
netlist lacks, and its detailed route needed the cores. No routed database
or sign-off run came of top-route-7.

Clock arrivals at global route
------------------------------

Read on the global route database with its wires (OpenSTA, mean over the
6,449 spine registers that are not clock gates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Spine mean
     - Spine range
     - Slice clock pins
   * - SS
     - 1,027.2 ps
     - 951.4 to 1,091.6 ps
     - 687.2 to 703.0 ps
   * - FF
     - 666.9 ps
     - 635.4 to 757.3 ps
     - 455.7 to 468.8 ps

With the slice's own 330.3 ps (SS) and 206.4 ps (FF) of insertion, the
slices' registers sit within 10 ps of the spine's mean at both corners.
