top-route-1: the top on the routed slice views
==============================================

The top was synthesized, placed and taken through its clock tree and
post-tree repair into global route on the views of the routed slice
(slice-route-3):
its LEF, its Liberty view of each corner written in a session of its own
from an SDC without ``set_driving_cell``, and the mean register clock
arrival that each view session records (349.5 ps at SS, 215.3 ps at FF).
The runs used the targets ``top-synth``, ``top-place``, ``top-cts`` and
``top-route`` of ``flow/ccu/ccu.mk`` with ``TOP_THREADS=4`` and the slice
views, slice GDS and build folder given on the command line. The flow is
that of commit 86dbe77 with the changes below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, TNS at SS
     - Hold at SS
     - Setup WNS at FF
     - Hold at FF
   * - 3_2 global placement
     - 478 s
     - ideal clocks
     -
     -
     -
   * - 3_3 repair
     - 321 s
     - -11.0, -32.9 ps
     - +11.0 ps
     - +16.6 ps
     - not repaired
   * - 3_4 detailed placement
     - 431 s
     - -10.8, -11.0 ps
     - +26.6 ps
     - +20.3 ps
     - not repaired
   * - 4_1 clock tree
     - 489 s
     - -542.8, -258,677 ps
     - -119.6 ps
     - +26.8 ps
     - -91.5 ps
   * - 4_2 repair
     - 1,610 s
     - -324.4, -171,600 ps
     - -19.3 ps
     - +64.4 ps
     - -54.0 ps
   * - 5_1 global route
     - stopped after 46 min
     - not reached
     -
     -
     -

Synthesis gave 20,935 cells. After detailed placement the top held 29,673
standard cells (13,397 of them buffers) in 4,690 um2, with 1.4% SLVT, and
after post-tree repair 34,982 cells in 5,243 um2, with 4.8% SLVT (LVT 54.3%,
RVT 40.9%). Hold repair after the tree inserted 2,058 hold buffers
(``RSZ-0032``), 3,900 cells in all with its sizing buffers, and stopped with ``RSZ-0064`` at
-54.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1 (stand-in views)
     - top-route-1
   * - Global placement overflow at the end
     - 0.236 (diverged, reverted)
     - 0.097
   * - Legalization displacement, mean and max
     - 18.1 um, 103.8 um
     - 1.4 um, 27.7 um
   * - Wire length growth in legalization
     - 39%
     - 3%
   * - Detailed placement run time
     - 3,258 s
     - 431 s
   * - Setup WNS at SS after placement
     - -403.2 ps
     - -10.8 ps
   * - Spine register arrival at SS, FF
     - 845, 541 ps
     - 874, 566 ps
   * - Slice clock error at SS
     - -98 to -104 ps
     - -1.7 to +3.8 ps
   * - Slice clock error at FF
     - -52 to -57 ps
     - 0.0 to +4.9 ps

Placement
---------

In top-cts-1 detailed placement moved cells 18.1 um on average and
103.8 um at most, grew the wire length by 39% and took 3,258 s. Two faults
in the flow caused it.

The global placer diverged. With ``-routability_driven`` it inflated the
cells by 132%, found no better congestion and reverted, and the
timing-driven pass that followed was handed a target density of 1.19:

::

   [INFO GPL-0110] Timing-driven: new target density: 1.1878418
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  397 overflow: 0.236 HPWL: 1102187187

The snapshot it returned held 17,631 cells, the crossbar and the clamps of
all six slices, in the 20 um column at the middle of the spine, at about
twice the area of that column, which legalization then spread.

The fronthaul stage regions held 8 cells each instead of 522. The floorplan
puts each stage's flops and clock gates in its region, but the scan swap
replaces every flop by a new instance, which belongs to no group, so only
the clock gates stayed. The 1,024 stage flops were placed mid-spine, 300 um
from their clock gates at the die ends, and each gate then drove its whole
subtree over that distance (837 ps of slew and about 500 ps of delay at SS).

``global_place.tcl`` now puts the stage flops back in their groups after
the scan swap, places without routability mode, and keeps the database
apart and stops when the placer reports divergence. The placer reached an
overflow of 0.097 at iteration 323, and legalization moved cells 1.4 um on
average and 27.7 um at most, for 3% more wire length, in 431 s for the whole
stage.

Slice pin latency before the tree
---------------------------------

With ideal clocks OpenSTA takes the slice Liberty's ``min_clock_tree_path``
off the capture edge at a slice pin (``macro clock tree delay``, 261.3 ps,
at the slow view's value in both corners) and adds nothing on the launch
side. A single pin latency of minus the insertion therefore made paths into
the slices 261 ps too pessimistic:

::

   -349.5  667.7   clock network delay (ideal)
          637.7 ^ u_slice0/clk (ccu_slice)
   -261.3  376.4   macro clock tree delay

The slice pins now get -349.5 ps as their late latency (launch) and
-88.2 ps as their early latency (capture for setup), so that setup before
the tree sees the slice registers where the built tree puts them. With
propagated clocks no macro clock tree delay is applied, and no pin latency
is set after the tree. The insertion is read from the file that each view
session writes beside its Liberty. Hold before the tree is not repaired.

Clock tree
----------

The 845 ps spine tree of top-cts-1 had two causes besides the stage flops.
The tree builder takes the 46 clock gates for macros, builds the 289 free
registers a tree of their own and balances it to the gated registers with
delay buffers. Six of them (420 ps at SS) left the free registers at
1,079 ps against 897 ps for the gated ones. ``cts.tcl`` now removes stages
from the head of that chain while the free registers are more than 20 ps
later than the gated ones' mean (three stages came off, 1,027 against
1,047 ps). The tree is built with blockages over the rowless channels and
margins, which stand only for that stage, because the global placer counts
every blockage of the die into each region (``GPL-0304`` at the first
attempt).

