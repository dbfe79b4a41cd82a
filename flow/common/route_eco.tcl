# Setup and hold ECO on the routed database

# One round on the routed wires: read the routed parasitics and repair
# setup and then hold, either by threshold swaps in place that keep every
# wire, or with new and resized cells, legalized, and the nets routed again.
source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/reports.tcl
source $::env(PROJECT)/flow/common/tree_reports.tcl
source $::env(PROJECT)/flow/common/names.tcl
source $::env(PROJECT)/flow/common/hold_repair.tcl
source $::env(PROJECT)/flow/common/swap_eco.tcl
source $::env(FLOW_DIR)/route_settings.tcl
source $::env(FLOW_DIR)/eco_settings.tcl
open_stage 5_2_route
set_parasitics
set_routing
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
set block [ord::get_db_block]
rename_clashing_instances

# Route the changed nets, and retry on DRT-1231
# The router can stop on a pin that a new neighbour has cut off from its
# access points, on a net that was not changed. That net is unrouted too and
# the router runs again.
proc route_changes {} {
  global block build eco_route_iterations eco_route_attempts
  set command [list detailed_route -output_drc $build/reports/5_3_eco_drc.rpt \
    -droute_end_iter $eco_route_iterations -drc_report_iter_step 5 -verbose 1]
  for {set attempt 1} {[catch {tee -variable log $command} message]} {incr attempt} {
    set nets {}
    foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $log] {
      foreach word [split $line] {
        set iterm [$block findITerm [string trimright $word .]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    if {![dict size $nets] || $attempt >= $eco_route_attempts} {
      save_stage 5_3_eco-failed
      error $message
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Route attempt $attempt stopped with DRT-1231, unrouted [join [dict keys $nets] {, }]"
  }
}

# Read the routed parasitics and the constraints
# flow/common/route_spef.tcl extracted them in a session of its own.
read_spef -corner ss $build/5_2_route.spef
read_spef -corner ff $build/5_2_route.spef
set ::clock_tree_built 1
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
report_timing_corners 5_3_eco_before

# Repair the routed database
# eco_mode in eco_settings.tcl: "full" repairs with new and resized cells
# and routes again (below); "swap" only swaps cells between their L, R and
# SL flavours, which share every pin shape, and keeps every wire;
# "swap_cells" swaps first and then mends what is left with a few new and
# resized cells, whose nets alone are routed again; "off" only renames.
if {$eco_mode ni {full swap swap_cells off}} {
  error "eco_mode $eco_mode: full, swap, swap_cells or off"
}
set eco_repair [expr {$eco_mode in {full swap_cells}}]
if {$eco_mode in {swap swap_cells}} {
  set states [cell_states]
  # Setup by faster flavours where hold keeps its margin, then hold by
  # slower flavours where setup keeps its margin, path by path
  # (flow/common/swap_eco.tcl). The resizer's own threshold swap is not
  # used: it estimates the nets of the cells that it changes, which mixes
  # estimated wires into the extracted ones. In trials on slice-route-11's
  # global route database with estimated wires, the session read setup
  # +5.4 ps and hold -60.1 ps after its swaps, where a new session with the
  # same 446 swaps read -17.5 ps and -54.6 ps. Here the parasitics are the
  # routed ones, read from SPEF, and 6_final times the result in a new
  # session.
  set setup_swaps [swap_path_cells setup $eco_swap_setup_margin $hold_margin $eco_swap_rounds]
  report_timing_corners 5_3_eco_setup_swap
  set hold_swaps [swap_path_cells hold $hold_margin $eco_swap_hold_setup_margin $eco_swap_rounds]
  set swapped [check_swaps_only $states]
  puts "ECO: $swapped cells swapped in place ($setup_swaps path by path for setup, $hold_swaps for hold); no cell added, moved or removed"
  report_timing_corners 5_3_eco_swap
}
# Without new wires the route's own violation report stands.
if {!$eco_repair} {
  file copy -force $build/reports/5_2_route_drc.rpt $build/reports/5_3_eco_drc.rpt
}
if {$eco_repair} {
  # Note each cell and each net's pin count
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pin_counts {}
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [$net getTermCount]
  }

  # Find the nets over the slew and capacitance limits
  # The report names a load pin for slew and the driver for capacitance.
  proc limit_violating_nets {} {
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
    set nets {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {![llength $pin]} {
        error "no pin $name in the limit report"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        dict set nets [get_full_name $net] $net
      }
    }
    return [dict values $nets]
  }

  # Move every load of a net onto a new buffer beside its driver
  # insert_buffer stops with a segmentation fault in this database (in
  # dbBlock::makeNewInstName), so the buffer is made by hand.
  proc buffer_at_driver {net driver master name} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        $bterm disconnect
        $bterm connect $output
      }
    }
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
  }

  # Buffer each net over a limit at its driver
  # Some of these drivers are already the largest of their kind (AOI21x1) and
  # drive a long wire to an output buffer. The resizer's own buffering is off,
  # as explained below, so each such net gets one buffer beside its driver.
  global_route -start_incremental
  set_dont_use $dont_use
  # A buffer that drives such a net is replaced by a larger one instead.
  set buffered 0
  set resized 0
  set big_buffer [[ord::get_db] findMaster $eco_limit_big_buffer]
  set limit_buffer [[ord::get_db] findMaster $eco_limit_buffer]
  foreach net [limit_violating_nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "Skipped [get_full_name $net]: no single driver"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $big_buffer
      incr resized
      continue
    }
    buffer_at_driver [sta::sta_to_db_net $net] $inst $limit_buffer "eco_limit_$buffered"
    incr buffered
  }
  puts "Limits: buffered $buffered nets, resized $resized buffers"


  # Repair setup at SS, then hold at both corners
  # Setup is repaired by sizing, threshold swap and pin swap only. Buffer
  # removal and rebuffering build their trees from the stored global route,
  # which no longer reaches every pin of some nets after the router's and the
  # last repair's changes (RSZ-0074, "found route to 1 pins, expected 2"), and
  # gate cloning would add loads to nets across the block.
  # The hold cells first keep their masters (protect_hold_cells). A second
  # pass with the plain buffers barred may then shrink them, where global
  # route left setup misses behind them (u_fill.beat_data, -11.3 ps in
  # slice-route-8), and hold repair below puts back what hold needs.
  if {$eco_mode eq "full"} {
    protect_hold_cells 1
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -max_utilization $eco_max_utilization
    protect_hold_cells 0
    set_dont_use [get_lib_cells */BUF*]
    unset_dont_use [get_lib_cells [lmap cell $hold_buffers {string cat */ $cell}]]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -max_utilization $eco_max_utilization
    unset_dont_use [get_lib_cells */BUF*]
    set_dont_use $dont_use
    unset_dont_use [get_lib_cells [lmap cell $hold_buffers {string cat */ $cell}]]
    repair_hold_with_delay_cells -hold_margin $hold_margin -setup_margin $eco_hold_setup_margin \
      -max_buffer_percent $eco_buffer_percent -max_utilization $eco_max_utilization
    report_timing_corners 5_3_eco_hold_full_set
    repair_hold_by_cell $eco_hold_cells $eco_hold_rounds -hold_margin $hold_margin \
      -setup_margin $eco_hold_setup_margin -max_buffer_percent $eco_buffer_percent \
      -max_utilization $eco_max_utilization
  } else {
    # Size the cells of the setup paths that the swaps left, then put delay
    # cells, one master at a time, on the hold paths that they left
    protect_hold_cells 1
    repair_timing -setup -setup_margin $eco_cells_setup_margin -repair_tns 100 -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -max_utilization $eco_max_utilization
    protect_hold_cells 0
    report_timing_corners 5_3_eco_cells_setup
    repair_hold_by_cell $eco_hold_cells $eco_hold_rounds -hold_margin $eco_cells_hold_margin \
      -setup_margin $eco_hold_setup_margin -max_buffer_percent $eco_buffer_percent \
      -max_utilization $eco_max_utilization
  }
  report_timing_corners 5_3_eco_estimate

  # Legalize the new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Find the nets whose pins changed or moved
  set touched {}
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[dict get $cells $name] ne $state} {
      incr changed
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name state} $cells {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pin_counts $name]
        || [dict get $pin_counts $name] != [$net getTermCount])} {
      dict set touched $name $net
    }
  }
  puts "ECO: $added new cells, $changed resized or moved, $removed removed, [dict size $touched] nets to reroute"

  # Unroute those nets and route them again
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_iterations $global_route_iterations -allow_congestion \
    -congestion_report_file $build/reports/5_3_eco_congestion.rpt -verbose

  # Unroute every signal net, keeping the global route
  # With only the changed nets unrouted, the router met new cells in the
  # middle of fixed wires: pins cut off from their access points (DRT-1231)
  # and 4,331 violations after two passes (run slice-eco-2). With
  # eco_reroute_all set, every signal net is routed again from its guides.
  if {$eco_mode eq "full" && $eco_reroute_all} {
    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
    puts "ECO: unrouted all $unrouted signal nets for a full detailed route"
  }
  route_changes
}

# Repair antennas on the new wires
for {set round 0} {$eco_repair && $round < $antenna_iterations && [check_antennas]} {incr round} {
  repair_antennas
  route_changes
}
check_antennas -report_file $build/reports/5_3_eco_antennas.txt

# Count what the router left
if {$eco_repair} {
  set report [open $build/reports/5_3_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  puts "Routing violations: $violations"
}
if {![design_is_routed]} {
  save_stage 5_3_eco-failed
  error "routing left unrouted nets"
}
if {[catch {check_supplies} message]} {
  save_stage 5_3_eco-failed
  error $message
}
save_stage 5_3_eco
