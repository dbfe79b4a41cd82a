# Edge band check of the cluster and NoC nets

# Usage: CHECK_DB=routed.odb openroad -exit check_edge_cells.tcl
# Every top cell on a cluster or NoC net must stand in an edge band on
# VDD_ARR rails. The report goes next to the database unless CHECK_REPORT
# names it.
foreach variable {CHECK_DB} {
  if {![info exists ::env($variable)]} {
    puts "check_edge_cells: $variable is not set"
    exit 2
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "check_edge_cells: no database $::env(CHECK_DB)"
  exit 2
}
set project [file normalize [file join [file dirname [info script]] ..]]
set ::env(PROJECT) $project
# The settings name the slice views, which this check does not read
if {![info exists ::env(SLICE_LEF)]} {
  set ::env(SLICE_LEF) ""
}
source $project/flow/ccu/settings.tcl
source $project/flow/ccu/checks.tcl
read_db $::env(CHECK_DB)
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "[file rootname $::env(CHECK_DB)]_edge_cells.txt"}]
if {[catch {check_edge_cells $report} message]} {
  puts "FAIL $message"
  exit 1
}
puts "PASS edge cells: every top cell on a cluster or NoC net is in a band on VDD_ARR"
