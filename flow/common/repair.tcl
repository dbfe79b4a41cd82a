# Timing repair

source $::env(PROJECT)/flow/common/open.tcl
open_stage 3_2_global_place
read_constraints $main_sdc
set_parasitics
set_routing
set_dont_use $dont_use

# Spread the tie cells
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$pin
}

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
global_connect

save_stage 3_3_repair
