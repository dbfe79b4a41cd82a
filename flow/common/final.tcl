# Fill and final database

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/tree_reports.tcl
source $::env(FLOW_DIR)/route_settings.tcl
open_stage 5_4_route_repair
set_routing

# Count the cells before fill
report_cells 6_final

# Fill the rows
# The placer fills beside each cell with a filler of the cell's threshold
# voltage, so every flavor's fillers are given (DPL-0050 otherwise).
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose
if {[catch {check_supplies} message]} {
  save_stage 6_final-failed
  error $message
}

# Write the layout and netlist
# Extraction drops the router's patches, so the database and DEF are
# written first.
write_def $build/6_final.def
write_verilog $build/6_final.v
save_stage 6_final

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
set ::clock_tree_built 1
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
report_timing_corners 6_final
report_clock_tree 6_final
