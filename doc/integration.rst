Leuser-CCU integration guide
============================

Leuser-CCU (module ``ccu``) is a hard block in ASAP7 that serves six clusters
of eight DSP cores at 983.04 MHz. It holds six copies of the slice
(``ccu_slice``, instances ``u_slice0`` to ``u_slice5``) on the switched array
supply VDD_ARR and a top on the always-on supply VDD. Slices 0 to 2 stand
along the north edge and slices 3 to 5, mirrored, along the south edge, with
the top's spine between them. Cluster k and its NoC port connect to slice k
through pins on the die edge beside that slice. The register port, the
clocks, resets, power controls, scan and the fronthaul input enter on the west
end of the spine, and the fronthaul output leaves on the east end.

The ports, registers and their behaviour are given in Leuser-CCU interface
(``doc/interface.rst``) and the design in the specification (``doc/spec.rst``).
Figures name the run that produced them.

Outline and views
-----------------

The routed block of run top-route-8 is 639.36 by 492.48 um. The VDD_ARR edge
rows described below add 6.48 um at the north and at the south edge, which
makes the die 505.44 um tall (top-route-9, built to global route).

.. list-table:: Files of a top build (``build/ccu``)
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``
     - layout with the six slices merged in
   * - ``6_final.def``
     - placed and routed top, with the slices as blocks
   * - ``6_final.v``
     - netlist of the top, with the slices as instances
   * - ``6_final.spef``
     - parasitics of the top
   * - ``bumps.csv``
     - bump sites and the M9 straps under each

The top flow writes no abstract LEF or Liberty of the whole block. The slice's
own views (LEF, Liberty at SS, TT and FF, insertion delays) are in
``build/ccu_slice/views``.

Pins
----

Every pin order is listed in Leuser-CCU pin order (``doc/pins.rst``), which
``scripts/pin_tables.py`` generates from the floorplans. The cluster and NoC
pins of the top stand on the die edge in line with the slice pins below them
and on the same layer, so their order along the edge is the slice's own.

.. list-table:: Pins per edge (top-route-8)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Contents
   * - North
     - M5
     - 3,189
     - ``cluster0`` to ``cluster2`` and ``noc0`` to ``noc2``, 1,063 over
       each slice
   * - South
     - M5
     - 3,189
     - ``cluster3`` to ``cluster5`` and ``noc3`` to ``noc5``
   * - West
     - M4
     - 514
     - ``fronthaul_in_*``
   * - West
     - M6
     - 194
     - register port, ``clk``, ``reg_clk``, resets, ``arr_iso``, scan and
       ``test_mode``
   * - East
     - M4
     - 514
     - ``fronthaul_out_*``

The west and east pins are centred on the spine, on every second track of
their layer. Within a group the north and south pins stand 0.144 um apart.

Power and bumps
---------------

.. list-table:: Supplies
   :header-rows: 1

   * - Supply
     - Voltage
     - Feeds
     - Bumps (top-route-8)
   * - VDD
     - 0.70 V, always on
     - the top: crossbar, wake fan-out, register port, clamps, fronthaul
       stages, top registers
     - 13
   * - VDD_ARR
     - 0.70 V, switched by the board regulator
     - the six slices and the edge rows
     - 44
   * - VSS
     - 0 V
     - both domains
     - 60

The block has no power switch of its own. You park the array by switching
VDD_ARR off at the regulator, and the clusters and the array NoC must share
that supply, because the cluster and NoC nets run between them and the slices
without isolation. The block's UPF declares VDD_ARR as the driver supply of
each cluster and NoC input and the receiver supply of each such output. Both
supplies run at one voltage, so no signal needs a level shifter.

The block's supply pins are its M9 straps, 1.6 um wide. Every 10.8 um across
the die holds one strap each of VDD and VDD_ARR and two of VSS, so a 16 um pad
covers a strap of its own net wherever it stands. The bumps stand on a 50 um
grid of 16 um pads, centred on the die's middle column and on the spine, and
``flow/ccu/bumps.tcl`` assigns each site by these rules:

* A pad clear of the slices takes VDD. These are the 13 sites of the row over
  the spine.
