# ccu clock trees

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/ccu/reports.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
source $::env(PROJECT)/flow/common/gate_balance.tcl
source $::env(PROJECT)/flow/common/clock_fixes.tcl
open_stage 3_place
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
set_parasitics
set_routing
set_padding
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
set spine_sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# Block the core outside the spine
# The tree builder knows the slices as obstructions, but not the rowless
# channels and margins, where it would put buffers that legalization drags
# back into the spine. The blockages stand only for this stage, because the
# global placer counts every blockage of the die into each region's area.
set core [$block getCoreArea]
set spine_rows [spine_core]
set spine_blockages {}
foreach {bottom top} [list [$core yMin] [$spine_rows yMin] [$spine_rows yMax] [$core yMax]] {
  lappend spine_blockages [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top]
}

# Find a free legal site for a cell near a point
# The free site nearest the point wins, over every row segment. A site is
# free when no fixed cell covers it. Movable cells there are pushed
# aside by the next legalization, while the clock cells stay.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]
      && [$box yMin] >= [$spine_rows yMin] && [$box yMax] <= [$spine_rows yMax]} {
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
  foreach row [spine_rows] {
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
foreach row [spine_rows] {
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
set slice_taps {}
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
    set direction [expr {$y > $trunk_y ? -1 : 1}]
    dict set slice_taps $name [list $tap_net [expr {$x - 0.5}] [expr {$tap_y + 0.54 * $direction}] $direction]
  }
}

# The register tree's root is fed from the centre buffer
# Fed from the middle north slice's tap (top-route-9 and -10), the spine's
# registers paid that slice's branch and tap, about 180 ps at SS, and every
# slice pin then needed a chain of nine stages (186 ps) to meet them: 896 ps
# of insertion at SS on the tree's estimate. From the centre, the slice
# branches and the register tree part at the same buffer, and the offset
# chain starts there, two rows below the trunk.
set offset_source $centre_net
set offset_x $centre_x
set offset_y [expr {$trunk_y - 1.08}]
estimate_parasitics -placement

# Tap the spine's registers
# The spine's clock sinks, registers and clock gates alike, are cut by x into
# bins of equal width, each behind a tap buffer on the spine's middle row. A
# line of BUFx16f stages in the shape of a binary tree reaches the taps from
# a root above the middle bin, so that every tap sees the same buffers and
# the same wire on M6 and M7. Its root net, clk_registers, is later fed from
# the centre buffer through the offset chain.
set register_net [odb::dbNet_create $block clk_registers]
$register_net setSigType CLOCK
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set bin_width [expr {($core_right - $core_left) / $spine_taps}]
set bin_loads {}
foreach iterm $spine_sinks {
  set box [[$iterm getInst] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set bin [expr {min($spine_taps - 1, max(0, int(($x - $core_left) / $bin_width)))}]
  dict lappend bin_loads $bin $iterm
}

# Build one level of the tree
# Each node at centre x with half width w drives two children at x - w/2
# and x + w/2, through a repeater halfway when the branch is longer than
# clock_trunk_repeat, so that both sides match.
proc build_spine_level {prefix input x width} {
  global clock_trunk_buffer clock_trunk_repeat trunk_y
  set outputs {}
  foreach side {-1 1} name {west east} {
    set child_x [expr {$x + $side * $width / 2}]
    set net $input
    if {$width / 2 > $clock_trunk_repeat} {
      set net [add_clock_buffer ${prefix}_${name}_repeater $clock_trunk_buffer $net {} \
        [expr {$x + $side * $width / 4}] $trunk_y]
    }
    lappend outputs $child_x [add_clock_buffer ${prefix}_$name $clock_trunk_buffer $net {} $child_x $trunk_y]
  }
  return $outputs
}

set spine_centre [expr {($core_left + $core_right) / 2}]
set level [list $spine_centre [add_clock_buffer clock_spine_root $clock_trunk_buffer $register_net {} \
  $spine_centre $trunk_y]]
set width [expr {($core_right - $core_left) / 2}]
set depth 0
while {[llength $level] / 2 < $spine_taps} {
  set next {}
  foreach {x net} $level {
    set index [expr {int(($x - $core_left) / (2 * $width))}]
    lappend next {*}[build_spine_level clock_spine_${depth}_$index $net $x $width]
  }
  set level $next
  set width [expr {$width / 2}]
  incr depth
}
if {[llength $level] / 2 != $spine_taps} {
  error "spine tree ends in [expr {[llength $level] / 2}] nodes, expected $spine_taps taps"
}

# Hang each bin's sinks on two tap buffers below its node
# The clock gates of a bin hang on one tap and its free registers on the
# other. A gated register sits a clock gate and a gated tree below the gate's
# clock pin, about 200 ps at SS on top-route-9's first tree, so the free tap
# later gets a chain of delay stages fitted to that.
set tap_nets {}
set bin_taps {}
foreach {x net} $level {
  set bin [expr {int(($x - $core_left) / $bin_width)}]
  if {![dict exists $bin_loads $bin]} {
    continue
  }
  set gated {}
  set free {}
  foreach iterm [dict get $bin_loads $bin] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gated $iterm
    } else {
      lappend free $iterm
    }
  }
  set gates [lmap iterm $gated {$iterm getInst}]
  if {[llength $gated]} {
    lappend tap_nets [add_clock_buffer clock_spine_tap$bin $clock_root_buffer $net $gated \
      $x [expr {$trunk_y - 0.54}]]
  }
  set free_tap ""
  if {[llength $free]} {
    lappend tap_nets [add_clock_buffer clock_spine_free$bin $clock_root_buffer $net $free \
      [expr {$x + 2.0}] [expr {$trunk_y - 0.54}]]
    set free_tap [$block findInst clock_spine_free$bin]
  }
  dict set bin_taps $bin [list $net $x $free_tap $gates]
}
puts "Spine clock: [llength $tap_nets] taps over $spine_taps bins of [format %.1f $bin_width] um"

