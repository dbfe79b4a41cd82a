# ccu detailed placement

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
source $::env(PROJECT)/flow/ccu/reports.tcl
open_stage 3_3_repair
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
source $::env(PROJECT)/flow/ccu/clock_offset.tcl
set_slice_latency
set_parasitics
set_routing
set_padding

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair what legalization lost, then legalize the changes
set_dont_use $dont_use
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $setup_margin
detailed_placement -incremental
check_spine_placement
global_connect
estimate_parasitics -placement

# Report
report_corners 3_place
report_cells 3_place

# Check, and keep a failed database apart
if {[catch {check_macros; check_supplies; check_timing_setup} message]} {
  save_stage 3_place-failed
  error $message
}
save_stage 3_place
