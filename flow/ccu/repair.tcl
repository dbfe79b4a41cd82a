# ccu timing repair

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/ccu/reports.tcl
open_stage 3_2_global_place
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
source $::env(PROJECT)/flow/ccu/clock_offset.tcl
set_slice_latency
set_parasitics
set_routing
set_padding
set_dont_use $dont_use

# Start every cell from LVT
# Synthesis picked SLVT for a third of the cells on ideal wires. LVT has no
# limit, so repair puts back only the SLVT cells that placed paths need.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
    incr moved
  }
}
puts "Moved $moved SLVT cells to LVT"

# Spread the tie cells
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$pin
}

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $setup_margin
global_connect

report_corners 3_3_repair
puts [format "SLVT share %.1f%%" [expr {100 * [slvt_share]}]]
save_stage 3_3_repair
