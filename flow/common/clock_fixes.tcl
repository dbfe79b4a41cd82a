# Clock tree fixes after the tree builder: long leaves and early gates

# Needs gate_balance.tcl (pin_clock_arrival, tree_registers, mean_arrival).

# Register and clock gate sinks of a leaf net, with their centres in dbu
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

proc sinks_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split leaves whose sinks spread too far
# The tree builder clusters sinks by count and diameter, but a clock gate
# with few registers far apart gets one leaf: in slice-signoff-5 the leaf of
# u_sync_port.rsp_clk drove 8 registers over 95 um from one BUFx12 and its
# clock pins read 97.3 ps of slew at TT against 60 ps. A leaf whose sinks
# span more than max_span um (half perimeter) gets a sibling: a buffer of
# the same master on the same input net, at the centre of the farther half
# of the sinks, split across the longer side. The sinks keep their number of
# buffer levels. Repeats until every leaf is within the span.
proc split_long_leaves {max_span} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_span]
  set split 0
  set again 1
  set serial 0
  while {$again} {
    set again 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set sinks [leaf_sinks $net]
      if {[llength $sinks] < 2 || [sinks_span $sinks] <= $limit} {
        continue
      }
      # Only leaves: a net that drives the tree's own buffers is a branch
      set branch 0
      foreach sink $sinks {
        if {[regexp {^(BUF|CKINV)} [[[[lindex $sink 0] getInst] getMaster] getName]]} {
          set branch 1
        }
      }
      if {$branch} {
        continue
      }
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set ordered [lsort -integer -index $axis $sinks]
      set half [expr {[llength $ordered] / 2}]
      set near [lrange $ordered 0 [expr {$half - 1}]]
      set far [lrange $ordered $half end]
      set box [$driver getBBox]
      set driver_at [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      # The half farther from the driver moves
      set near_mean [expr {[tcl::mathfunc::max {*}[lmap sink $near {lindex $sink $axis}]]}]
      set far_mean [expr {[tcl::mathfunc::min {*}[lmap sink $far {lindex $sink $axis}]]}]
      if {abs($driver_at - $near_mean) > abs($driver_at - $far_mean)} {
        set moved $near
      } else {
        set moved $far
      }
      incr serial
      set name "clkbuf_split_${serial}_[$driver getName]"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set output [odb::dbNet_create $block "clknet_split_${serial}"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach sink $moved {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
      $buffer setPlacementStatus PLACED
      incr split
      set again 1
    }
  }
  puts "Long leaves: $split sibling buffers added for leaves over $max_span um"
  return $split
}

# Move leaf buffers to their sinks
# The tree builder can leave a leaf buffer well away from its registers: in
# slice-route-14 the leaf of u_home.tag_wait_clk stood 31 to 50 um west of
# its 20 registers, which span only 22 um, and their clock pins read 67.9 ps
# of slew at TT against 60 ps. A leaf buffer farther than max_reach um
# (Manhattan) from the centre of its sinks moves to that centre, and the
# next legalization places it.
proc pull_leaf_buffers {max_reach} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_reach]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sinks [leaf_sinks $net]
    if {![llength $sinks]} {
      continue
    }
    # Only register leaves: an SRAM's own buffer stays beside its clock pin
    set branch 0
    foreach sink $sinks {
      set master [[[lindex $sink 0] getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|CKINV)} [$master getName]]} {
        set branch 1
      }
    }
    if {$branch} {
      continue
    }
    set sum_x [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]
    set sum_y [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]
    set x [expr {round($sum_x / double([llength $sinks]))}]
    set y [expr {round($sum_y / double([llength $sinks]))}]
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $limit} {
      continue
    }
    $driver setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $driver setPlacementStatus PLACED
    incr moved
  }
  puts "Leaf buffers moved to their sinks: $moved over $max_reach um away"
  return $moved
}

# Delay clock gates that come early
# balance_clock_gates moves late gates up the tree. A gate whose registers
# sit more than the tolerance before the free ones (u_fill.u_beat_gate, 89 ps
# before the mean in slice-signoff-5, so that its port registers missed
# setup on their input budget and the port skew limit) gets a delay buffer
# at its clock input, beside it, and the gates are measured again, for at
# most the given rounds.
proc delay_early_gates {tolerance rounds master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set pins [tree_registers $output]
      if {[llength $pins]} {
        lappend gates $inst
        foreach pin $pins {
          dict set gated $pin 1
        }
      }
    }
  }
  set free {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {![dict exists $gated $name] && ![string match ICG* [get_property $cell ref_name]]
        && ![get_property $cell is_macro]} {
      lappend free $name
    }
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set reference [mean_arrival $free ss 400]
    set delayed 0
    set earliest 1e9
    foreach gate $gates {
      set offset [expr {[mean_arrival [tree_registers [[$gate findITerm GCLK] getNet]] ss 8] - $reference}]
      set earliest [expr {min($earliest, $offset)}]
      if {$offset >= -$tolerance} {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set input [$clock_pin getNet]
      incr added
      set buffer [odb::dbInst_create $block $master "clkbuf_gate_delay_${added}"]
      set output [odb::dbNet_create $block "clknet_gate_delay_${added}"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $clock_pin disconnect
      $clock_pin connect $output
      set box [$gate getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      incr delayed
    }
    puts [format "Early gate round %d: free registers at %.1f ps at SS, earliest gated group %+.1f ps, %d gates delayed" \
      $round $reference $earliest $delayed]
    if {!$delayed} {
      break
    }
    estimate_parasitics -placement
  }
  return $added
}
