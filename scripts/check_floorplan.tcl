# Floorplan and scan target check

# Usage: CHECK_DB=placed.odb FLOW_DIR=flow/ccu_slice openroad -exit check_floorplan.tcl
foreach variable {CHECK_DB FLOW_DIR} {
  if {![info exists ::env($variable)]} {
    puts "check_floorplan: $variable is not set"
    exit 2
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "check_floorplan: no database $::env(CHECK_DB)"
  exit 2
}
source $::env(FLOW_DIR)/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc result {name passed detail} {
  global misses
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr misses
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f %% (target %.0f +- %.0f)" [expr {100 * $utilization}] [expr {100 * $target_utilization}] \
    [expr {100 * $utilization_tolerance}]]

# Near-square core
set aspect [expr {double([$core dy]) / [$core dx]}]
result "square core" [expr {abs($aspect - 1) <= 0.02}] \
  [format "%.2f x %.2f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]

# Macro keep-outs
# No standard cell may lie within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
result "macro keep-outs" [expr {![llength $intruders]}] \
  "[llength $macros] macros, halo $macro_halo um, [llength $intruders] cells inside [lrange $intruders 0 2]"

# Pin sides
# Cluster and NoC ports are on the north (outer) edge, every other port on
# the south (inner) edge.
set wrong {}
set counts {north 0 south 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [expr {[regexp {^(cluster|noc)_} $name] ? "north" : "south"}]
  set box [$bterm getBBox]
  set placed [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
  if {!$placed} {
    lappend wrong $name
  } else {
    dict incr counts $side
  }
}
result "pin sides" [expr {![llength $wrong]}] \
  "north [dict get $counts north], south [dict get $counts south], misplaced [llength $wrong] [lrange $wrong 0 4]"

# Macro orientations
# The banks' pins are on the macro's west edge, so the west column is
# mirrored (MY) and the east column is not (R0).
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set faults {}
set columns {west 0 east 0}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeram_256x64" || ![regexp -nocase bank [$macro getName]]} {
    continue
  }
  set box [$macro getBBox]
  set column [expr {[$box xMax] < $centre ? "west" : "east"}]
  set expected [expr {$column eq "west" ? "MY" : "R0"}]
  dict incr columns $column
  if {[$macro getOrient] ne $expected} {
    lappend faults "[$macro getName] [$macro getOrient]"
  }
}
result "macro orientation" [expr {![llength $faults] && [dict get $columns west] == 4 && [dict get $columns east] == 4}] \
  "banks west [dict get $columns west] (MY), east [dict get $columns east] (R0) [lrange $faults 0 3]"

# Scan chains
# Trace each chain from scan_in[c] to scan_out[c] through SI and QN, across
# any buffers and inverters that repair added.
proc next_stage {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set chained {}
set lengths {}
set faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  while 1 {
    lassign [next_stage $net] flops ports
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      if {[dict exists $chained [$flop getName]]} {
        lappend faults "chain $chain loops at [$flop getName]"
        break
      }
      dict set chained [$flop getName] $chain
      set property [odb::dbBoolProperty_find $flop synchronizer]
      if {$property ne "NULL" && [$property getValue]} {
        lappend faults "chain $chain holds synchronizer flop [$flop getName]"
      }
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $chain breaks at [$flop getName]"
        break
      }
    } elseif {![llength $flops] && "scan_out\[$chain\]" in $ports} {
      break
    } else {
      lappend faults "chain $chain forks into [llength $flops] flops and ports {$ports}"
      break
    }
  }
  lappend lengths $length
}
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  }
}
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result "scan chains" [expr {![llength $faults] && ![llength $unchained] && $balanced && [llength $lengths] == $scan_chains}] \
  "[llength $lengths] chains of {$lengths} flops, $scan_flops scan flops, [llength $unchained] unchained [lrange $faults 0 2]"

# Routing layers
# The slice routes on M1 to M6 and brings its supplies out on M6.
set tech [[ord::get_db] getTech]
set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
set above {}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] > $top} {
    lappend above "tracks [[$grid getTechLayer] getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top} {
        lappend above "[$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top} {
        lappend above "[$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins [$bterm getName] [[$box getTechLayer] getName]
      }
    }
  }
}
set layers_set [expr {$max_routing_layer eq "M6" && [regexp {^M[1-6]$} $min_routing_layer]}]
set supplies_on_top [expr {[dict size $supply_pins] == 2 && [lsort -unique [dict values $supply_pins]] eq $max_routing_layer}]
result "routing layers" [expr {$layers_set && ![llength $above] && $supplies_on_top}] \
  "rails on M1, signals $min_routing_layer to $max_routing_layer, supply pins {$supply_pins}, [llength $above] objects above [lrange $above 0 2]"

puts "check_floorplan: [expr {$misses ? "$misses checks failed" : "all checks passed"}]"
exit [expr {$misses ? 1 : 0}]
