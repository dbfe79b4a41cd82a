# Refit the slice clock offsets on global-route wires
#
# The tree stage fits the slices' clock against the spine's registers on an
# M4 estimate of the clock wires. On top-route-9's global route the spine's
# registers moved from 891.9 to 1,082.9 ps at SS while the slices' branches
# moved less, which left the slices' registers 66 to 122 ps early at SS and
# FF, each slice by its own amount. This step measures each slice's error on
# the global route's wires and puts a chain of delay stages of its own
# between the slice's clock pin and the net that fed it, fitted to both
# corners, then routes the changed nets again and measures once more.
#
# Sourced by global_route.tcl after the route, with clock_offset.tcl and the
# stage settings loaded.

# Error of each slice at one corner, in ps: the slice registers' arrival
# (pin plus insertion) less the spine's mean, less the refit target
proc refit_errors {corner} {
  global insertion slice_refit_target
  set registers [register_arrival $corner]
  set errors {}
  dict for {name arrival} [slice_arrivals $corner] {
    dict set errors $name [expr {$arrival + [dict get $insertion $corner] - $registers \
      - [dict get $slice_refit_target $corner]}]
  }
  return $errors
}

# Remove a chain of stages and return the net that fed it
# The loads of the last stage are handed back to the chain's input net.
proc remove_refit_stages {names} {
  global block
  if {![llength $names]} {
    return ""
  }
  set input [[[$block findInst [lindex $names 0]] findITerm A] getNet]
  set last [$block findInst [lindex $names end]]
  set loads {}
  foreach iterm [[[$last findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set outputs {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend outputs [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach name $names {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach output $outputs {
    $output setDoNotTouch 0
    odb::dbNet_destroy $output
  }
  $input setDoNotTouch 0
  foreach iterm $loads {
    $iterm connect $input
  }
  return $input
}

# Build a chain of count stages from a net to the given loads
# The stages stand beside the net's driver and are legalized with the rest.
proc build_refit_stages {prefix input loads count} {
  global block slice_refit_buffer
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "refit: no driver on [$input getName]"
  }
  lassign [$driver getLocation] x y
  set master [[ord::get_db] findMaster $slice_refit_buffer]
  set step [expr {[$master getWidth] + [ord::microns_to_dbu 0.216]}]
  $input setDoNotTouch 0
  foreach iterm $loads {
    $iterm disconnect
  }
  set names {}
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}$index
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
      error "refit: $name or its net exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation [expr {$x + ($index + 1) * $step}] $y
    $inst setPlacementStatus PLACED
    lappend names $name
    set net $output
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return $names
}

# Chains of the refit: one a slice, ahead of its clock pin, and one ahead of
# the spine's register root, which moves every slice against the spine
set refit_chains {}
proc set_refit_chain {key count} {
  global block refit_chains
  set names [expr {[dict exists $refit_chains $key] ? [dict get $refit_chains $key] : {}}]
  if {$key eq "registers"} {
    set loads [list [[$block findInst clock_spine_root] findITerm A]]
    set prefix clock_spine_refit_
  } elseif {[string match clock_spine_* $key]} {
    set loads [list [[$block findInst $key] findITerm A]]
    set prefix ${key}_refit_
  } else {
    set loads [list [[$block findInst $key] findITerm clk]]
    set prefix slice_clock_refit_${key}_
  }
  # The tree holds its own buffers, so the loads' instances are freed for
  # the change and held again after it
  set held {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  if {[llength $names]} {
    remove_refit_stages $names
  }
  set input [[lindex $loads 0] getNet]
  dict set refit_chains $key [build_refit_stages $prefix $input $loads $count]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Hold the refit chains and the nets around them
proc hold_refit_chains {} {
  global block refit_chains slice_instances
  foreach name $slice_instances {
    [[[$block findInst $name] findITerm clk] getNet] setDoNotTouch 1
  }
  [[[$block findInst clock_spine_root] findITerm A] getNet] setDoNotTouch 1
  dict for {key names} $refit_chains {
    foreach name $names {
      set inst [$block findInst $name]
      $inst setDoNotTouch 1
      [[$inst findITerm A] getNet] setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}

# Choose the stage counts from the errors and the stage delays
# Each slice's count and the register count are searched together: a
# register stage moves every slice earlier against the spine, a slice stage
# moves that slice later. The set whose worst error over the slices and
# both corners is smallest wins, and of equal ones the fewest stages.
proc refit_choose {errors counts delays} {
  global slice_instances slice_refit_stage_limit
  set register [dict get $counts registers]
  set best {}
  set best_error 1e9
  set best_stages 1e9
  for {set next_register 0} {$next_register <= $slice_refit_stage_limit} {incr next_register} {
    set shift [expr {$next_register - $register}]
    set choice [dict create registers $next_register]
    set worst 0.0
    set stages $next_register
    foreach name $slice_instances {
      set count [dict get $counts $name]
      set slice_best 0
      set slice_error 1e9
      for {set next 0} {$next <= $slice_refit_stage_limit} {incr next} {
        set change [expr {$next - $count - $shift}]
        set error [expr {max(abs([dict get $errors ss $name] + $change * [dict get $delays ss]),
          abs([dict get $errors ff $name] + $change * [dict get $delays ff]))}]
        if {$error < $slice_error - 0.1} {
          set slice_best $next
          set slice_error $error
        }
      }
      dict set choice $name $slice_best
      set worst [expr {max($worst, $slice_error)}]
      incr stages $slice_best
    }
    if {$worst < $best_error - 0.1 || (abs($worst - $best_error) <= 0.1 && $stages < $best_stages)} {
      set best $choice
      set best_error $worst
      set best_stages $stages
    }
  }
  return $best
}

# Measured delay of one refit stage at each corner, from the longest chain
proc refit_stage_delays {delays} {
  global refit_chains
  set longest {}
  dict for {key names} $refit_chains {
    if {[llength $names] > [llength $longest]} {
      set longest $names
    }
  }
  if {[llength $longest] < 2} {
    return $delays
  }
  foreach corner {ss ff} {
    set first [clock_arrival [lindex $longest 0]/A $corner]
    set last [clock_arrival [lindex $longest end]/Y $corner]
    dict set delays $corner [expr {($last - $first) / [llength $longest]}]
  }
  return $delays
}

proc refit_route_changes {} {
  global build
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_refit.rpt
  estimate_parasitics -global_routing
}

# Spine tap groups
# Each bin of the spine has a tap for its clock gates and one for its free
# registers (cts.tcl). The tree stage brought them together on its
# estimate, but on top-route-11's global route the spine's registers spread
# over 153 ps at SS. Each tap group's registers, below the clock gates
# too, are found here, and every group but the latest gets a chain of its
# own ahead of its tap.
proc group_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc group_mean {pins corner} {
  set step [expr {max(1, [llength $pins] / 60)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [clock_arrival [lindex $pins $index] $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set refit_report {}
set tap_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_spine_(tap|free)\d+$} [$inst getName]]} {
    set pins [group_registers [[$inst findITerm Y] getNet]]
    if {[llength $pins]} {
      dict set tap_groups [$inst getName] $pins
    }
  }
}
if {![dict size $tap_groups]} {
  error "refit: no spine tap groups found"
}

set group_counts {}
dict for {tap pins} $tap_groups {
  dict set group_counts $tap 0
}
set group_delays $slice_refit_stage_delay
for {set round 0} {$round < $slice_refit_rounds} {incr round} {
  set means {}
  foreach corner {ss ff} {
    dict for {tap pins} $tap_groups {
      dict set means $corner $tap [group_mean $pins $corner]
    }
  }
  # The latest group of the first round stays the target, since the
  # groups that get stages would otherwise raise it round by round.
  if {$round == 0} {
    set latest_ss [tcl::mathfunc::max {*}[dict values [dict get $means ss]]]
    set latest_ff [tcl::mathfunc::max {*}[dict values [dict get $means ff]]]
  }
  set group_delays [refit_stage_delays $group_delays]
  set changed {}
  set worst 0.0
  dict for {tap pins} $tap_groups {
    set gap_ss [expr {[dict get $means ss $tap] - $latest_ss}]
    set gap_ff [expr {[dict get $means ff $tap] - $latest_ff}]
    set count [dict get $group_counts $tap]
    set best $count
    set best_error 1e9
    for {set next 0} {$next <= $slice_refit_stage_limit} {incr next} {
      set change [expr {$next - $count}]
      set error [expr {max(abs($gap_ss + $change * [dict get $group_delays ss]),
        abs($gap_ff + $change * [dict get $group_delays ff]))}]
      if {$error < $best_error - 0.1} {
        set best $next
        set best_error $error
      }
    }
    set line [format "Tap refit round %d: %s %d registers, %d stages, %.1f ps at SS and %.1f ps at FF from the latest, next %d" \
      $round $tap [llength $pins] $count $gap_ss $gap_ff $best]
    puts $line
    lappend refit_report $line
    set worst [expr {max($worst, abs($gap_ss), abs($gap_ff))}]
    if {$best != $count} {
      dict set changed $tap $best
    }
  }
  if {![dict size $changed] || $worst <= $slice_clock_tolerance} {
    break
  }
  global_route -start_incremental
  dict for {tap count} $changed {
    set_refit_chain $tap $count
    dict set group_counts $tap $count
  }
  detailed_placement
  global_connect
  refit_route_changes
}

# Fit
# Stage delays start at the settings' figures and are measured on the
# longest refit chain once one has two stages or more.
set refit_delays $slice_refit_stage_delay
set refit_counts [dict create registers 0]
foreach name $slice_instances {
  dict set refit_counts $name 0
}
for {set round 0} {$round <= $slice_refit_rounds} {incr round} {
  set errors [list ss [refit_errors ss] ff [refit_errors ff]]
  set refit_delays [refit_stage_delays $refit_delays]
  set worst 0.0
  foreach name $slice_instances {
    set line [format "Refit round %d: %s %d stages, register %d stages, error %.1f ps at SS, %.1f ps at FF" \
      $round $name [dict get $refit_counts $name] [dict get $refit_counts registers] \
      [dict get $errors ss $name] [dict get $errors ff $name]]
    puts $line
    lappend refit_report $line
    set worst [expr {max($worst, abs([dict get $errors ss $name]), abs([dict get $errors ff $name]))}]
  }
  set line [format "Refit round %d: stage delays %.1f ps at SS, %.1f ps at FF, worst error %.1f ps" \
    $round [dict get $refit_delays ss] [dict get $refit_delays ff] $worst]
  puts $line
  lappend refit_report $line
  if {$worst <= $slice_clock_tolerance || $round == $slice_refit_rounds} {
    break
  }
  set choice [refit_choose $errors $refit_counts $refit_delays]
  set changed [lmap key [dict keys $choice] {expr {[dict get $choice $key] != [dict get $refit_counts $key] ? $key : [continue]}}]
  if {![llength $changed]} {
    break
  }
  global_route -start_incremental
  foreach key $changed {
    set_refit_chain $key [dict get $choice $key]
  }
  set refit_counts $choice
  detailed_placement
  global_connect
  refit_route_changes
}
hold_refit_chains

# Estimate again after the last edit
# Edits made here through the database, outside the resizer, leave nets
# marked for an update that only a placement estimate clears; the next
# repair then stops with EST-0104 (inconsistent parasitics state), as
# top-route-11 did twice. The global-route estimate follows it.
estimate_parasitics -placement
estimate_parasitics -global_routing

# Spread of the spine's register clock arrivals on these wires
# Each spine flop's clock pin at SS and FF, in 10 ps bins, with the slowest
# five named, so that a late group shows where it sits.
proc spine_register_spread {corner} {
  global slice_instances
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[lsearch -exact $slice_instances [file dirname $name]] >= 0} {
      continue
    }
    if {![catch {clock_arrival $name $corner} arrival]} {
      lappend arrivals [list $arrival $name]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set histogram {}
  foreach item $arrivals {
    dict incr histogram [expr {int([lindex $item 0] / 10) * 10}]
  }
  set lines [list [format "Spine registers at %s: %d, %.1f to %.1f ps" $corner [llength $arrivals] \
    [lindex $arrivals 0 0] [lindex $arrivals end 0]]]
  foreach bin [lsort -integer [dict keys $histogram]] {
    lappend lines [format "  %5d ps  %d" $bin [dict get $histogram $bin]]
  }
  foreach item [lrange $arrivals end-4 end] {
    lappend lines [format "  late: %.1f ps %s" {*}$item]
  }
  return $lines
}
foreach corner {ss ff} {
  foreach line [spine_register_spread $corner] {
    puts $line
    lappend refit_report $line
  }
}

set out [open $build/reports/5_1_clock_refit.txt w]
puts $out "# Generated by flow/ccu/clock_refit.tcl: slice clock refit on global-route wires"
puts $out [join $refit_report \n]
dict for {key count} $refit_counts {
  puts $out "$key: $count $slice_refit_buffer stages"
}
close $out
report_slice_clock 5_1_grt_refit
