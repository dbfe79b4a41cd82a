Runs
====

Each row is one run of the flow or of ``signoff``, from the commit named in
its record. WNS and TNS are setup at SS (0.63 V, 100 C) with 5% OCV and 30 ps
of uncertainty, in ps. Hold is the worst hold slack at SS and FF. Before the
clock tree, clocks are ideal. Area is standard-cell area without taps, in
um2, unless the row says otherwise. A row's figures are those of the last
stage reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - crossbar-1
     - ``ccu``
     - RTL: bench, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - `crossbar-1 <crossbar-1.rst>`_
   * - slice-place-1
     - ``ccu_slice``
     - detailed placement
     - -41.7
     - -17,721
     - -7.0
     - not routed
     - not routed
     - 10,583
     - `slice-place-1 <slice-place-1.rst>`_
   * - slice-place-2
     - ``ccu_slice``
     - detailed placement, fill beat registered
     - -5.3
     - -32
     - -9.8
     - not routed
     - not routed
     - 10,693
     - `slice-place-2 <slice-place-2.rst>`_
   * - slice-route-1
     - ``ccu_slice``
     - global route (13 um tag channel)
     - -60.7
     - -602
     - -116.7
     - 0 at 0.10, never cleared at 0.25
     - not routed
     - 12,156 at the tree
     - `slice-route-1 <slice-route-1.rst>`_
   * - slice-route-2
     - ``ccu_slice``
     - global route (32.4 um tag channel); detailed route running
     - -25.6
     - -224
     - -29.4
     - 0 at 0.10
     - 51,516 after the router's first pass
     - 12,230
     - `slice-route-2 <slice-route-2.rst>`_
   * - slice-route-3
     - ``ccu_slice``
     - routed, filled, extracted, GDS
     - -78.7
     - -13,599
     - -24.5
     - 0 at 0.10
     - 0 from the router
     - 86,815 cells
     - `slice-route-3 <slice-route-3.rst>`_
   * - top-floorplan-1
     - ``ccu``
     - floorplan on a stand-in slice abstract
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - `top-floorplan-1 <top-floorplan-1.rst>`_
   * - top-place-1
     - ``ccu``
     - detailed placement on stand-in slice views; tree failed
     - -613.4
     - -732,696
     - -33.1
     - not routed
     - not routed
     - 23,201 cells
     - `top-place-1 <top-place-1.rst>`_
   * - bench-1
     - ``ccu``
     - ``signoff --only lock,design,bench``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-1 <bench-1.rst>`_
   * - mutants-1
     - ``ccu``
     - ``signoff --only mutants``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-1 <mutants-1.rst>`_
   * - mutants-2
     - ``ccu``
     - ``signoff --only mutants``, three draws
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-2 <mutants-2.rst>`_
   * - own-checks-1
     - both
     - the project's own simulations and scripts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `own-checks-1 <own-checks-1.rst>`_
   * - early-power
     - both
     - early power estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `early-power <early-power.rst>`_
   * - top-cts-1
     - ``ccu``
     - clock tree failed, stand-in slice views
     - -403.2
     - -76,255
     - not timed
     - not routed
     - not routed
     - 26,778 cells
     - `top-cts-1 <top-cts-1.rst>`_
   * - top-route-1
     - ``ccu``
     - post-tree repair on the routed slice views, global route stopped
     - -324.4
     - -171,600
     - -54.0
     - not known
     - not routed
     - 34,982 cells
     - `top-route-1 <top-route-1.rst>`_
   * - mutants-3
     - ``ccu_slice``
     - RTL: bench, coverage, mutants of the slice
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - `mutants-3 <mutants-3.rst>`_
   * - slice-signoff-2
     - ``ccu_slice``
     - ``signoff`` on the routed slice with renamed buffers
     - -78.7
     - -12,810
     - -24.5
     - 0
     - 0 (kit deck), LVS clean
     - 12,230
     - `slice-signoff-2 <slice-signoff-2.rst>`_
   * - slice-eco-1
     - ``ccu_slice``
     - routed ECO, detailed route stalled
     - -127.5
     - -2,701
     - -4.2
     - 0
     - 5,208 router violations
     - not counted
     - `slice-eco-1 <slice-eco-1.rst>`_
   * - slice-signoff-1
     - ``ccu_slice``
     - ``signoff`` on the routed slice, every check
     - -161.2 (-72.2 without the scan enable path)
     - -21,930
     - -24.5
     - 0
     - 0 (kit deck), LVS clean
     - 12,230
     - `slice-signoff-1 <slice-signoff-1.rst>`_
   * - slice-route-4
     - ``ccu_slice``
     - routed from synthesis, chains by clock net, NoC read register
     - +13.8 at global route
     - 0 at global route
     - -19.1 at global route
     - 0 at 0.10
     - 0 router violations
     - 11,564
     - `slice-route-4 <slice-route-4.rst>`_
   * - slice-signoff-3
     - ``ccu_slice``
     - ``signoff`` on the slice of slice-route-4
     - -75.2
     - -8,159
     - -33.3
     - 0
     - 0 (kit deck), LVS clean
     - 11,564
     - `slice-signoff-3 <slice-signoff-3.rst>`_
   * - slice-eco-2
     - ``ccu_slice``
     - routed ECO, detailed route stopped (DRT-1231 twice)
     - 0.0 estimated
     - 0 estimated
     - +10.0 estimated
     - 0
     - 4,331 router violations after two passes
     - not counted
     - `slice-eco-2 <slice-eco-2.rst>`_
   * - top-route-2
     - ``ccu``
     - post-tree repair on early slice views, global route
     - -193.7 (scan_out, since excepted)
     - -12,854
     - -67.1
     - 21,695 before rounds at 0.10
     - not routed
     - 6,755
     - `top-route-2 <top-route-2.rst>`_
   * - top-route-3
     - ``ccu``
     - post-tree repair on the routed slice views
     - -67.1
     - -10,289
     - -73.0
     - not reached
     - not routed
     - 6,613
     - `top-route-3 <top-route-3.rst>`_
   * - top-route-4
     - ``ccu``
     - global route on the 60.48 um spine, repair stopped
     - -455.9 (routed wires, before repair)
     - -441,949
     - -194.0
     - 243 after 30 rounds at 0.10
     - not routed
     - not counted
     - `top-route-4 <top-route-4.rst>`_
   * - slice-eco-3
     - ``ccu_slice``
     - routed ECO with the 60 ps input allowance, full reroute stopped
     - 0.0 estimated
     - 0 estimated
     - -29.0 estimated
     - 41,956 (incremental)
     - 92,814 router violations after three passes
     - +1.5%
     - `slice-eco-3 <slice-eco-3.rst>`_
   * - top-route-5
     - ``ccu``
     - routed, filled, extracted, GDS (77.76 um spine)
     - -373.1
     - -273,684
     - -76.1
     - 0
     - 2 router violations
     - 6,895
     - `top-route-5 <top-route-5.rst>`_
   * - slice-route-5
     - ``ccu_slice``
     - detailed route killed for memory in pass 3, then stopped after pass 16
     - 0.0 (global route)
     - 0
     - -21.6
     - 0
     - 1,710 after pass 16
     - not counted
     - `slice-route-5 <slice-route-5.rst>`_
   * - top-signoff-1
     - ``ccu``
     - ``signoff run -j 12 --record`` on top-route-5
     - -373.1
     - -273,600
     - -74.7
     - 0
     - 2 (M4.S.1)
     - 6,895
     - `top-signoff-1 <top-signoff-1.rst>`_
   * - own-checks-2
     - both
     - the own scripts on top-route-5 and top-signoff-1
     - -428.8 (flat)
     - n/a
     - -114.6 (flat, FF)
     - n/a
     - n/a
     - n/a
     - `own-checks-2 <own-checks-2.rst>`_
   * - top-route-6
     - ``ccu``
     - global route repaired; detailed route stopped at the end of the session
     - -92.4 (global route)
     - -15,099
     - -64.7 SS, -60.7 FF
     - 0
     - not routed
     - 7,622
     - `top-route-6 <top-route-6.rst>`_
   * - ir-2
     - ``ccu``
     - ``signoff --only ir`` on top-route-5, three feed points a strap
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ir-2 <ir-2.rst>`_
   * - top-route-7
     - ``ccu``
     - global route repaired; detailed route stopped in its 18th pass (1,778 violations)
     - -95.5 (global route)
     - -16,152
     - -78.5 SS, -70.3 FF
     - 0
     - not routed
     - 7,446
     - `top-route-7 <top-route-7.rst>`_
   * - early-power-2
     - both
     - the early estimate against slice-signoff-3 and top-signoff-1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `early-power-2 <early-power-2.rst>`_
   * - top-route-8
     - ``ccu``
     - routed to GDS; the final stage's own timing on extracted wires
     - -122.7
     - -57,535
     - -114.7 SS, -86.9 FF
     - 0
     - 4 M2 shorts left by the router
     - 6,620 (global route)
     - `top-route-8 <top-route-8.rst>`_
   * - scan-sim-top-1
     - both
     - scan flush of every chain on the final netlists of top-route-5 and slice-route-4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `scan-sim-top-1 <scan-sim-top-1.rst>`_
   * - slice-grt-1
     - ``ccu_slice``
     - global route with repair margins, from slice-route-4's tree; detailed route stopped after two passes
     - met (global route)
     - 0
     - -61.2
     - 0
     - not routed
     - see record
     - `slice-grt-1 <slice-grt-1.rst>`_
   * - top-signoff-2
     - ``ccu``
     - ``signoff --only`` groups on top-route-8: logic, timing, LVS
     - -122.7
     - -43,030
     - -114.7 SS, -86.8 FF
     - n/a
     - LVS: 4 shorts
     - n/a
     - `top-signoff-2 <top-signoff-2.rst>`_
   * - early-power-3
     - both
     - early estimate with the SRAM rule against the routed power of slice-signoff-3 and top-signoff-1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `early-power-3 <early-power-3.rst>`_
   * - mbist-fault-1
     - ``ccu_slice``
     - RTL: memory test with a stuck bit per macro, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - `mbist-fault-1 <mbist-fault-1.rst>`_
   * - restore-d2
     - ``ccu``
     - RTL: isolation window test with forced synchronizer stages, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - `restore-d2 <restore-d2.rst>`_
   * - upf-check-1
     - ``ccu``
     - UPF check on the top-route-8 netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `upf-check-1 <upf-check-1.rst>`_
   * - rail-off-netlist-1
     - both
     - rail-off simulation on the top-route-8 and slice-route-4 netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rail-off-netlist-1 <rail-off-netlist-1.rst>`_
   * - slice-route-6
     - ``ccu_slice``
     - detailed route, not converged at the stop (6,107 violations after ten passes)
     - 0.0 (global route)
     - 0
     - -37.6
     - 0
     - not finished
     - 12,163 (cells, 57.7% with taps and macros)
     - `slice-route-6 <slice-route-6.rst>`_
   * - slice-ir-1
     - ``ccu_slice``
     - static drop on the global route databases of slice-route-4 and slice-route-6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `slice-ir-1 <slice-ir-1.rst>`_
   * - top-route-9
     - ``ccu``
     - global route
     - -281.0
     - -54,808
     - 19.5 SS, -66.7 FF
     - 0
     - not routed
     - see record
     - `top-route-9 <top-route-9.rst>`_
   * - upf-check-2
     - ``ccu``
     - UPF check on the top-route-9 netlist after the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `upf-check-2 <upf-check-2.rst>`_
   * - slice-route-7
     - ``ccu_slice``
     - detailed route clean; routed ECO (see record)
     - 0.0 (global route, 50 ps margin)
     - 0
     - -50.3 (global route, before the ECO)
     - 0
     - 0 after 20 passes
     - 11,577 at the tree
     - `slice-route-7 <slice-route-7.rst>`_
   * - top-route-10
     - ``ccu``
     - global route, stopped in the clock refit
     - -57.7 (after the tree)
     - -15,538
     - 29.3 SS, -21.2 FF
     - not reached
     - not routed
     - see record
     - `top-route-11 <top-route-11.rst>`_
   * - top-route-11
     - ``ccu``
     - global route with clock refit
     - -95.2
     - -4,418
     - 28.7 SS, -9.4 FF
     - 0
     - not routed
     - 7,897.5
     - `top-route-11 <top-route-11.rst>`_
   * - slice-signoff-4
     - ``ccu_slice``
     - ``signoff`` on slice-route-7 routed, before its ECO
     - -32.1
     - see record
     - -10.5 SS, -38.0 FF
     - 0
     - see record
     - see record
     - `slice-signoff-4 <slice-signoff-4.rst>`_
   * - slice-signoff-5
     - ``ccu_slice``
     - ``signoff`` on slice-route-7 after its routed ECO
     - -9.7
     - -56.3
     - 27.0 SS, -4.4 FF
     - 0
     - 14 router violations
     - see record
     - `slice-signoff-5 <slice-signoff-5.rst>`_
   * - top-route-12
     - ``ccu``
     - global route, repair stopped (clamp placement tries)
     - -338.6
     - -153,037
     - -18.2 SS, -43.1 FF
     - 0
     - not routed
     - see record
     - `top-route-12 <top-route-12.rst>`_
   * - top-route-13
     - ``ccu``
     - global route with clock refit, reply stage
     - -60.7
     - -12,823
     - 31.4 SS, 10.0 FF
     - 0
     - not routed
     - 7,360.9
     - `top-route-13 <top-route-13.rst>`_
   * - slice-cts-8
     - ``ccu_slice``
     - tree stage alone, long leaves and early gates
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - see record
     - `slice-cts-8 <slice-cts-8.rst>`_
   * - slice-route-8
     - ``ccu_slice``
     - detailed route, extracted (ECO reroute running)
     - -19.5
     - -213
     - -38.2
     - 0
     - 0 router violations
     - 56.7% utilization at global route
     - `slice-route-8 <slice-route-8.rst>`_
   * - top-route-14
     - ``ccu``
     - global route on slice-route-8's early views, trunk trial
     - -35.8
     - -158
     - 30.9 SS, 10.0 FF
     - 0
     - not routed
     - 7,914.3
     - `top-route-14 <top-route-14.rst>`_
   * - top-route-15
     - ``ccu``
     - global route, tree trial on top-route-13's placement
     - -50.6
     - -9,797
     - 32.4 SS, 10.0 FF
     - 0
     - not routed
     - see record
     - `top-route-14 <top-route-14.rst>`_
   * - slice-route-9
     - ``ccu_slice``
     - slice-route-8 rebuilt; detailed route, extracted; routed ECO running
     - -19.5
     - -213
     - -38.2 (FF)
     - 0
     - 0 after 21 passes
     - 56.7% utilization at global route
     - `slice-route-9 <slice-route-9.rst>`_
   * - top-route-16
     - ``ccu``
     - global route on slice-route-9's early views
     - -14.4
     - -434
     - 24.4 SS, 10.2 FF
     - 0
     - not routed
     - 7,904.4
     - `top-route-16 <top-route-16.rst>`_
   * - top-route-17
     - ``ccu``
     - global route, clock gates balanced in the tree (rejected)
     - -50.5
     - -5,529
     - 30.2 SS, 10.0 FF
     - 0
     - not routed
     - 7,912.4
     - `top-route-17 <top-route-17.rst>`_
   * - bench-2
     - ``ccu``
     - RTL: bench on the repaired slice, hit latency over every run
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - hit latency 23 (workload), 68 (all runs)
     - `bench-2 <bench-2.rst>`_
   * - slice-route-10
     - ``ccu_slice``
     - the repaired slice: detailed route, extracted, routed ECO
     - -40.0 (extracted, before the ECO)
     - -1,730
     - -59.2 (FF)
     - 0
     - 0 after 31 passes
     - 57.0% utilization at global route
     - `slice-route-10 <slice-route-10.rst>`_
   * - top-route-18
     - ``ccu``
     - global route on slice-route-10's early views, one site of padding
     - 10.3
     - 0
     - 28.8 SS, -12.8 FF
     - 0
     - probe, see record
     - 7,161.3
     - `top-route-18 <top-route-18.rst>`_
   * - top-route-19
     - ``ccu``
     - global route, two sites of padding (rejected)
     - -121.4
     - -544
     - 20.1 SS, -16.9 FF
     - 0
     - not routed
     - 8,067.7
     - `top-route-18 <top-route-18.rst>`_
   * - slice-route-11
     - ``ccu_slice``
     - detailed route (running at the session's end)
     - -48.0 (global route)
     - -1,521
     - -34.2 (FF, global route)
     - 0
     - 1 after 41 passes
     - 57.0% utilization at global route
     - `slice-route-11 <slice-route-11.rst>`_
   * - top-route-20
     - ``ccu``
     - detailed route on slice-route-11's early views
     - -3.7 (global route)
     - -12
     - 17.3 SS, 10.0 FF (global route)
     - 0
     - 0 after 9 passes
     - 7,644.6
     - `top-route-20 <top-route-20.rst>`_
   * - bench-3
     - ``ccu``
     - RTL: hits go past a waiting request of their port
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - hit latency 10 (workload), 91 (all runs)
     - `bench-3 <bench-3.rst>`_
   * - slice-route-12
     - ``ccu_slice``
     - out-of-order lookup, tag copies lowered: global route, detailed route begun
     - -74.3 (global route)
     - -2,430
     - -30.8 (FF)
     - 0
     - 6 after 18 passes (route not ended)
     - 57.0% utilization at global route
     - `slice-route-12 <slice-route-12.rst>`_
   * - slice-route-13
     - ``ccu_slice``
     - slice-route-12's tree routed: global route with the swap, detailed route, routed swap ECO; route repair stopped
     - -33.9 (routed, after the ECO)
     - -33.9
     - -19.0 (FF)
     - 0
     - 2 after 24 passes; the route repair's first pass read 1,788 and was stopped
     - 57.0% utilization at global route
     - `slice-route-13 <slice-route-13.rst>`_
   * - top-route-21
     - ``ccu``
     - global route on slice-route-12's early views
     - -272.0
     - -364,836
     - 24.2 SS, -40.5 FF
     - 0
     - not routed
     - 8,553.7
     - `top-route-21 <top-route-21.rst>`_
   * - top-route-22
     - ``ccu``
     - two-entry crossbar sources and split leaves, on slice-route-12's early views: global route
     - -79.1
     - -16,070
     - 28.8 SS, 10.1 FF
     - 0
     - 858 after 11 detailed-route passes, route stopped
     - 7,037.4
     - `top-route-22 <top-route-22.rst>`_
   * - bench-4
     - ``ccu``
     - RTL on branch hit-latency, taken back: ready drops for a lost bank, store bytes to a hit behind one store
     - -163.1 (placed, ideal clocks, cluster_req1_ready)
     - -303.6
     - not timed
     - not routed
     - not routed
     - hit latency 7 (workload), 7 (all runs)
     - `bench-4 <bench-4.rst>`_
   * - bench-5
     - ``ccu``
     - RTL of commit af1c795: bench 16 of 16, coverage, mutants (survivors 2, 6, 10, 12, control 94, 97)
     - 0.0 (slice placed, ideal clocks, commit 93df81f)
     - 0.0
     - -62.1 (ideal clocks)
     - not routed
     - not routed
     - hit latency 7 (workload), 7 (all runs); hits per cycle 2.000
     - `bench-5 <bench-5.rst>`_
   * - top-place-2
     - ``ccu``
     - placement density 0.22, select padding and clamp pull, on slice-route-12's early views: global route
     - -64.3
     - -5,171
     - 13.9 SS, 10.0 FF
     - 0
     - not routed
     - 6,746.5
     - `top-place-2 <top-place-2.rst>`_
   * - slice-route-14
     - ``ccu_slice``
     - RTL of commit af1c795 with the corner blockage: routed clean, routed swap ECO, final database, GDS and views
     - -35.5
     - -444.2
     - -11.2 FF
     - 0
     - 0 router violations after 22 passes
     - 12,361.8 at global route (utilization 58.2%)
     - `slice-route-14 <slice-route-14.rst>`_
   * - slice-signoff-6
     - ``ccu_slice``
     - ``signoff`` on slice-route-14's final database: 23 passed; routing, LVS and record failed on stale pending rows only, electrical (5 slew pins), slack and clocks open
     - -34.9 (output), -1.2 (internal)
     - n/a
     - -11.2 FF
     - 0
     - DRC and LVS pass
     - 12,362 (61.47 mW, drop 0.270%)
     - `slice-route-14 <slice-route-14.rst>`_
   * - top-route-23
     - ``ccu``
     - slice-route-14's early views, placement stopped at overflow 0.18: global route; detailed route stopped by the out-of-memory killer in its third pass
     - -7.3
     - -44.8
     - 24.3 SS, 10.0 FF
     - 0
     - 33,293, 10,829 after two passes
     - 7,196.3
     - `top-route-23 <top-route-23.rst>`_
   * - top-route-24
     - ``ccu``
     - slice-route-14's final views, scratch build: global route
     - +1.2
     - 0
     - 24.5 SS, 10.0 FF
     - 0
     - not routed
     - 7,161.1
     - `top-route-24 <top-route-24.rst>`_
   * - bench-6
     - ``ccu``
     - RTL of commit b03ec07: bench 16 of 16; with ``slice_front.v`` of f550ba8, 15 of 16 (a load that lost its bank waits 267 cycles)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - hit latency 7 (all runs); hits per cycle 2.000
     - `bench-6 <bench-6.rst>`_
   * - mutants-5
     - ``ccu_slice``
     - RTL of commit b03ec07: the slice's draw, 28 of 30 (survivors 1 and 24, both equivalent) and control 17 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - `mutants-5 <mutants-5.rst>`_
   * - slice-route-16
     - ``ccu_slice``
     - RTL of commit 8087bc3 (starved-request repair, registered NoC write word), flow of commit 21a864a, new machine: routed clean; routed ECO running at the end of the session
     - -31.0 (routed, before the ECO)
     - -641.9
     - -49.5 FF
     - 0
     - 0 router violations after 8 passes
     - 12,403.2 at global route (utilization 58.3%)
     - `slice-route-16 <slice-route-16.rst>`_
   * - top-route-26
     - ``ccu``
     - slice-route-16's early views: routed clean, final database; no GDS or ``signoff`` (no slice final GDS); structure passes on the renamed netlist
     - -107.2 (flow's extracted report)
     - -31,686.8
     - 13.3 SS, 6.6 FF
     - 0
     - 0 router violations after 14 passes
     - 7,210.5 at global route
     - `top-route-26 <top-route-26.rst>`_

Pictures of each level are in ``runs/pictures``.
