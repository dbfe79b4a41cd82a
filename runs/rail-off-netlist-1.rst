rail-off-netlist-1: the rail-off simulation on the final netlists
=================================================================

``make rail-off-sim-netlist`` ran the rail-off bench on the routed top of
top-route-8 (``TOP_BUILD`` set to that run's build folder) and the final
slice of slice-route-4 (``SLICE_BUILD=build/ccu_slice``). The scripts came
from the working tree at commit 581601d, and the simulator was Icarus 13.0
on one thread. Both netlists are older than that RTL. top-route-8 was built
at d7d3c5b, before the request gating of commit 30c6150, and slice-route-4
at 71c5d46, before commits bc434ac and 01578d0. The run took 12 min 55 s,
and 70 s of that was compiling.

The bench, the agents and the output checks are those of
``make rail-off-sim``. Three things still come from the RTL: the port
hookup, the slice's ``WTB_DEPTH`` of 4 for the expected slice ID, and a
probe named ``u_fronthaul`` on ``core_rst_n``, which is needed because the
agents read the fronthaul reset by its RTL path. The rest is the two
netlists with fill and tap cells dropped, simulated with the kit's cell
models. The flops get 10 ps from clock to output, so that the zero-delay
clock trees cannot race. The register check covers the 6,567 top flops,
grouped by instance name into 163 registers. It also covers the 2,058 clamp
outputs (343 a slice) for as long as ``arr_iso`` is 1. While the rail is
down, the 43 outputs of each slice and every ``arr_edge_port_*`` output are
forced to x. Each slice's 14,313 flops, 122 clock-gate latches and 13
macros are made unknown when the rail drops and again when it returns.
top-route-8 has no ``arr_edge_port_*`` cell, so no buffer was forced.

Results
-------

The park itself is clean on the netlists. No top flop, clamp output or
always-on output went unknown from the park to the end of the array reset.
The run still fails, on two causes that the RTL run cannot show.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL (``make rail-off-sim``, same tree)
     - rail-off-netlist-1
   * - Loads, stores, atomics, fronthaul beats
     - 3,264, 480, 360, 6,265
     - 3,264, 480, 360, 6,265
   * - Errors
     - 0
     - 0
   * - Unknowns on top registers or always-on outputs from the park on
     - 0
     - 6, all on ``u_regs.reply_rdata_q`` after the restart
   * - Unknowns on clamp outputs while ``arr_iso`` is 1
     - not checked
     - 0
   * - Unknowns on control outputs outside the park
     - 0
     - 2,068, all on ``scan_out``
   * - Unknowns on top outputs after the restore
     - 0
     - 1,092, all on ``scan_out``
   * - Run time
     - 107 s
     - 12 min 55 s
   * - Verdict
     - PASS
     - FAIL

.. code-block:: text

   108.926 ns: UNKNOWN scan_out during workload
   1239.415 ns: 976 unknowns during workload
   1248.1 ns: VDD_ARR off
   5088.3 ns: parked for 3840 ns, 32 register accesses
   5130.720 ns: UNKNOWN scan_out during restore
   5642.774 ns: UNKNOWN u_regs.reply_rdata_q during restart
   FAIL rail-off-sim-netlist: 0 errors, 6 unknowns on top registers or always-on outputs, 2068 on control outputs, 1092 on top outputs after the restore

Scan outputs
------------

In the RTL ``scan_out`` is always 0, because the slice ties its
``scan_out`` to 0 and the top adds five zeros. In the netlists the
chains are stitched, and each bit shows the last flop of its chain. The
top's chains end on bits of ``u_fronthaul.g_part[*].stage1_q`` and on
``u_regs.captured_wdata[21]``. The slice's chains end on registers such as
``u_mbist.mismatch[10]``, ``u_home.slot1_request[60]`` and
``u_home.tag_late_word[20]``. None of these has a reset, and some follow
macro read data, which the SRAM models make unknown between reads. So
``scan_out`` was unknown in 976 of about 1,110 workload cycles and stayed
unknown after the restore. This was not fixed here. It can be fixed in
the flow by ending each chain on a flop with reset or by holding
``scan_out`` at 0 while ``scan_en`` is 0. Otherwise, both control-output
checks must treat ``scan_out`` as undefined outside scan.

Reply capture of the register port
----------------------------------

``ccu_regs`` loads ``reply_rdata_q`` from the open slice's
``cfg_rsp_rdata`` in every ``STATE_SLICE`` cycle until ``reply_q`` is set.
``cfg_rsp_rdata`` of ``slice_mbist`` has no reset and is loaded only by a
request. After the restore, it is therefore unknown until the slice's first
reply, and ``reply_rdata_q`` holds x for one cycle. The six counts fit
one such cycle in the first read of each slice. The value that is returned
is taken at the reply, and the run reported no error on any register read.
A monitor compiled with the same netlists printed the first case, a read
of slice 0 (the state is decoded from the one-hot flops):

.. code-block:: text

   5641.756 ns  state SLICE  cfg_rsp_valid 0  cfg_rsp_rdata 0XXXXxxx  reply_rdata_q 0cc50804
   5642.774 ns  state SLICE  cfg_rsp_valid 1  cfg_rsp_rdata 0cc50804  reply_rdata_q 0XXXXxxx
   5643.792 ns  state SLICE  cfg_rsp_valid 0  cfg_rsp_rdata 0cc50804  reply_rdata_q 0cc50804

The RTL has the same capture, but its run keeps the old read data. The RTL
bench forces each slice register to x and releases it at the restore. When
the register is an ``output reg``, Icarus returns it to its value from
before the force, and a small two-module case showed this. So in the RTL
run ``cfg_rsp_rdata`` held the slice ID through the park. This was not
fixed here. It can be fixed by loading ``reply_rdata_q`` only when the
reply is seen, or by resetting ``cfg_rsp_rdata``. Otherwise, the check must
exempt this register.

Bad input
---------

``make rail-off-sim-netlist-fail-test`` (``tests/cases/rail_off_clamp_buffered.sh``)
replaced the clamp ``u_iso2.g_bit[342].u_and`` (``xbar_req_out_valid`` of
slice 2) by ``BUFx2_ASAP7_75t_R`` in a copy of the same top netlist. The
run failed on the clamp outputs, as it must, in 12 min 55 s:

.. code-block:: text

   1249.086 ns: UNKNOWN u_iso2 clamp outputs during parked
   5088.300 ns: 3772 unknowns during parked
   PASS rail-off-sim-netlist-fail-test: the buffered clamp was reported

No top register or always-on output was reported in that run apart from
the same six of ``reply_rdata_q``. While the rail is down, the crossbar and
the wake fan-out are in reset and the register port is blocked by the
synchronized isolation, so one failed clamp reaches no register. This is
why the clamp outputs are checked directly.

Edge buffers
------------

No final top netlist has ``arr_edge_port_*`` cells yet. The script was
also run on a netlist that OpenROAD wrote from the placed top
(``3_3_repair.odb``) of the top build that follows top-route-8. It found
6,378 ``arr_edge_port_*`` buffers and forced all of them. The figures and
the verdict were the same as in the table above, and the run took 12 min.
That netlist has no clock tree, and the run is not a sign-off of that
build.

Not checked
-----------

- Timing. The netlists have no delays, and the supply steps off and on at
  once, so skew, glitches on the clamps while ``arr_iso`` moves and any
  ramp of ``VDD_ARR`` are not covered.
- Any top cell on ``VDD_ARR`` that is not named ``arr_edge_port_*``. Such a
  cell is simulated as powered.
- Netlists built from the current RTL. Both netlists predate commits
  30c6150, bc434ac and 01578d0.
- More than the one traffic pattern of the bench.
