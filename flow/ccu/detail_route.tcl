# ccu detailed route

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
open_stage 5_1_grt
set_routing
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# Route
# The layers come from set_routing (set_routing_layers); detailed_route
# refuses its own layer options (DRT-0509).
detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
  -output_maze $build/logs/5_2_maze.log \
  -droute_end_iter $detailed_route_iterations -drc_report_iter_step 5 -verbose 1

# Stop on unrouted nets or too many routing violations
# A route with up to detailed_route_violation_limit violations is kept, so
# that the layout reaches GDS and sign-off's drc and routing checks judge
# it; the count goes to reports/5_2_route_violations.txt either way.
set detailed_route_violation_limit 200
set report [open $build/reports/5_2_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set out [open $build/reports/5_2_route_violations.txt w]
puts $out "Detailed route violations: $violations (limit $detailed_route_violation_limit)"
close $out
puts "Routing violations: $violations (limit $detailed_route_violation_limit)"
if {![design_is_routed] || $violations > $detailed_route_violation_limit} {
  save_stage 5_route-failed
  error "routing left $violations violations"
}
save_stage 5_route
