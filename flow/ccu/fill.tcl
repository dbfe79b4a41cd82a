# ccu fill

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
open_stage 5_route

# The placer fills beside each cell with a filler of the cell's threshold
# voltage, so every flavor's fillers are given (DPL-0050 otherwise).
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fill_cells
rename_edge_cells
global_connect
check_spine_placement

if {[catch {check_supplies} message]} {
  save_stage 5_3_fill-failed
  error $message
}
save_stage 5_3_fill
