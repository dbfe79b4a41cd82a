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

# Give each port's net the port's name
# The scan output gates of flow/ccu/global_place.tcl leave the chain's end
# on the net that carried the port's name, and buffer_ports then gives the
# port a new net (scan_out[10]34797). write_verilog writes both by name, so
# the gate's input read the port itself: signoff's structure check found 48
# loops and 48 fighting drivers in top-route-26's netlist, where the
# database's wires are right. Renaming nets changes no wire.
proc rename_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      if {[llength [$other getBTerms]]} {
        error "net $name holds a port, and port $name is on net [$net getName]"
      }
      set inner "[string map {[ _ ] {}} $name]_inner"
      if {[$block findNet $inner] ne "NULL" || [$block findInst $inner] ne "NULL"} {
        error "cannot rename net $name: $inner is taken"
      }
      if {![$other rename $inner]} {
        error "cannot rename net $name to $inner"
      }
    }
    if {![$net rename $name]} {
      error "cannot rename net [$net getName] to $name"
    }
    incr renamed
  }
  puts "Renamed $renamed port nets to their ports' names"
}
rename_port_nets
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