* A pad wholly over one slice takes VDD_ARR or VSS in a checkerboard.
* A pad across a slice edge takes VSS.

Sign-off feeds each M9 strap under a pad at three points, the pad centre and 1
um inside each pad edge. The same stage writes these points to
``build/ccu/bump_sources.toml`` and fails when ``signoff/ccu.toml`` holds other
ones. The block's static drop limit (3% per rail at 1.25 times peak power)
counts from these points, so the drop of your package and bumps comes on top.

Each cluster and NoC port of the top gets one buffer in a band of VDD_ARR rows
along the north or south edge, between the die margin and the slices. The band
is 6.48 um high, of which the 16 rows farthest from the slice hold cells and
the rest keeps the tap script's halo, and it takes its supply from the M9
mesh's VDD_ARR straps over the band, so it needs no bump of its own and
powers down with the array. Every top cell on a cluster or NoC net stands in
the band and is named ``arr_edge_*``. In top-route-8 these ports are still
wired straight to the slice pins; top-route-9 has the band and its buffers.

.. list-table:: Peak power (estimate)
   :header-rows: 1

   * - Supply
     - Power
     - Current at 0.70 V
     - Basis
   * - VDD_ARR
     - about 347 mW
     - about 0.50 A
     - 57.8 mW a slice, of which 21.6 mW is logic (slice-signoff-3) and
       36.2 mW SRAM (early-power-2)
   * - VDD
     - about 25 mW
     - about 35 mA
     - 540.1 mW for the block less six slices at 85.9 mW (top-signoff-1)

No sign-off run has measured power with the SRAM rule of the specification
yet, so both figures are estimates.

Clocks
------

``clk`` runs the top and every slice at 983.04 MHz (1,017.25 ps), or any lower
rate down to 100 MHz in functional mode. It runs at 100 MHz in scan shift.
``reg_clk`` runs the ``reg_clk`` side of the register port at 100 MHz and is
asynchronous to ``clk``. No clock is divided or generated in the block.

The port budgets count from the mean clock arrival at the top's registers in
the spine, not from the ``clk`` pin. You must therefore treat the ``clk`` pin
as a sink whose latency is the spine column of the table below, and balance
your tree so that the clusters' and the NoC's registers see the edge when the
block's registers do.

.. list-table:: Clock insertion delay of ``clk`` (ps)
   :header-rows: 1

   * - Corner
     - Slice pin to slice registers (slice-route-4)
     - Top pin to slice pins (top-route-8)
     - Top pin to spine registers, mean (top-route-8)
     - Top pin to slice registers (estimate)
     - Designed target
   * - SS
     - 330.3
     - 679.5 to 717.9
     - 986.4
     - 1,009.8 to 1,048.2
     - about 630
   * - TT
     - 251.4
     - not timed
     - not timed
     - not timed
     -
   * - FF
     - 206.4
     - 442.0 to 472.7
     - 635.5
     - 648.4 to 679.1
     - about 400

The slice figures come from the slice's views, measured on its extracted
wires. The top figures are those of top-route-8's final database on its
extracted wires. The slice register arrivals add the slice's own insertion
from its Liberty abstract to the pin arrivals, so they are estimates. The
slice's Liberty views also rest on SRAM views that exist at the typical corner
only, so every slice timing arc through a macro is an estimate at SS and FF.

The designed clock of the specification (a trunk on M6 and M7 to the die's
centre and a fishbone along the spine) is meant to bring the insertion to
about 630 ps at SS with the slices' and the spine's registers within 20 ps of
one mean. Until a run builds it, plan your tree for the top-route-8 figures
and expect them to change.

Port budgets
------------

The budgets below are the block's timing limits (``signoff/ccu.limits.toml``).
An input delay is the time your logic takes after the clock edge at the
block's registers to present an input. An output delay is the time your logic
needs before the next edge. Minimum delays are 0 on every port.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Driver assumed
     - Output load
   * - ``cluster*``
     - ``clk``
     - 360 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``noc*``
     - ``clk``
     - 460 ps
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - ``fronthaul_*``
     - ``clk``
     - 510 ps
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - ``reg_*``
     - ``reg_clk``
     - 4.0 ns
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - scan, ``scan_en``, ``test_mode``
     - ``clk`` (``scan_in[4]`` and ``scan_out[4]`` on ``reg_clk``)
     - 40% of the period
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF

