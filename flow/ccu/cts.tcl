# ccu clock trees

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/ccu/reports.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
open_stage 3_place
read_constraints $main_sdc
set_parasitics
set_routing
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree routes on M5
# and above at about 19.
set_wire_rc -clock -layer $clock_wire_layer
source $::env(PROJECT)/flow/ccu/clock_offset.tcl

# Take the slice clock pins off the clock net
# The tree builder ignores pin latencies and would balance the slice pins
# with the spine's registers. They get a branch of their own below.
set clock_net [[$block findBTerm clk] getNet]
foreach name $slice_instances {
  [[$block findInst $name] findITerm clk] disconnect
}

# Build the register trees
set_dont_use $dont_use
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# Place a buffer between a net and the given loads
proc add_buffer {name master net loads x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Lay the slice branch along the spine
# A trunk of buffers runs east along the middle of the spine from the clk
# port, with a repeater at least every slice_clock_repeat um. Above each
# column of slices a tap buffer drives the clock pins of the two slices of
# that column, north and south.
set spine_bottom 1e9
set spine_top 0
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [ord::dbu_to_microns [[$row getBBox] yMin]])}]
  set spine_top [expr {max($spine_top, [ord::dbu_to_microns [[$row getBBox] yMax]])}]
}
set trunk_y [expr {($spine_bottom + $spine_top) / 2}]
set columns {}
foreach name $slice_instances {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [format %.3f [ord::dbu_to_microns $x]] $iterm
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {[ord::dbu_to_microns [$port_box xMax]] + 2.0}]
set trunk_master [$db findMaster $slice_clock_buffer]
set trunk_net $clock_net
set taps {}
set index 0
foreach column_x [lsort -real [dict keys $columns]] {
  set steps [expr {max(1, int(ceil(($column_x - $trunk_x) / $slice_clock_repeat)))}]
  set step [expr {($column_x - $trunk_x) / $steps}]
  for {set k 1} {$k <= $steps} {incr k} {
    set x [expr {$trunk_x + $k * $step}]
    set trunk [add_buffer slice_clock_trunk$index $trunk_master $trunk_net {} $x $trunk_y]
    set trunk_net [[$trunk findITerm Y] getNet]
    incr index
  }
  set trunk_x $column_x
  set tap [add_buffer slice_clock_tap[llength $taps] $trunk_master $trunk_net [dict get $columns $column_x] $column_x $trunk_y]
  lappend taps $tap
}
estimate_parasitics -placement

# Delay the register trees where the slice branch is late
# The slices' registers must see the spine registers' arrival, so each
# slice pin must be reached the slice insertion delay earlier. Where even
# the latest slice pin can't be that early, BUFx2 stages go in ahead of the
# register tree's root until it can.
set delay_master [$db findMaster $slice_delay_buffer]
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match slice_clock_* [[$iterm getInst] getName]]} {
    lappend root_loads $iterm
  }
}
lassign [location_of [[lindex $root_loads 0] getInst]] root_x root_y
# Chain stages stand side by side, twenty to a row, the register chain in
# the rows below the tree's root and each tap's pads in the rows above the
# tap, so that legalizing them adds little wire and no two chains meet.
set stage_width [ord::dbu_to_microns [$delay_master getWidth]]
proc add_register_delays {count} {
  global register_delays delay_master clock_net root_loads root_x root_y stage_width
  for {set k 0} {$k < $count} {incr k} {
    set x [expr {$root_x - ($register_delays % 20 + 1) * $stage_width}]
    set y [expr {$root_y - ($register_delays / 20 % 3 + 1) * 0.54}]
    set delay [add_buffer register_clock_delay$register_delays $delay_master $clock_net $root_loads $x $y]
    set root_loads [list [$delay findITerm A]]
    incr register_delays
  }
  estimate_parasitics -placement
}

# Pad one tap until its slices reach the target
proc pad_tap {tap target} {
  global pads delay_master stage_width slice_delay_limit slice_clock_tolerance step
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set probe "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [location_of $tap] x y
  set arrival [clock_arrival $probe ss]
  while {$arrival < $target - $slice_clock_tolerance} {
    set count [expr {max(1, int(floor(($target - $arrival) / $step)) - 1)}]
    if {$pads + $count > $slice_delay_limit} {
      error "the slice branch needs more than $slice_delay_limit delay stages"
    }
    for {set k 0} {$k < $count} {incr k} {
      add_buffer slice_clock_pad$pads $delay_master [[$tap findITerm A] getNet] [list [$tap findITerm A]] \
        [expr {$x - ($pads % 20 + 1) * $stage_width}] [expr {$y + ($pads / 20 % 3 + 1) * 0.54}]
      incr pads
    }
    estimate_parasitics -placement
    set arrival [clock_arrival $probe ss]
    puts [format "%s: %d pad stages in all, arrival %.1f ps, target %.1f ps" [$tap getName] $pads $arrival $target]
  }
}

# Balance the registers and every column
# Each round inserts one stage fewer than the gap needs at the last measured
# delay a stage, so a chain ends within a stage of the target. Legalizing
# spreads the stages and adds wire, so the balance is taken again after each
# legalization, until no stage is added.
set register_delays 0
set pads 0
set step 15.0
proc balance {} {
  global insertion slice_clock_tolerance register_delays slice_delay_limit step taps pads
  set added [expr {$register_delays + $pads}]
  set registers [register_arrival ss]
  set latest [tcl::mathfunc::max {*}[dict values [slice_arrivals ss]]]
  puts [format "Register mean %.1f ps, latest slice pin %.1f ps" $registers $latest]
  while {$latest + [dict get $insertion ss] > $registers + $slice_clock_tolerance} {
    set missing [expr {$latest + [dict get $insertion ss] - $registers}]
    set count [expr {max(1, int(floor($missing / $step)) - 1)}]
    if {$register_delays + $count > $slice_delay_limit} {
      error "the register tree needs more than $slice_delay_limit delay stages"
    }
    set before $registers
    add_register_delays $count
    set registers [register_arrival ss]
    set step [expr {max(2.0, ($registers - $before) / $count)}]
    puts [format "Register tree: %d delay stages, mean arrival %.1f ps, %.1f ps a stage" $register_delays $registers $step]
  }
  foreach tap $taps {
    pad_tap $tap [expr {$registers - [dict get $insertion ss]}]
  }
  return [expr {$register_delays + $pads - $added}]
}

for {set round 0} {$round < 4} {incr round} {
  if {![balance]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "Slice branch: [llength $taps] taps, $index trunk buffers, $pads delay stages"

# Hold the branch and the delay stages
foreach inst [$block getInsts] {
  if {[regexp {^(slice_clock_|register_clock_delay)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Legalize the tree's buffers
detailed_placement
global_connect
check_spine_placement
estimate_parasitics -placement

report_slice_clock 4_1_cts
puts "Register tree delay stages: $register_delays, slice branch delay stages: $pads"

# Read the constraints with the tree built and report
read_constraints_built $main_sdc
report_corners 4_1_cts
report_clock_skew -setup -scenes ss -digits 1
report_clock_latency -scenes ss -digits 1

if {[catch {check_supplies 0} message]} {
  save_stage 4_1_cts-failed
  error $message
}
save_stage 4_1_cts
