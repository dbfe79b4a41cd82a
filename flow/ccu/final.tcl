# ccu final database and reports

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/ccu/reports.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
source $::env(PROJECT)/flow/common/names.tcl
open_stage 5_3_fill

# Rename cells that share a net's name
# The test_mode tree of top-route-8 named its leaf buffers after their nets,
# and signoff's Yosys read of that netlist stopped on test_mode_leaf_0_3.
rename_clashing_instances

check_spine_placement

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops power analysis (PSM-0021).
# The values are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Write the layout and netlist
# Extraction drops the router's patches, so the database and DEF are
# written first.
write_def $build/6_final.def
write_verilog $build/6_final.v
save_stage 6_final

# Extract and time every mode at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
source $::env(PROJECT)/flow/ccu/clock_offset.tcl
dict for {mode sdc} $mode_sdcs {
  read_constraints_built $sdc
  source $::env(PROJECT)/flow/common/flow_exceptions.tcl
  report_corners 6_final_$mode
  if {$mode eq "func"} {
    report_slice_clock 6_final
    report_cells 6_final
    append_report $build/reports/6_final_func_timing.txt "Clock skew at SS" report_clock_skew -setup -scenes ss -digits 1
    append_report $build/reports/6_final_func_timing.txt "Clock skew at FF" report_clock_skew -hold -scenes ff -digits 1
  }
}
puts [format "SLVT share %.1f%%" [expr {100 * [slvt_share]}]]

# Check the cells on the cluster and NoC nets
check_edge_cells $build/reports/6_final_edge_cells.txt
