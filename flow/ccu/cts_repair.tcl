# ccu repair on the built tree

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/common/hold_repair.tcl
source $::env(PROJECT)/flow/ccu/reports.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
open_stage 4_1_cts
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing
set_padding
read_constraints_built $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Free the hold buffers
# The platform bars every *xp* cell, the HB delay cells among them, which
# leaves hold repair only plain buffers.
set_dont_use $dont_use
unset_dont_use [get_lib_cells [lmap cell $hold_buffers {string cat */ $cell}]]

# Repair slew and setup
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $setup_margin

# Move SLVT cells with slack to LVT, and repair what that cost
recover_slvt $slvt_keep_slack
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $setup_margin

# Repair hold at both corners and count the buffers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_hold_with_delay_cells -skip_pin_swap -skip_gate_cloning -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
report_hold_cells $build/reports/4_cts_hold_cells.txt
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
set out [open $build/reports/4_cts_hold_buffers.txt w]
puts $out "Hold repair after the tree: $added cells added"
close $out
puts "Hold repair after the tree: $added cells added"

# Legalize the changes
detailed_placement
check_spine_placement
global_connect
estimate_parasitics -placement

# Report
report_corners 4_cts
report_cells 4_cts

if {[catch {check_supplies; check_timing_setup; check_slvt $slvt_share_limit} message]} {
  save_stage 4_cts-failed
  error $message
}
save_stage 4_cts
