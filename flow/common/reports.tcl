# Stage reports

# Append a heading and a report command's output to a file
proc append_report {file heading args} {
  set out [open $file a]
  puts $out "\n$heading"
  close $out
  tee -quiet -append -file $file $args
}

# Setup at SS: summary and worst paths
proc report_timing_summary {name} {
  global build
  file mkdir $build/reports
  set file $build/reports/${name}_timing.txt
  close [open $file w]
  append_report $file "Setup worst slack at SS" report_worst_slack -max -digits 1
  append_report $file "Setup WNS at SS" report_wns -max -digits 1
  append_report $file "Setup TNS at SS" report_tns -max -digits 1
  append_report $file "Hold worst slack at SS and FF, ideal clocks" report_worst_slack -min -digits 1
  append_report $file "Worst setup endpoints at SS" report_checks -path_delay max -scenes ss \
    -group_path_count 10 -format end -digits 1
  append_report $file "Worst setup paths at SS" report_checks -path_delay max -scenes ss \
    -group_path_count 3 -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1
  puts "Timing report: $file"
  puts [exec grep -E -A1 {^(Setup|Hold) (WNS|TNS|worst)} $file]
}

# Cells by kind and Vt, area and utilization
proc report_cells {name} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  foreach key {cells macros taps flops clock_gates buffers L R SL} {
    set count($key) 0
    set area($key) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kinds macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $master_name]} {
      set kinds taps
    } else {
      set kinds cells
      if {[regexp {^(DFF|SDF)} $master_name]} {
        lappend kinds flops
      } elseif {[string match ICG* $master_name]} {
        lappend kinds clock_gates
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        lappend kinds buffers
      }
      regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt
      lappend kinds $vt
    }
    foreach kind $kinds {
      incr count($kind)
      set area($kind) [expr {$area($kind) + $cell_area}]
    }
  }
  set used [expr {$area(cells) + $area(taps) + $area(macros)}]
  set file $build/reports/${name}_cells.txt
  set out [open $file w]
  puts $out [format "Core            %8.2f x %.2f um (%.0f um2)" [expr {double([$core dx]) / $dbu}] \
    [expr {double([$core dy]) / $dbu}] $core_area]
  puts $out [format "Utilization     %8.1f %%  (cells, taps and macros over the core)" [expr {100 * $used / $core_area}]]
  puts $out [format "%-15s %8s %10s" Kind Count "Area um2"]
  foreach {kind label} {cells {Standard cells} flops {  flops} clock_gates {  clock gates} buffers {  buffers} \
                        taps {Taps, endcaps} macros Macros} {
    puts $out [format "%-15s %8d %10.1f" $label $count($kind) $area($kind)]
  }
  foreach {vt label} {L LVT R RVT SL SLVT} {
    puts $out [format "%-15s %8d %9.1f %%" $label $count($vt) [expr {$count(cells) ? 100.0 * $count($vt) / $count(cells) : 0}]]
  }
  close $out
  puts "Cell report: $file"
  puts [exec cat $file]
}