Both clocks are timed with 30 ps of uncertainty for setup and 10 ps for hold,
and with 5% derates on cells and nets. ``rst_n``, ``arr_rst_n``,
``reg_rst_n`` and ``arr_iso`` have no clock. Each path from them inside the
block is bounded by a maximum delay of 1 ns and has no hold check.

What your chip must hold
------------------------

* Drive every input with a cell at least as strong as ``BUFx4_ASAP7_75t_L``
  and load every output with no more than the capacitance in the budget
  table, your wire included.
* Keep every cell that you add on a cluster or NoC net on VDD_ARR. A VDD cell
  there would have its input floating while the array is parked.
* Drive ``arr_iso`` and ``arr_rst_n`` glitch-free from the power controller
  on an always-on supply. ``arr_iso`` switches the clamps directly, and a
  glitch reaches every slice output into the top.
* Hold each reset low for its minimum time: 100 ns for ``rst_n`` and
  ``reg_rst_n``, and 40 ns for ``arr_rst_n``. The clusters and the array NoC
  must be reset with the array.
* Run ``reg_clk`` at 100 MHz. The host raises ``reg_req`` with the other
  register inputs stable, keeps them stable while ``reg_req`` is 1, and waits
  for ``reg_ack`` to fall before the next access.
* Keep ``scan_en`` and ``test_mode`` at 0 in functional operation.

Park and restore
----------------

Before you park the array, stop cluster traffic with no request open at any
port. Stores that the NoC has not acknowledged and every sync line are lost,
so software ends with a release. The register port, the fronthaul bus and the
top registers keep working throughout, and ``ARRAY_STATUS`` shows
``arr_iso`` and the array reset as the block sees them.

.. list-table:: Park
   :header-rows: 1

   * - Step
     - Action
     - Condition
   * - 1
     - Raise ``arr_iso``
     - Cluster traffic has stopped. The clamps force every slice output into
       the top to 0 at once, and the top holds every valid and ready into the
       slices at 0 from the third ``clk`` edge after the rise at the latest.
   * - 2
     - Lower ``arr_rst_n``
     - After ``arr_iso`` has risen.
   * - 3
     - Switch VDD_ARR off
     - After ``arr_rst_n`` has fallen.

.. list-table:: Restore
   :header-rows: 1

   * - Step
     - Action
     - Condition
   * - 1
     - Switch VDD_ARR on
     - ``arr_rst_n`` low and ``clk`` running.
   * - 2
     - Lower ``arr_iso``
     - ``arr_rst_n`` has been low for at least 40 ns since VDD_ARR came
       within range, so the slice outputs hold their reset values.
   * - 3
     - Raise ``arr_rst_n``
     - After ``arr_iso`` has fallen. No slice may run while its outputs are
       clamped.

A register access to a slice that is open when ``arr_iso`` rises, or that
starts while the array is isolated or in reset, ends with ``reg_error``. Such
an access can still have written the slice register, because the request may
reach the slice before the top sees the isolation.

Scan
----

Scan shift runs in mode ``scan_shift``: ``clk`` and ``reg_clk`` at 100 MHz,
``scan_en`` and ``test_mode`` at 1, ``arr_iso`` at 0 and the three resets held
at 1, with VDD_ARR on. The slice chains leave through the clamps, so
``arr_iso`` at 1 would force their outputs to 0, and a reset would clear every
chain. ``test_mode`` takes the reset synchronizers out of the reset paths.

.. list-table:: Scan chains (scan-sim-top-1, on top-route-5 and slice-route-4)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Clock
     - Flip-flops
   * - 0 to 3
     - the top's chains
     - ``clk``
     - 1,606 or 1,607
   * - 4
     - the top's register port chain
     - ``reg_clk``
     - 79
   * - 5 + 8k + c
     - chain c of slice k
     - ``clk``
     - 1,788 or 1,789

The longest chain of 1,789 flip-flops takes 17.9 us to load at 100 MHz. The
lengths were traced on the netlists of top-route-5, and the chains of later
top runs have not been traced.
