slice-route-7: the registered lane, hold repair with delay cells
================================================================

The slice was rebuilt from synthesis with make in ``build/ccu_slice`` on a
new machine whose build cache was empty, from the RTL of commit 81a51fa (the
lane of the arriving fill beat registered beside ``beat_id``) and the flow
of commits f2f1431 to c6b8522, at 6 threads to global route and 10 for
detailed route. Against slice-route-6 it has:

- the registered lane in place of a lane select per tracker (3,011 cells
  fewer at synthesis);
- hold repair that may use the HB delay cells only
  (``flow/common/hold_repair.tcl``, commit c6b8522).

Hold repair with delay cells
----------------------------

The first repair after the tree of this run left the cell choice to
``repair_timing -hold``. It took ``BUFx2_ASAP7_75t_R`` throughout, about
12 ps a cell at FF, inserted about 11,000 of them for the 60 ps input
allowance (cells named up to ``hold11150``, 80,568 cells in all, 56.8%
utilization) and stopped with ``RSZ-0064`` at -44.7 ps on
``u_sync_port.slot1[118]``. A scratch session repaired the same built tree
with every ``BUF*`` cell barred and only the HB cells free: 4,213 cells
(4,165 ``HB4xp67_ASAP7_75t_R``) and -2.1 ps within the 10 ps margin. The
flow now repairs hold that way at both levels, and this run's figures below
are from the stage run again with it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 98 s
     - 65,182 cells
   * - placement
     - 6 min
     - 54.0% utilization (cells, taps and macros over the core)
   * - clock tree
     - 97 s
     - free registers at 415.0 ps at SS, latest gated group +14.1 ps after 6 gates moved
   * - repair after the tree
     - 220 s
     - setup -6.2 ps (``noc_wr_req_word`` outputs); hold -2.0 ps; 4,164 HB4 and 49 HB1 cells; 56.2%
   * - global route and repair
     - 940 s
     - no overflow; setup met with the 50 ps margin; hold -50.3 ps (TNS -2,704 ps), left to the routed ECO; 56.6%

Before its own repair the global route read -43.5 ps of setup and -25.3 ps
of hold; slew repair (1,161 buffers on 527 nets) and setup repair to the
50 ps margin (1,403 cells resized, most to a faster Vt) then cost hold the
other 25 ps.

Port registers on the global route's wires
------------------------------------------

A scratch session on ``5_1_grt.odb`` took every register that an input of
the cluster, NoC, crossbar, wake or configuration ports reaches, or that
drives one of their outputs (2,803), and read its clock arrival. The mean
register arrival was 408.0 ps at SS and 244.6 ps at FF. At SS 38 of them
sat 51 to 58 ps after it and 15, all clock gates such as
``u_fill.u_beat_gate``, 110 to 170 ps before it; the rest were within
50 ps. These are this flow's own figures on estimated wires, not the
``clocks`` check of ``signoff``.

Detailed route
--------------

Detailed route at 10 threads was clean after 20 passes in 7,276 s at about
29 GB, with no antenna violation. Violations after each pass: 55,110,
15,524, 12,510, 1,262, 634, 360, 298, 198, 179, 178, 104, 17, 9, 9, 5, 5, 5,
5, 1 and 0. After the fifth pass they sat in three 10 um windows, the worst
at (80, 140) um among the fill trackers and one at the north edge beside
``u_tag1``'s pins.

Routed ECO
----------

The routed database read -34.6 ps of setup and -39.0 ps of hold on its
extracted wires. The ECO stage (``flow/common/route_eco.tcl``, 10 threads)
found no net over the slew and capacitance limits, repaired setup to 0.0 ps
on the estimate and hold from -39.0 ps (567 endpoints) to -6.1 ps with
delay cells (``RSZ-0064`` on ``u_sync_port.slot1[32]``): 509 new cells, 74
resized or moved, 1,217 nets to route again.

- With every signal net unrouted (``eco_reroute_all``), the stage was
  stopped after the repair to try the shorter way.
- With only the changed nets unrouted, passes went 5,301 and 1,894
  violations; the router then stopped on DRT-1231 (``SE`` of
  ``u_home.response[4].held[19]``, net ``scan_en_leaf_11_0``), the stage
  unrouted that net and started again at 7,159 and 3,742 violations, about
  10 minutes a pass. After 4,641 s the kernel killed it for memory (34 GB)
  while a ``signoff`` run on a copy of the routed database (slice-signoff-4)
  ran beside it at four jobs.
- The full reroute was started again after that; it has no result in this
  record.

``signoff`` on the routed database without the ECO is slice-signoff-4.

The full reroute finished after this session's closing note: the ECO stage
took 8,989 s and left 14 routing violations after its 20 passes (55,926,
15,527, 12,767, 1,644, ... 54, 41, 24, 16, then 14 three times), with no
antenna violation. The final stage's own extraction then read setup
-9.7 ps (TNS -56.3 ps) and hold -4.6 ps, at 56.8% utilization, and the
views of all three corners were written. No ``signoff`` run has read this
database yet, and its 14 violations need a routed fix first.

Route repair after the ECO
--------------------------

A stage after the ECO (``flow/common/route_repair.tcl``, ``5_4_route_repair``)
reroutes the nets of the ECO's 14 markers on its database, the rest of the
routing held. Three runs this session, at 6 and 8 threads:

- Nets within 3 um of a marker, 1,217 of them: the first run was killed for
  memory in its first pass (28 GB, beside slice-signoff-5 and the top's
  flow). The second stopped on DRT-1231 at three scan enable pins in turn
  (``u_fill.g_queue[0].g_entry[3].data[35]``, ``u_front.command_line[14]``,
  ``u_home.response[4].held[19]``); each time the stage unrouted that pin's
  net and started again, each first pass about 12 minutes. The fourth
  attempt went 14,911, 10,586, 10,193, 8,953 and then 8,873 to 8,580 over
  seven more passes, and was stopped as not converging.
- The 15 nets that the markers name: stopped on DRT-1231 at the first of the
  same pins, and ended to give the top's detailed route the memory.

The final database and views in use are those of the ECO (14 violations).