# Build the trees below the taps
# The builder gets the tap nets, every clock gate's output net and reg_clk,
# so that it builds nothing above the taps and leaves no gated net without
# a tree. It does not balance the gated branches against the free ones,
# which the free registers' delay chains below do. The names go as one plain string, since
# the builder splits it at spaces and a Tcl list would brace escaped names.
set tree_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net ne "NULL"} {
      lappend tree_nets $gated_net
    }
  }
}
lappend tree_nets [[$block findBTerm reg_clk] getNet]
set_dont_use $dont_use
repair_clock_inverters
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# Legalize the trees below the taps
detailed_placement
foreach blockage $spine_blockages {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

# Split long leaves
# The builder clusters sinks by count, and the crossbar's source entries,
# spread along the spine toward the six homes, got leaves of up to 227 um
# from one BUFx12 (top-route-21), whose registers saw 604 ps of slew at SS
# on global-route wires. The spine's own nets are marked as signal nets
# meanwhile, so that the split leaves them as designed.
set spine_nets {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [regexp {^(clock_|slice_clock_|register_clock_offset)} [$inst getName]]} {
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $net setSigType SIGNAL
      lappend spine_nets $net
    }
  }
}
split_long_leaves $clock_leaf_span
foreach net $spine_nets {
  $net setSigType CLOCK
}
detailed_placement
estimate_parasitics -placement

# Offset the register tree
# Each slice pin must be reached the slice insertion delay earlier than the
# spine's registers, at SS and FF alike. The register tree's root is fed
# from the centre buffer, through a chain of compact BUFx12 stages in the
# rows below the trunk, and the slice pins through their branches and taps.
# The chain mixes the slice
# tree's LVT BUFx12 with SLVT stages of the same size, which change less
# between corners, and the count of each kind is fitted to both corners from
# measured stage delays. When the spine's tree alone is later than the
# slices need, the registers keep one stage and every slice pin gets an
# equal chain behind its tap instead.
set offset_kinds $offset_buffers

# Build a chain of stages that drives the given loads
# The stages stand in the rows beside a tap, stepping along the row by
# step and away from the spine edge by direction, and the last one takes
# the loads.
proc build_chain {prefix input loads counts x y step direction} {
  global offset_kinds
  set kinds {}
  foreach kind $offset_kinds count $counts {
    lappend kinds {*}[lrepeat $count $kind]
  }
  set names {}
  foreach kind $kinds index [lsearch -all $kinds *] {
    set last [expr {$index == [llength $kinds] - 1}]
    set input [add_clock_buffer $prefix$index $kind $input [expr {$last ? $loads : {}}] \
      [expr {$x + $step * (2.0 + 1.5 * ($index % 12))}] [expr {$y + $direction * 0.54 * ($index / 12)}]]
    lappend names $prefix$index
  }
  return $names
}

