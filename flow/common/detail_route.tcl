# Detailed route

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(FLOW_DIR)/route_settings.tcl
source $::env(FLOW_DIR)/eco_settings.tcl
open_stage 5_1_grt
set_routing
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# Route
detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
  -output_maze $build/logs/5_2_maze.log \
  -droute_end_iter $route_passes_before_eco -drc_report_iter_step 5 -verbose 1

# Repair antennas left by the router
for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
    -droute_end_iter $route_passes_before_eco -verbose 1
}
check_antennas -report_file $build/reports/5_2_antennas.txt

# Count what the router left
# A database with violations is still saved, so that the later stages and
# the sign-off run report every miss. Unrouted nets stop the flow.
set report [open $build/reports/5_2_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "Routing violations: $violations"
if {![design_is_routed]} {
  save_stage 5_2_route-failed
  error "routing left unrouted nets"
}
save_stage 5_2_route
