slice-signoff-3: sign-off of the slice of slice-route-4
======================================================

``signoff run signoff/ccu_slice.toml -j 8 --record`` ran on the slice of
slice-route-4 (commit 71c5d46 and the flow of 5f5a68a), after the ECO
stage with its repair off, the final stage, the GDS and the views
(``make slice-views THREADS=8``). The run took 30 minutes and wrote the
slice's row of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - slice-signoff-2
     - slice-signoff-3
   * - passed
     - 16
     - 22
   * - slack
     - setup -78.7 ps (784 endpoints), hold -24.5 ps (278)
     - setup -75.2 ps (369 endpoints), hold -33.3 ps at SS, -21.6 ps at FF
       (12)
   * - electrical
     - 796 slew pins at SS, 3 capacitance
     - 551 slew pins at SS, 1 capacitance
   * - clocks
     - slew 102.9 ps at TT on 63 pins, port skew 55.2 ps
     - slew 82.1 ps at TT on 17 pins, port skew 79.9 ps at SS on 176
       registers
   * - ir
     - VSS 1.30%
     - VSS 1.41%
   * - structure
     - register fields not listed
     - 10 address bits not listed (passes with the entries added after the
       run)
   * - power
     - 86.7 mW
     - 85.9 mW

The checks that passed are lock, size, design, crossings, bench, equiv,
coverage, placement, LVS, grid, parasitics, corners, rtl, power, gatesim
(24 runs on the final netlist), macros, routing, DRC, mutants, exceptions,
constrained and sdc. Antenna, frozen, rebuilt, levels, goals and faults do
not apply.

Setup
-----

The worst setup paths are the fill beat capture, from ``u_fill.beat_id``
through the lane select into every tracker's data register:

::

   340.7  340.7   clock network delay (propagated)
   202.4  543.1 ^ u_fill.beat_id[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   slew 381.1
   137.9  681.0 v _081891_/Y (INVx2_ASAP7_75t_L)
   114.2 1343.6 v _100829_/Y (AO21x1_ASAP7_75t_R)                      slew 185.1
          1366.6 v u_fill.g_tracker[2].data[24]$_DFF_P_/D
   -75.2   slack (VIOLATED)

Global route had put this slice at +13.8 ps, so the routed wires cost about
90 ps here. The flop's output carries 29.5 fF at a slew of 381 ps, and the
misses share the slew limit's cause: routed wires loading x1 and x2 gates
that the repair at global route had sized for lighter loads. The NoC read
register removed the former worst path (-72.2 ps at ``noc_rd_req_line``),
and the 50 ps margin at global route halved the failing endpoints.

Hold
----

Twelve endpoints miss hold at FF, the worst the cluster response inputs
``xbar_rsp_in_core`` into ``u_sync_port.rsp_core_q``. The routed repair,
which would buffer them, is off (slice-eco-1).

Clocks and IR
-------------

17 clock pins exceed the 60 ps slew limit at TT, against 63 before, and
176 port registers sit more than 50.9 ps from the mean at SS. The VSS drop
of 1.41% is at ``clkbuf_2_2_0_u_front.g_port[0].c2_clk``, a clock buffer of
the front end, against the slice's 0.3% share.

What was not done
-----------------

The scan_shift mode ran with the rest (its hold misses are those of func).
The DRC deck ran on 89 of the die's 441 windows, as ``signoff`` chooses;
62,260 markers in 15 rules that stock blocks break too were not judged.
