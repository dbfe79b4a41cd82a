# Clock gate balancing

# Clock arrival of one pin at one corner, in ps
proc pin_clock_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clk arrival at $pin_name at $corner"
  }
  return $arrival
}

# Register clock pins below a net, through the tree's buffers
proc tree_registers {net} {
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
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Mean clock arrival of a sample of pins
proc mean_arrival {pins corner limit} {
  set step [expr {max(1, [llength $pins] / $limit)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [pin_clock_arrival [lindex $pins $index] $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Bring late clock gates forward in the tree
# The tree builder balances gated against free branches coarsely, and the
# gated registers of run slice-route-4 sat up to 120 ps after the mean at FF
# (finding L3). A clock gate whose registers are later than the free ones
# by more than the tolerance takes its clock from the input of the buffer
# that drives it, one tree level earlier, and the gates are measured again.
proc balance_clock_gates {tolerance rounds} {
  set block [ord::get_db_block]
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
  puts "Clock gates: [llength $gates] with registers, [dict size $gated] gated and [llength $free] free registers"

  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set reference [mean_arrival $free ss 400]
    set moved 0
    set worst -1e9
    foreach gate $gates {
      set late [expr {[mean_arrival [tree_registers [[$gate findITerm GCLK] getNet]] ss 8] - $reference}]
      set worst [expr {max($worst, $late)}]
      if {$late <= $tolerance} {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set upper [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      incr moved
    }
    puts [format "Gate balance round %d: free registers at %.1f ps at SS, latest gated group %+.1f ps, %d gates moved up" \
      $round $reference $worst $moved]
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
  }
}