# Remove a chain and hand its loads back to the home net
proc remove_chain {names home loads} {
  global block fixed_boxes
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $home
  }
  set outputs {}
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set index [lsearch -exact $fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set fixed_boxes [lreplace $fixed_boxes $index $index]
    lappend outputs [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach output $outputs {
    if {![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
  }
}

# Build the register chain and the slice chains for counts {r1 r2 s1 s2}
set offset_chains {}
proc build_offset {counts} {
  global block register_net register_loads offset_source offset_x offset_y offset_chains slice_taps
  foreach {names home loads} $offset_chains {
    remove_chain $names $home $loads
  }
  set offset_chains [list [build_chain register_clock_offset $offset_source $register_loads \
    [lrange $counts 0 1] $offset_x $offset_y 1 -1] $register_net $register_loads]
  if {[lindex $counts 2] + [lindex $counts 3] > 0} {
    dict for {name tap} $slice_taps {
      lassign $tap tap_net x y direction
      set pin [list [[$block findInst $name] findITerm clk]]
      lappend offset_chains [build_chain slice_clock_delay_${name}_ $tap_net $pin \
        [lrange $counts 2 3] $x $y -1 $direction] $tap_net $pin
    }
  }
  estimate_parasitics -placement
}

# Offset error of each slice at one corner, in ps
# Error is the slice registers' arrival (pin plus insertion) less the mean
# arrival at the spine's registers, less the corner's target
# (slice_clock_target, which allows for the extracted wires).
proc offset_errors {corner} {
  global insertion slice_clock_target
  set registers [register_arrival $corner]
  set errors {}
  dict for {name arrival} [slice_arrivals $corner] {
    lappend errors [expr {$arrival + [dict get $insertion $corner] - $registers \
      - [dict get $slice_clock_target $corner]}]
  }
  return $errors
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Delay of one stage of each kind at one corner, inside the register chain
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

# Build the start chains
set register_loads [list [[$block findInst clock_spine_root] findITerm A]]
set counts [concat $offset_start_counts 0 0]
build_offset $counts

# Delay the free registers of each bin to its gated ones
# Each bin's free tap gets a chain of LVT BUFx12 stages from its node, sized
# from the gap between the mean arrivals of the bin's gated and free
# registers at SS and measured again, for free_chain_rounds rounds.
proc bin_means {bin} {
  global bin_taps
  lassign [dict get $bin_taps $bin] net x free_tap gates
  set gated {}
  foreach gate $gates {
    lappend gated {*}[tree_registers [[$gate findITerm GCLK] getNet]]
  }
  set free [tree_registers [[$free_tap findITerm Y] getNet]]
  sta::worst_slack_cmd max
  return [list [mean_arrival $gated ss 40] [mean_arrival $free ss 40]]
}

set free_chains {}
for {set round 0} {$round < $free_chain_rounds} {incr round} {
  set changed 0
  dict for {bin tap} $bin_taps {
    lassign $tap net x free_tap gates
    if {$free_tap eq "" || ![llength $gates]} {
      continue
    }
    lassign [bin_means $bin] gated_mean free_mean
    set count [expr {[dict exists $free_chains $bin] ? [llength [dict get $free_chains $bin]] : 0}]
    set next [expr {max(0, $count + int(round(($gated_mean - $free_mean) / $free_stage_delay)))}]
    puts [format "Bin %d: gated registers at %.1f ps, free at %.1f ps at SS, %d stages, next %d" \
      $bin $gated_mean $free_mean $count $next]
    if {$next == $count} {
      continue
    }
    set loads [list [$free_tap findITerm A]]
    if {$count} {
      remove_chain [dict get $free_chains $bin] $net $loads
    }
    dict set free_chains $bin [build_chain clock_spine_delay${bin}_ $net $loads [list $next 0] \
      [expr {$x + 4.0}] [expr {$trunk_y + 0.54}] 1 1]
    incr changed
  }
  estimate_parasitics -placement
  if {!$changed} {
    break
  }
}

# Bring every bin to the latest one
# The bins' gated trees differ in depth, and on the first fitted tree of
# top-route-9 the bins' registers spread over 70 ps at SS, which the paths
# from the latest bins into the slices paid in setup. Each earlier bin gets
# a chain of the same stages between its node and both of its taps.
set bin_chains {}
for {set round 0} {$round < $free_chain_rounds} {incr round} {
  set means {}
  dict for {bin tap} $bin_taps {
    lassign $tap net x free_tap gates
    if {[llength $gates]} {
      dict set means $bin [lindex [bin_means $bin] 0]
    } elseif {$free_tap ne ""} {
      # A bin with no clock gate has only its free registers, which the
      # loop passed over until top-route-11's tree: the register port's
      # 131 flops then sat 190 ps before the spine's mean.
      sta::worst_slack_cmd max
      dict set means $bin [mean_arrival [tree_registers [[$free_tap findITerm Y] getNet]] ss 40]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set changed 0
  dict for {bin mean} $means {
    lassign [dict get $bin_taps $bin] net x free_tap gates
    set count [expr {[dict exists $bin_chains $bin] ? [llength [lindex [dict get $bin_chains $bin] 0]] : 0}]
    set next [expr {max(0, $count + int(round(($latest - $mean) / $free_stage_delay)))}]
    puts [format "Bin %d: registers at %.1f ps at SS, latest bin %.1f ps, %d stages, next %d" \
      $bin $mean $latest $count $next]
    if {$next == $count} {
      continue
    }
    if {$count} {
      lassign [dict get $bin_chains $bin] names loads
      remove_chain $names $net $loads
    } else {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    dict set bin_chains $bin [list [build_chain clock_spine_bin${bin}_ $net $loads [list $next 0] \
      [expr {$x - 4.0}] [expr {$trunk_y + 1.08}] -1 1] $loads]
    incr changed
  }
  estimate_parasitics -placement
  if {!$changed} {
    break
  }
}

# Fit the stage counts
# A start chain with several stages of each kind gives each kind's stage
# delay at both corners. From the mean errors measured on the last build,
# every set of counts up to offset_stage_limit is tried, and the one with
# the smallest worst error of the two corners is built and measured in turn.
# The fit stops when it proposes counts already measured, and the measured
# counts with the smallest worst error of any slice are kept.
set delays [list [stage_delays [lrange $counts 0 1] ss] [stage_delays [lrange $counts 0 1] ff]]
puts [format "Offset stage delays: %s ps at SS, %s ps at FF" \
  {*}[lmap delay $delays {join [lmap value $delay {format %.1f $value}] /}]]

set candidates {}
for {set first 0} {$first <= $offset_stage_limit} {incr first} {
  for {set second 0} {$first + $second <= $offset_stage_limit} {incr second} {
    if {$first + $second == 0} {
      continue
    }
    lappend candidates [list $first $second 0 0]
    if {$first + $second == 1} {
      for {set third 0} {$third <= $offset_stage_limit} {incr third} {
        for {set fourth 0} {$third + $fourth <= $offset_stage_limit} {incr fourth} {
          if {$third + $fourth > 0} {
            lappend candidates [list $first $second $third $fourth]
          }
        }
      }
    }
  }
}

set measured {}
for {set round 0} {$round < 8} {incr round} {
  set slice_errors [list [offset_errors ss] [offset_errors ff]]
  dict set measured $counts $slice_errors
  set errors [lmap corner_errors $slice_errors {mean $corner_errors}]
  puts [format "Offset round %d: %s stages, mean error %.1f ps at SS, %.1f ps at FF" \
    $round [join $counts +] {*}$errors]
  set best {}
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate first second third fourth
    set worst 0.0
    foreach error $errors delay $delays {
      lassign $delay first_delay second_delay
      set change [expr {($first - [lindex $counts 0] - $third + [lindex $counts 2]) * $first_delay \
        + ($second - [lindex $counts 1] - $fourth + [lindex $counts 3]) * $second_delay}]
      set worst [expr {max($worst, abs($error - $change))}]
    }
    if {$worst < $best_error - 0.1} {
      set best_error $worst
      set best $candidate
    }
  }
  if {[dict exists $measured $best]} {
    break
  }
  set counts $best
  build_offset $counts
}

proc worst_error {slice_errors} {
  return [tcl::mathfunc::max {*}[lmap error [concat {*}$slice_errors] {expr {abs($error)}}]]
}
set best {}
set best_error 1e9
dict for {candidate slice_errors} $measured {
  if {[worst_error $slice_errors] < $best_error} {
    set best $candidate
    set best_error [worst_error $slice_errors]
  }
}
if {$best ne $counts} {
  set counts $best
  build_offset $counts
}
lassign $counts first second third fourth
lassign $offset_kinds first_kind second_kind
set offset_line [format "Register offset: %d %s and %d %s stages. Slice delay: %d %s and %d %s stages" \
  $first $first_kind $second $second_kind $third $first_kind $fourth $second_kind]
puts $offset_line

# Drop the empty holding net of the register root
if {![llength [$register_net getITerms]]} {
  odb::dbNet_destroy $register_net
}

# Hold the trunk, branches and offset
foreach inst [$block getInsts] {
  if {[regexp {^(clock_trunk|clock_centre|clock_spine_|slice_clock_|register_clock_offset)} [$inst getName]]} {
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

# Check the offset of every slice once legalized
set misses {}
foreach corner {ss ff} {
  foreach error [offset_errors $corner] name $slice_instances {
    if {abs($error) > $slice_clock_tree_tolerance} {
      lappend misses [format "%s %.1f ps at %s" $name $error $corner]
    }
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
