# Clock tree and post-tree reports

source $::env(PROJECT)/flow/common/reports.tcl

# Clock tree: latency and skew at both corners, and the tree's cells
proc report_clock_tree {name} {
  global build
  file mkdir $build/reports
  set file $build/reports/${name}_clock.txt
  close [open $file w]
  append_report $file "Clock skew at SS" report_clock_skew -setup -scenes ss -digits 1
  append_report $file "Clock skew at FF" report_clock_skew -hold -scenes ff -digits 1
  append_report $file "Clock latency at SS" report_clock_latency -scenes ss -digits 1
  append_report $file "Clock latency at FF" report_clock_latency -scenes ff -digits 1
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr buffers
    }
  }
  set out [open $file a]
  puts $out "\nClock tree cells: $buffers"
  close $out
  puts "Clock report: $file"
  puts [exec cat $file]
}

# Setup and hold at both corners with propagated clocks
proc report_timing_corners {name} {
  global build
  file mkdir $build/reports
  set file $build/reports/${name}_timing.txt
  close [open $file w]
  append_report $file "Setup WNS at SS" report_wns -max -digits 1
  append_report $file "Setup TNS at SS" report_tns -max -digits 1
  append_report $file "Hold worst slack at SS and FF" report_worst_slack -min -digits 1
  append_report $file "Hold TNS at SS and FF" report_tns -min -digits 1
  append_report $file "Worst setup endpoints at SS" report_checks -path_delay max -scenes ss \
    -group_path_count 10 -format end -digits 1
  append_report $file "Worst hold endpoints at FF" report_checks -path_delay min -scenes ff \
    -group_path_count 10 -format end -digits 1
  append_report $file "Worst setup paths at SS" report_checks -path_delay max -scenes ss \
    -group_path_count 3 -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1
  append_report $file "Worst hold paths at FF" report_checks -path_delay min -scenes ff \
    -group_path_count 2 -fields {fanout capacitance slew} -digits 1
  puts "Timing report: $file"
  puts [exec grep -E -A1 {^(Setup|Hold) (WNS|TNS|worst)} $file]
}
