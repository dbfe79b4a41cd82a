# ccu clock trees

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/ccu/reports.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
open_stage 3_place
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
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
# with the spine's registers. They get a trunk of their own below.
set clock_net [[$block findBTerm clk] getNet]
foreach name $slice_instances {
  [[$block findInst $name] findITerm clk] disconnect
}

# Build the register trees
# The stock builder runs on clk with only the spine's registers and clock
# gates left on it, so it balances the gated branches against the free ones.
set_dont_use $dont_use
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# Legalize the register trees before the offset is fitted
# Legalizing after the fit moved the tree's buffers and added about 200 ps
# at SS to the spine's registers.
detailed_placement
estimate_parasitics -placement

# Move the register tree onto its own root net
set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_loads $iterm
  }
}
set register_net [odb::dbNet_create $block clk_registers]
$register_net setSigType CLOCK
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $register_net
}
puts "Register tree: [llength $register_loads] root loads moved to clk_registers"

# Find a free legal site for a cell near a point
# The free site nearest the point wins, over every row segment. A site is
# free when no fixed cell covers it. Movable cells there are pushed
# aside by the next legalization, while the clock cells stay.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc site_is_free {x0 y0 x1 y1} {
  global fixed_boxes
  foreach box $fixed_boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

proc place_fixed {inst x y} {
  global block site_width fixed_boxes
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    if {$row_distance >= $best_distance} {
      continue
    }
    set column [expr {($target_x - [$box xMin]) / $site_width}]
    for {set step 0} {$row_distance + $step * $site_width < $best_distance} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set site_x [expr {[$box xMin] + ($column + $sign * $step) * $site_width}]
        if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} {
          continue
        }
        if {[site_is_free $site_x [$box yMin] [expr {$site_x + $width}] [$box yMax]]} {
          set best [list $site_x $row]
          set best_distance [expr {$row_distance + abs($site_x - $target_x)}]
          set found 1
          break
        }
      }
      if {$found || $step > 4000} {
        break
      }
    }
  }
  if {![llength $best]} {
    error "no free site for [$inst getName] near $x $y"
  }
  lassign $best site_x row
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [list $site_x [[$row getBBox] yMin] [expr {$site_x + $width}] [[$row getBBox] yMax]]
}

# Insert a clock buffer on fixed sites that drives the given loads
proc add_clock_buffer {name master input loads x y} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  place_fixed $buffer $x $y
  return $output
}

