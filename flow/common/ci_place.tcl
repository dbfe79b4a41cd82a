# Legalized global placement for CI

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/checks.tcl
open_stage 3_2_global_place
read_constraints $main_sdc
set_parasitics
set_routing

# Legalize without timing repair
# CI holds the floorplan, scan and constraint targets, which need legal
# cells but no repair, so it skips the 15 minutes of repair of the full flow.
detailed_placement
check_placement -verbose
global_connect

if {[catch {check_macros; check_supplies; check_timing_setup} message]} {
  save_stage 3_ci_place-failed
  error $message
}
save_stage 3_ci_place
