# ccu global route and repair

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/ccu/reports.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
open_stage 4_cts
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
read_constraints_built $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells [lmap cell $hold_buffers {string cat */ $cell}]]
set block [ord::get_db_block]

# Route
# The router's progress goes straight to the log (run top-route-1 captured it
# and showed nothing for 46 minutes). Without -allow_congestion,
# global_route stops with an error while any overflow is left, so a return
# means no overflow.
pin_access
global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
set overflow 0
estimate_parasitics -global_routing
report_corners 5_1_grt_routed

# Repair slew and capacitance on routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_design.rpt

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
puts "Repair after global route: [expr {[llength [$block getInsts]] - $before}] cells added"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_timing.rpt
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

if {[catch {check_supplies; check_timing_setup; check_slvt $slvt_share_limit} message] || $overflow > 0} {
  save_stage 5_1_grt-failed
  error "global route: $message, overflow $overflow"
}
save_stage 5_1_grt