Even so, the spine's registers sit about 510 ps after the tap of the middle
north slice at SS: the clock gate tree spans the spine from the west stage
region to the east one (three BUFx8 wire stages), the builder's delay
buffers stay on some gate branches, and each crossbar gate drives 177 flops
over three levels. The slices therefore need to be later, not the
registers. The offset fit now also builds an equal chain behind each slice
tap when the register chain cannot be shorter than one stage, and checks
each slice at each corner instead of the mean. Every slice came within
5 ps at both corners once legalized:

::

   Slice    Corner   Pin ps  Insertion  Slice regs  Spine regs    Error
   u_slice0 ss        528.0      349.5       877.5       873.9      3.6
   u_slice2 ss        522.7      349.5       872.2       873.9     -1.7
   u_slice0 ff        355.1      215.3       570.4       565.5      4.9
   u_slice5 ff        350.2      215.3       565.6       565.5      0.0
   Register offset: 0 BUFx12_ASAP7_75t_L and 1 BUFx12_ASAP7_75t_SL stages.
   Slice delay: 6 BUFx12_ASAP7_75t_L and 0 BUFx12_ASAP7_75t_SL stages

The other slices lie between these (``reports/4_1_cts_slice_clock.txt``).
The spine's registers now arrive at 874 ps at SS and 566 ps at FF, against
845 ps and 541 ps in top-cts-1 and 907 ps before the chain was trimmed.
The builder's ``-balance_levels`` is obsolete in this OpenROAD and
``-delay_buffer_derate 0`` left the tree unchanged, so neither is used.

Reset and isolation inputs
--------------------------

``rst_n``, ``arr_rst_n``, ``reg_rst_n`` and ``arr_iso`` took their input
delay of 0 at the registers' mean clock arrival. Once the tree is built
that reference adds the spine's whole insertion (912 ps) to the launch of
their ``set_max_delay -ignore_clock_latency`` bound, which then failed by
up to 995 ps on the clamp enables. The three SDCs now set these delays on
the clock itself, so the bound counts from the pin, as its comment says.
Before the tree the two forms read the same, so the stamps of the placement
stages were refreshed without rerunning them.

Clock gate enables
------------------

After the tree the worst setup paths run from a slice's
``xbar_req_in_ready`` through the clamp into the enable of a crossbar head
gate:

::

   859.0 1381.8 ^ u_slice2/xbar_req_in_ready (ccu_slice)
     8.5 2055.0 ^ u_sync_xbar.g_req_src[0].u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
         1607.1 ^ u_sync_xbar.g_req_src[0].u_head_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
  -542.8   slack (VIOLATED)

The slice output takes half the period after the slice's registers, the
top's logic from the slice edge to the gate takes 673 ps, and the gate's
clock arrives 284 ps before the spine's mean register arrival, because it
sits above its gated subtree. Before the tree the gate was clocked with the
registers, so these paths were not seen. They need the gate enable
registered or taken from a register in the crossbar, or a shallower gated
subtree, and are not closed in this run.

Post-tree repair brought setup at SS from -542.8 to -324.4 ps, and the
endpoints left are these gate enables and the crossbar payload registers
behind them. Setup at FF met with 64.4 ps to spare. Cluster and NoC ports were checked on the
netlist after post-tree repair: their 6,378 nets hold no top cell, each
running from its port straight to its slice pin.

What was not done
-----------------

Global route was started on the repaired database. Pin access took 156 s,
and ``global_route`` with 30 congestion iterations had not returned after
about 43 minutes more, so the run was stopped and no overflow figure
exists. The stage captures the router's output with ``tee -quiet`` to read
the overflow line, so its log shows nothing while the router runs, and the
next run should let the output through.

Detailed routing, fill, the final stage, the GDS merge and the sign-off run
(``signoff run signoff/ccu.toml --only ... --out build/signoff/ccu.top4``)
were not run, because timing is far from met and the time for this run
ended. DRC and LVS were not run. ``signoff/ccu.toml`` now takes its
``[files]`` from the variable ``top_build`` (default ``build/ccu``), so a
build elsewhere is judged with ``-D top_build=FOLDER``. The picture
``pictures/ccu_post_tree.png`` showed the database after post-tree repair, since
no routed database exists; it now shows that of top-route-3. The log of detailed placement was damaged by a
second run started on the same build by mistake, and its figures above are
those read before. The ``scan_en`` split by location finds every flop
behind one buffer, because timing-driven placement has already buffered
``scan_en``, so that split does nothing.
