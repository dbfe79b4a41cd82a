# ccu detailed route

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
open_stage 5_1_grt
set_routing
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# Route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -output_maze $build/logs/5_2_maze.log \
  -droute_end_iter $detailed_route_iterations -drc_report_iter_step 5 -verbose 1

# Stop on unrouted nets or routing violations
set report [open $build/reports/5_2_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "Routing violations: $violations"
if {![design_is_routed] || $violations > 0} {
  save_stage 5_route-failed
  error "routing left $violations violations"
}
save_stage 5_route
