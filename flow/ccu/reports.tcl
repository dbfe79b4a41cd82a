# ccu stage reports

source $::env(PROJECT)/flow/common/reports.tcl

# Worst and total slack of one corner, in ps
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $side]
  set total [sta::total_negative_slack_scene_cmd $scene $side]
  return [list [expr {$worst > 1e20 ? 0.0 : [sta::time_sta_ui $worst]}] [sta::time_sta_ui $total]]
}

# Setup and hold at both corners, worst paths, and one line in stages.txt
proc report_corners {name} {
  global build
  file mkdir $build/reports
  set file $build/reports/${name}_timing.txt
  set out [open $file w]
  puts $out [format "%-8s %-6s %10s %12s" Corner Check "WNS ps" "TNS ps"]
  set line [format "%-18s" $name]
  foreach corner {ss ff} {
    foreach {side check} {max setup min hold} {
      lassign [corner_slack $corner $side] worst total
      puts $out [format "%-8s %-6s %10.1f %12.1f" $corner $check $worst $total]
      append line [format "  %s %s %7.1f %9.1f" $corner $check $worst $total]
    }
  }
  close $out
  append_report $file "Worst setup paths at SS" report_checks -path_delay max -scenes ss \
    -group_path_count 3 -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1
  append_report $file "Worst hold paths at FF" report_checks -path_delay min -scenes ff \
    -group_path_count 3 -unique_paths_to_endpoint -digits 1
  append_report $file "Worst hold paths at SS" report_checks -path_delay min -scenes ss \
    -group_path_count 1 -digits 1
  set summary [open $build/reports/stages.txt a]
  puts $summary $line
  close $summary
  puts "Timing report: $file"
  puts [exec head -5 $file]
}

# Share of standard cells in SLVT
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$cells ? double($slvt) / $cells : 0.0}]
}

# Move SLVT cells with setup slack to LVT
# A cell moves when every one of its outputs has more setup slack than
# keep_slack (ps). Cells on hold-critical paths are left alone, because LVT
# is slower and only helps hold.
proc recover_slvt {keep_slack} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
      continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {![llength $twin]} {
      continue
    }
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack eq "" || $pin_slack eq "INF"} {
        continue
      }
      set slack [expr {min($slack, $pin_slack)}]
    }
    if {$slack > $keep_slack} {
      replace_cell [get_cells [$inst getName]] [lindex $twin 0]
      incr moved
    }
  }
  puts [format "Vt recovery: %d SLVT cells moved to LVT, SLVT now %.1f%% of cells" $moved [expr {100 * [slvt_share]}]]
  return $moved
}

# Fail when SLVT is over its share
proc check_slvt {limit} {
  set share [slvt_share]
  puts [format "Vt check: SLVT %.1f%% of cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share > $limit} {
    error [format "SLVT is %.1f%% of cells" [expr {100 * $share}]]
  }
}
