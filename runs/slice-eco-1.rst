slice-eco-1: setup, hold and electrical repair on the routed slice
==================================================================

The ECO stage (``make slice-eco``, ``flow/common/route_eco.tcl`` with
``eco_settings.tcl`` of commit 0467aba) ran on the routed slice of
slice-route-3 with the parasitics that ``route_spef.tcl`` extracted from
it. It took five attempts to reach a repair that runs, and its routing
did not converge.

Attempts
--------

The first attempt renamed the scan enable buffers after reading the SPEF,
and every ``scan_en_leaf_*`` node of the SPEF then named a missing pin
(STA-1652, STA-1654). The SPEF is now written after the same renaming.

The resizer then stopped at its first move with
``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'_082241_/Y' and net '_036734_' ... found route to 1 pins, expected 2``,
with buffering on, with buffering off, after a new ``global_route`` (which
printed nothing and kept the stored routes), and with placement estimates
set as the source. The move that fails is buffer removal. With buffering,
buffer removal and gate cloning all off, the repair ran.

``insert_buffer`` stopped with a segmentation fault in
``dbBlock::makeNewInstName``, so the buffers for the slew and capacitance
limits are made with odb commands.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - limits
     - 133 nets buffered at their driver, 13 buffers resized to BUFx12f
   * - setup at SS
     - 430 cells resized (166 up, 264 threshold swaps), 54 pin swaps; -77.6 to -40.0 ps, TNS -12,923 to -202 ps on the resizer's estimate
   * - hold at SS and FF
     - 1,631 hold buffers, -24.5 to +10.0 ps
   * - legalization
     - 1,764 new cells, 339 resized or moved, 4,391 nets to route again (3,439 in global route)

The new nets of the limit buffers had no parasitics in the session
(EST-0027, wire load models), so the setup estimate above is optimistic
for them.

Routing
-------

The router stopped twice on a scan enable pin without an access point
(``[ERROR DRT-1231] Pin u_home.line_waiters\[105\]$_DFFE_PP_/SE does not
have access point``, then ``u_home.execute_buffer_value\[14\]$_DFF_P_/SE``),
next to legalized new cells. Each time that net was unrouted and the router
ran again, which costs about 20 minutes of pin access. The third run went
21,504, 7,668, 7,143, 5,353 and 5,231 violations in its first five passes
and then stayed at 5,208 to pass 20, in 2 h 9 min at 8 threads: 2,565
shorts, 1,479 end-of-line keep-outs, 784 spacing, 181 end-of-line spacing,
154 cut spacing and 45 cut shorts, spread over the logic between the bank
columns. 590 of them involve VDD or VSS and 950 a limit buffer's or hold
buffer's net. The count did not move for fifteen passes, so these are
conflicts of new cells and wires with routes and rails that the router
keeps.

Extracted with those violations, the database reads -127.5 ps setup at SS
(``noc_rd_req_line[26]``, now behind a limit buffer on a long wire), TNS
-2,701 ps against -13,599 ps before, and hold -4.2 ps at FF against -24.5
ps (scratch extraction of the saved database, not a sign-off run).

Outcome
-------

The repair stays in the stage behind ``eco_repair``, which is 0, so the
stage now only renames the scan enable buffers, and the final database
keeps the clean routing of slice-route-3. Before the repair is turned on
again, the new cells need room when they are legalized (padding, or sites
away from routed wires), and hold, which costs most of the new cells, is
better repaired before detailed routing. The NoC read address outputs need
an output register rather than a buffer.
