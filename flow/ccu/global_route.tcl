# ccu global route and repair

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/common/hold_repair.tcl
source $::env(PROJECT)/flow/ccu/reports.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
open_stage 4_cts
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing
set_padding
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
read_constraints_built $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells [lmap cell $hold_buffers {string cat */ $cell}]]
set block [ord::get_db_block]

# Route
# The router prints its progress as it goes and tee keeps a copy, from which
# the last total overflow is read. With global_route_overflow_limit above 0
# the route is kept with up to that many overflows, and detailed routing,
# which stops on any violation, judges what is left; the figure goes to the
# report either way.
# After 30 rounds at 0.10, 599 overflows were left in one column of the
# spine (run top-route-2), at most two tracks a cell. Detailed routing is
# given those to clear, and a route with more than this many is stopped.
set global_route_overflow_limit 1000
pin_access
tee -variable router_log [list global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $build/reports/5_1_congestion.rpt -allow_congestion -verbose]
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $router_log]
if {![llength $totals]} {
  error "global route: no overflow total in the router's output"
}
set overflow [lindex $totals end]
puts "Global route overflow after the congestion rounds: $overflow (limit $global_route_overflow_limit)"
if {$overflow > $global_route_overflow_limit} {
  save_stage 5_1_grt-failed
  error "global route left $overflow overflows, over the limit of $global_route_overflow_limit"
}
estimate_parasitics -global_routing
report_corners 5_1_grt_routed

# Fit each slice's clock to the spine's registers on these wires
source $::env(PROJECT)/flow/ccu/clock_offset.tcl
source $::env(PROJECT)/flow/ccu/clock_refit.tcl

# Read the constraints again after the fit. The port delays count from the
# register nearest the mean arrival, and the one chosen on the tree's
# estimate read 771.9 ps against a mean of 691.5 ps after the fit
# (top-route-22), which put 80 ps of false slack loss on the slice inputs.
read_constraints_built $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
report_corners 5_1_grt_refit

# Repair slew and capacitance on routed wires
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_repair_design.rpt

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
set before [llength [$block getInsts]]
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $setup_margin
repair_hold_with_delay_cells -skip_pin_swap -skip_gate_cloning -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
report_hold_cells $build/reports/5_1_grt_hold_cells.txt
puts "Repair after global route: [expr {[llength [$block getInsts]] - $before}] cells added"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_repair_timing.rpt
check_spine_placement
global_connect

# Report
estimate_parasitics -global_routing
report_corners 5_1_grt
report_cells 5_1_grt
set out [open $build/reports/5_1_grt_overflow.txt w]
puts $out "Global route overflow: $overflow"
close $out
puts "Global route overflow: $overflow"

if {[catch {check_supplies; check_timing_setup; check_slvt $slvt_share_limit} message]} {
  save_stage 5_1_grt-failed
  error "global route: $message, overflow $overflow"
}
save_stage 5_1_grt
