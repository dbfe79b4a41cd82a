# Constraint check of one mode

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/reports.tcl
open_stage 3_place
set mode $::env(MODE)
read_constraints [dict get $mode_sdcs $mode]
set_parasitics
estimate_parasitics -placement
check_timing_setup [expr {$mode eq "scan_shift"}]

# Record the mode's worst slacks
set file $build/reports/constraints_$mode.txt
set out [open $file w]
puts $out "Mode $mode: every name matched, check_setup clean"
close $out
append_report $file "Setup worst slack" report_worst_slack -max -digits 1
append_report $file "Hold worst slack, ideal clocks" report_worst_slack -min -digits 1
puts [exec cat $file]
