# ccu fill

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
open_stage 5_route

filler_placement $fill_cells
global_connect
check_spine_placement

if {[catch {check_supplies} message]} {
  save_stage 5_3_fill-failed
  error $message
}
save_stage 5_3_fill
