# Stage checks

# Every macro placed, fixed, inside the core, on the row grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the placement grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach fault $faults {
    puts "Macro check: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro placement faults"
  }
  puts "Macro check: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin on a supply net of its own kind, and both grids whole
# Before legalization cells sit off the rails, so the grid is left out then.
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "Supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins not connected"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "Supply check: every supply pin connected"
}

# The clock gate that drives a register's clock pin, across buffers
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Whether a net is the named input port, across buffers
proc driven_by_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# The register whose output reaches a pin across buffers
proc register_before {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Whether every register in a pin's fan-in is behind a clock gate
proc all_starts_gated {pin gated} {
  set objects [get_ports -quiet $pin]
  if {![llength $objects]} {
    set objects [get_pins -quiet $pin]
  }
  if {![llength $objects]} {
    return 0
  }
  set starts [get_fanin -to $objects -startpoints_only -only_cells]
  if {![llength $starts]} {
    return 0
  }
  foreach cell $starts {
    if {![dict exists $gated [get_full_name $cell]]} {
      return 0
    }
  }
  return 1
}

# check_setup must be clean, with every endpoint constrained
# In scan shift OpenSTA passes no clock through an ICG whose SE is held at 1,
# so registers behind clock gates are unclocked there, and so are the SI
# pins that they drive. Those endpoints are accepted when gated_shift is set,
# and only when the gate's SE is scan_en.
proc check_timing_setup {{gated_shift 0}} {
  tee -quiet -variable report {check_setup -verbose -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks}
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup is not clean"
  }
  tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints}
  set endpoints [regexp -all -inline -line {^  (\S+)$} $report]
  set unexplained {}
  if {[llength $endpoints]} {
    set gated {}
    set by_name {}
    if {$gated_shift} {
      foreach inst [[ord::get_db_block] getInsts] {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
        set gate [clock_gate_of $inst]
        if {$gate ne "" && [driven_by_port [[$gate findITerm SE] getNet] scan_en]} {
          dict set gated [string map {\\ {}} [$inst getName]] 1
        }
      }
    }
    foreach {line pin} $endpoints {
      set name [file dirname $pin]
      if {[dict exists $gated $name]} {
        continue
      }
      if {[file tail $pin] eq "SI" && [dict exists $by_name $name]} {
        set inst [dict get $by_name $name]
        set previous [register_before $inst SI]
        if {$previous ne "" && [dict exists $gated [string map {\\ {}} [$previous getName]]]} {
          continue
        }
      }
      if {$gated_shift && [all_starts_gated $pin $gated]} {
        continue
      }
      lappend unexplained $pin
    }
  }
  if {[llength $unexplained]} {
    puts [join [lrange $unexplained 0 19] \n]
    error "[llength $unexplained] unconstrained endpoints"
  }
  set gated_count [expr {[llength $endpoints] / 2}]
  puts "Constraint check: check_setup clean, $gated_count endpoints behind clock gates held open by scan_en"
}
