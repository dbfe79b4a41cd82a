# Global route and repair

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/tree_reports.tcl
source $::env(FLOW_DIR)/route_settings.tcl
open_stage 4_cts
set_parasitics
set_wire_rc -clock -layer M5
set_routing
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
set ::clock_tree_built 1
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
source $::env(PROJECT)/flow/common/hold_repair.tcl

# Route
pin_access
global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_corners 5_1_grt_before_repair

# Repair slew and capacitance on routed wires
# Repaired without margin, the extracted slice still had 551 pins over the
# 320 ps slew limit at SS (slice-signoff-3), and its worst setup path left a
# flop whose QN carried 29.5 fF at a 381 ps slew.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_design.rpt

# Repair setup
# Hold is left to the ECO stage on the routed database. Here each hold buffer
# reruns pin access on its neighbours, and one pass over 1,833 endpoints had
# not finished after 30 minutes.
estimate_parasitics -global_routing
set setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : $post_tree_setup_margin}]
protect_hold_cells 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_timing.rpt
protect_hold_cells 0

# Swap thresholds on the failing paths
# The delay cells that hold repair puts after the tree are sized for the
# fast corner. In slice-route-12 the NoC read data into u_fill.beat_data
# read -74.3 ps of setup here with 68.7 ps of hold slack at FF, and swapping
# the cells of the failing paths one flavour faster, as the routed ECO does,
# took a copy of that database to -13.6 ps with hold unchanged.
source $::env(FLOW_DIR)/eco_settings.tcl
source $::env(PROJECT)/flow/common/swap_eco.tcl
estimate_parasitics -global_routing
set swap_states [cell_states]
set setup_swaps [swap_path_cells setup $eco_swap_setup_margin $hold_margin $eco_swap_rounds]
check_swaps_only $swap_states
puts "Threshold swaps for setup: $setup_swaps"

# Repair antennas with diodes
repair_antennas -iterations $antenna_iterations
check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
report_timing_corners 5_1_grt
report_cells 5_1_grt

if {[catch {check_supplies; check_timing_setup} message]} {
  save_stage 5_1_grt-failed
  error $message
}
save_stage 5_1_grt
