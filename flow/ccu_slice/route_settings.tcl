# ccu_slice clock tree, routing and finishing settings

# Clock tree
# BUFx12 on the trunk and BUFx8 and x12 below keep the clock-pin slew under
# the kit's 60 ps at TT.
set sram_clock_pin clk
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_levels 2
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40

# A clock gate whose registers sit more than the tolerance after the free
# ones, in ps at SS, takes its clock one tree level earlier, for at most the
# given rounds.
set gate_tolerance 15
set gate_rounds 3

# A leaf whose sinks span more than this many um (half perimeter) gets a
# sibling buffer (flow/common/clock_fixes.tcl). A clock gate whose registers
# sit more than the tolerance before the free ones, in ps at SS, takes a
# delay buffer at its clock input, for at most the given rounds.
set clock_leaf_span 60
# A leaf buffer farther than this many um from the centre of its sinks moves
# there (flow/common/clock_fixes.tcl).
set clock_leaf_reach 15
set early_gate_tolerance 25
set early_gate_rounds 8
set early_gate_buffer BUFx4_ASAP7_75t_L

# Post-tree repair
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone,
# so the block keeps 10 ps of hold margin. The SRAM inputs want about 50 ps
# of hold at every corner, which the buffers below cover.
set hold_margin 10
set post_tree_setup_margin 0
# The routed and extracted slice read -78.7 ps of setup where global route
# had estimated -25.6 ps (run slice-route-3), so repair at global route aims
# 50 ps above zero.
set route_setup_margin 50
# The 60 ps hold allowance on the cluster and NoC inputs took about 4,300
# HB1 and HB2 cells in the routed repair (slice-eco-3), stacked beside the
# ports where the router could not clear them. HB3 and HB4 give more delay
# a cell.
# Hold repair takes these cells alone (flow/common/hold_repair.tcl).
# Register loads of input buffers get their own BUFx2 before hold repair,
# and after legalization setup and hold are repaired again twice.
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_split_buffer BUFx2_ASAP7_75t_R
set hold_settle_rounds 2
# After the settle rounds, each of these cells alone for at most the given
# rounds (flow/common/post_cts.tcl). In slice-route-10 the full set left
# -63.0 ps after the tree (u_fill.read_line behind noc_rd_req_ready), and
# only the routed ECO, with the cells one at a time, took hold to -25.8 ps
# on its estimate; that ECO and its full reroute took 2.3 hours.
set post_tree_hold_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set post_tree_hold_rounds 4

# Repair margins at global route, in percent of the slew and capacitance
# limits
set repair_slew_margin 30
set repair_cap_margin 20

# Routing
# At the placement's default of 0.25 a layer, global routing did not clear
# the overflow in the channel between the two tag macros (run slice-route-1),
# where 1,000 tag pins face each other. The router gets 0.10 instead.
set global_route_adjustment 0.10
set global_route_iterations 30
set detailed_route_iterations 64
set antenna_iterations 3

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
