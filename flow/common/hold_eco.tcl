# Hold repair on the routed database

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/tree_reports.tcl
source $::env(FLOW_DIR)/route_settings.tcl
open_stage 5_2_route
set_parasitics
set_wire_rc -clock -layer M5
set_routing
set block [ord::get_db_block]

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
report_timing_corners 5_3_before_eco

# Lock every placed cell
# Only the new hold buffers may move in legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Insert the hold buffers
global_route -start_incremental
set_dont_use $dont_use
unset_dont_use [get_lib_cells [lmap cell $hold_buffers {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
detailed_placement
check_placement -verbose

# Unlock, and clear the wires of every net that a new buffer touches
set touched {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Hold ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] buffers, [dict size $touched] nets rerouted"
global_connect

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt \
  -droute_end_iter $detailed_route_iterations -verbose 1
check_antennas -report_file $build/reports/5_3_antennas.txt

# Stop on unrouted nets or routing violations
set report [open $build/reports/5_3_eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "Routing violations: $violations"
if {![design_is_routed] || $violations > 0} {
  save_stage 5_3_eco-failed
  error "routing left $violations violations"
}
save_stage 5_3_eco