# Lay the trunk from the port to the centre column
# BUFx16f stages run east along the middle of the spine, at most
# clock_trunk_repeat um apart, to a centre buffer at the x of the middle
# slices' clock pins. The slice branches and the register tree both start
# beyond it, so the trunk's variation cancels on paths between them.
set spine_bottom 1e9
set spine_top 0
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [ord::dbu_to_microns [[$row getBBox] yMin]])}]
  set spine_top [expr {max($spine_top, [ord::dbu_to_microns [[$row getBBox] yMax]])}]
}
set trunk_y [expr {($spine_bottom + $spine_top) / 2}]
set slice_pins {}
foreach name $slice_instances {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  dict set slice_pins $name [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set column_xs [lsort -real -unique [lmap {name pin} $slice_pins {format %.3f [lindex $pin 0]}]]
set centre_x [lindex $column_xs 1]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMax]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set trunk_net [add_clock_buffer clock_trunk0 $clock_trunk_buffer $clock_net {} [expr {$port_x + 1}] $port_y]
set steps [expr {int(ceil(($centre_x - $port_x) / $clock_trunk_repeat))}]
for {set k 1} {$k < $steps} {incr k} {
  set x [expr {$port_x + $k * ($centre_x - $port_x) / $steps}]
  set trunk_net [add_clock_buffer clock_trunk$k $clock_trunk_buffer $trunk_net {} $x $trunk_y]
}
set centre_net [add_clock_buffer clock_centre $clock_trunk_buffer $trunk_net {} $centre_x $trunk_y]

# Branch to the slice pins
# Each column gets a branch buffer halfway between the centre and its
# column, which drives a tap buffer beside each of the column's two slice
# pins. The middle column's branch buffer stands beside the west one, so
# that all three branches carry the same wire and reach their pins together.
set half [expr {($centre_x - [lindex $column_xs 0]) / 2}]
foreach column_x $column_xs index {0 1 2} {
  set branch_x [expr {$index == 2 ? $column_x - $half : $centre_x - $half}]
  set branch_net [add_clock_buffer slice_clock_branch$index $slice_clock_buffer $centre_net {} $branch_x $trunk_y]
  dict for {name pin} $slice_pins {
    lassign $pin x y
    if {abs($x - $column_x) > 1e-3} {
      continue
    }
    set tap_y [expr {$y > $trunk_y ? $spine_top - 0.3 : $spine_bottom + 0.3}]
    set tap_net [add_clock_buffer slice_clock_tap_$name $slice_clock_buffer $branch_net \
      [list [[$block findInst $name] findITerm clk]] [expr {$x - 0.5}] $tap_y]
    if {$index == 1 && $y > $trunk_y} {
      set offset_source $tap_net
      set offset_x $x
      set offset_y [expr {$tap_y - 0.54}]
    }
  }
}
estimate_parasitics -placement

# Offset the register tree
# Each slice pin must be reached the slice insertion delay earlier than the
# spine's registers, at SS and FF alike. The register tree's root is fed
# from the tap of the middle north slice, through a chain of compact BUFx12
# stages in the rows below that tap. The path to clk_registers then has
# the same trunk, branch wire and buffers as every slice pin, whose wire
# delay changes less between corners than a cell's, and the chain only has
# to match the slice's own insertion. The chain mixes the slice tree's LVT
# BUFx12 with SLVT stages of the same size, which change less between
# corners, and the count of each kind is fitted to both corners from
# measured stage delays.
set offset_stages {}
proc build_offset {counts} {
  global block db register_net offset_source offset_x offset_y offset_stages offset_kinds
  set kinds {}
  foreach kind $offset_kinds count $counts {
    lappend kinds {*}[lrepeat $count $kind]
  }
  set input $offset_source
  set index 0
  foreach kind $kinds {
    set x [expr {$offset_x + 2.0 + 1.5 * ($index % 12)}]
    set y [expr {$offset_y - 0.54 * ($index / 12)}]
    if {$index == [llength $kinds] - 1} {
      set buffer [odb::dbInst_create $block [$db findMaster $kind] register_clock_offset$index]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $register_net
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      place_fixed $buffer $x $y
    } else {
      set input [add_clock_buffer register_clock_offset$index $kind $input {} $x $y]
    }
    lappend offset_stages register_clock_offset$index
    incr index
  }
  estimate_parasitics -placement
}

proc remove_offset {} {
  global block offset_stages fixed_boxes
  foreach name $offset_stages {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set index [lsearch -exact $fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set fixed_boxes [lreplace $fixed_boxes $index $index]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [$output getName] ne "clk_registers"} {
      odb::dbNet_destroy $output
    }
  }
  set offset_stages {}
}

# Mean offset error over the slices at one corner, in ps
proc offset_error {corner} {
  global insertion
  set registers [register_arrival $corner]
  set sum 0.0
  set arrivals [slice_arrivals $corner]
  dict for {name arrival} $arrivals {
    set sum [expr {$sum + $arrival + [dict get $insertion $corner] - $registers}]
  }
  return [expr {$sum / [dict size $arrivals]}]
}

# Delay of one stage of each kind at one corner, inside the chain
proc stage_delays {counts corner} {
  set delays {}
  set start 0
  foreach count $counts {
    set first [expr {$start + 1}]
    set last [expr {$start + $count - 1}]
    lappend delays [expr {([clock_arrival register_clock_offset$last/A $corner] \
      - [clock_arrival register_clock_offset$first/A $corner]) / ($last - $first)}]
    incr start $count
  }
  return $delays
}

# Fit the stage counts
# A start chain with several stages of each kind gives each kind's stage
# delay at both corners. From the errors measured on the last chain, every
# pair of counts up to offset_stage_limit is tried, and the pair with the
# smallest worst error of the two corners is built and measured in turn.
# The fit stops when it proposes a chain already measured, and the best
# measured chain is kept.
set offset_kinds $offset_buffers
set counts $offset_start_counts
build_offset $counts
set delays [list [stage_delays $counts ss] [stage_delays $counts ff]]
puts [format "Offset stage delays: %s ps at SS, %s ps at FF" \
  {*}[lmap delay $delays {join [lmap value $delay {format %.1f $value}] /}]]
set measured {}
for {set round 0} {$round < 6} {incr round} {
  set errors [list [offset_error ss] [offset_error ff]]
  dict set measured $counts $errors
  puts [format "Offset round %d: %s stages, error %.1f ps at SS, %.1f ps at FF" $round [join $counts +] {*}$errors]
  set best {}
  set best_error 1e9
  for {set first 0} {$first <= $offset_stage_limit} {incr first} {
    for {set second 0} {$first + $second <= $offset_stage_limit} {incr second} {
      if {$first + $second == 0} {
        continue
      }
      set worst 0.0
      foreach error $errors delay $delays {
        set change [expr {($first - [lindex $counts 0]) * [lindex $delay 0] \
          + ($second - [lindex $counts 1]) * [lindex $delay 1]}]
        set worst [expr {max($worst, abs($error - $change))}]
      }
      if {$worst < $best_error - 0.1} {
        set best_error $worst
        set best [list $first $second]
      }
    }
  }
  if {[dict exists $measured $best]} {
    break
  }
  remove_offset
  set counts $best
  build_offset $counts
}
set best {}
set best_error 1e9
dict for {candidate errors} $measured {
  set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
  if {$worst < $best_error} {
    set best $candidate
    set best_error $worst
  }
}
if {$best ne $counts} {
  remove_offset
  set counts $best
  build_offset $counts
}
set offset_line [format "Register offset: %d %s and %d %s stages" \
  [lindex $counts 0] [lindex $offset_kinds 0] [lindex $counts 1] [lindex $offset_kinds 1]]
puts $offset_line

# Hold the trunk, branches and offset
foreach inst [$block getInsts] {
  if {[regexp {^(clock_trunk|clock_centre|slice_clock_|register_clock_offset)} [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# Legalize the tree's buffers
detailed_placement
global_connect
check_spine_placement
estimate_parasitics -placement
report_slice_clock 4_1_cts
set out [open $build/reports/4_1_cts_slice_clock.txt a]
puts $out $offset_line
close $out

# Check the offset once legalized
set misses {}
foreach corner {ss ff} {
  set error [offset_error $corner]
  if {abs($error) > $slice_clock_tolerance} {
    lappend misses [format "%.1f ps at %s" $error $corner]
  }
}

# Read the constraints with the tree built and report
read_constraints_built $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
report_corners 4_1_cts
report_clock_skew -setup -scenes ss -digits 1
report_clock_latency -scenes ss -digits 1

if {[catch {check_supplies 0} message] || [llength $misses]} {
  save_stage 4_1_cts-failed
  error "clock tree: $message [join $misses {, }]"
}
save_stage 4_1_cts
