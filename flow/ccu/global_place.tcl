# ccu global placement and scan chains

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/common/fanout.tcl
source $::env(PROJECT)/flow/ccu/checks.tcl
source $::env(PROJECT)/flow/common/names.tcl
open_stage 3_1_scan_swap
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
source $::env(PROJECT)/flow/ccu/clock_offset.tcl
set_slice_latency
set_parasitics
set_routing
set_padding
set_dont_use $dont_use
set block [ord::get_db_block]

# Buffer the cluster and NoC ports in the edge bands
# Each port gets a buffer on VDD_ARR in the band between its pin and the
# slice pin below it, so that both ends of the net share the switched supply
# and every switching port meets a buffer. Neighbouring pins are 0.144 um
# apart, so the buffers are staggered over the band rows nearest the slice,
# each on the free site closest to its pin. Both of their nets are held, so
# that no other top cell joins these nets. They stay movable inside their
# band's fence, because the global placer diverges on a region whose cells
# are all fixed (GPL-0304).
set port_master [[ord::get_db] findMaster $port_buffer]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffer_sites [expr {[$port_master getWidth] / $site_width}]
set bands [edge_bands]

# Mark the sites that taps and endcaps take in each band row
array set taken {}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach band $bands {
    if {[$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
      lappend band_rows $row
    }
  }
}
foreach inst [$block getInsts] {
  if {[string first $edge_prefix [$inst getName]] != 0} {
    continue
  }
  set box [$inst getBBox]
  foreach row $band_rows {
    set row_box [$row getBBox]
    if {[$box yMin] == [$row_box yMin]} {
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        set taken([$row getName],[expr {($x - [$row_box xMin]) / $site_width}]) 1
      }
    }
  }
}

# Place one buffer on the free sites nearest a point of a row
proc place_on_row {inst row target_x} {
  global taken site_width buffer_sites
  set box [$row getBBox]
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  set first [expr {int(round(double($target_x - [$box xMin]) / $site_width))}]
  for {set step 0} {$step < $sites} {incr step} {
    foreach site [list [expr {$first + $step}] [expr {$first - $step}]] {
      if {$site < 0 || $site + $buffer_sites > $sites} {
        continue
      }
      set free 1
      for {set k 0} {$k < $buffer_sites} {incr k} {
        if {[info exists taken([$row getName],[expr {$site + $k}])]} {
          set free 0
          break
        }
      }
      if {$free} {
        for {set k 0} {$k < $buffer_sites} {incr k} {
          set taken([$row getName],[expr {$site + $k}]) 1
        }
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $site * $site_width}] [$box yMin]
        $inst setPlacementStatus PLACED
        return
      }
    }
  }
  error "no free site for [$inst getName] in [$row getName]"
}

# Collect the ports of each band, west to east
set ports {north {} south {}}
foreach bterm [$block getBTerms] {
  if {![regexp {^(cluster|noc)\d} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMin] > [[$block getDieArea] yMax] / 2 ? "north" : "south"}]
  dict lappend ports $side [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}

# Insert and place the buffers
set buffered 0
dict for {side side_ports} $ports {
  set side_rows {}
  foreach row $band_rows {
    set y [[$row getBBox] yMin]
    if {($y > [[$block getDieArea] yMax] / 2) == ($side eq "north")} {
      lappend side_rows [list $y $row]
    }
  }
  set order [expr {$side eq "north" ? "-increasing" : "-decreasing"}]
  set rows [lmap entry [lsort -integer $order -index 0 $side_rows] {lindex $entry 1}]
  set rows [lrange $rows 0 [expr {$port_buffer_rows - 1}]]
  set index 0
  foreach entry [lsort -integer -index 0 $side_ports] {
    lassign $entry pin_x bterm
    set port [$bterm getName]
    set net [$bterm getNet]
    set stem [string map {[ _ ] _} $port]
    set buffer [odb::dbInst_create $block $port_master ${edge_prefix}port_$stem]
    set inner [odb::dbNet_create $block ${stem}_slice]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    place_on_row $buffer [lindex $rows [expr {$index % [llength $rows]}]] \
      [expr {$pin_x - [$port_master getWidth] / 2}]
    [$block findGroup arr_edge_$side] addInst $buffer
    $net setDoNotTouch 1
    $inner setDoNotTouch 1
    incr index
    incr buffered
  }
}
global_connect

# Hold the buffers once their supplies are connected
# global_connect passes over a cell that is marked do-not-touch.
foreach inst [$block getInsts] {
  if {[string first ${edge_prefix}port_ [$inst getName]] == 0} {
    $inst setDoNotTouch 1
  }
}
puts "Port buffers: $buffered in the edge bands"

# Hold the nets from the slices to their clamps
# A buffer that repair put between a slice output and its clamp sat on VDD
# with a floating input while the array was parked: 1,382 of the 2,058
# clamps of top-route-8 took their slice output so. Each clamp must be the
# first cell on the net. The nets are held before placement, whose timing
# mode buffers nets too. Repair then may neither swap a clamp's inputs nor
# clone it (ODB-0373 on the held net), so every repair_timing of this flow
# skips pin swaps and gate cloning.
set clamp_nets 0
foreach inst [$block getInsts] {
  if {![regexp {^u_iso\d\.g_bit\[\d+\]\.u_and$} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
        $net setDoNotTouch 1
        incr clamp_nets
      }
    }
  }
}
if {$clamp_nets == 0} {
  error "no net from a slice output to a clamp found"
}
puts "Held $clamp_nets nets from slice outputs to their clamps"

# Put the fronthaul stage flops back in their regions
# The scan swap replaces each flop by a new instance, which belongs to no
# group. Left free, the 1,024 stage flops were placed mid-spine, 300 um from
# their clock gates at the die ends.
foreach {name patterns} [list fronthaul_stage1 $stage1_patterns fronthaul_stage2 $stage2_patterns] {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    error "no group $name from the floorplan"
  }
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr added
        break
      }
    }
  }
  puts "Region $name: $added instances added, [llength [$group getInsts]] in all"
}

# Place
# Routability mode stays off. Its inflation, reverted when congestion did not
# improve, left the timing-driven pass a target density of 1.19, after which
# the placer diverged and returned a snapshot at 0.24 overflow with the
# crossbar packed mid-spine, and legalization then moved cells 18 um on average.
# The timing-driven net weights are last updated at an overflow of 0.35.
# With the stock later updates, the one near 0.2 raised the wire length by
# 16.5% in one step and the placer diverged (run top-route-2). At the 0.22
# target a last update at 0.29 was followed at once by a divergence, whose
# snapshot kept the crossbar's selects in one 20 um strip at up to 9.3 pins
# per um2 (top-place-2), and on the early views of slice-route-14 returned
# a snapshot at 0.245, over the limit below. From 0.35 the placer converges
# and spreads the spine to at most 5.7 pins per um2.
set timing [expr {$place_timing_driven ? [list -timing_driven -timing_driven_net_reweight_overflow {79 64 49 35}] : ""}]
tee -quiet -variable placer_log [list global_placement -density $place_density -overflow $place_overflow \
  -pad_left $cell_padding -pad_right $cell_padding {*}$timing]
puts $placer_log
# A divergence late in the run, once the overflow is under
# place_divergence_overflow, returns the snapshot of least wire length and
# the run goes on from it. With the reply stage of commit f06f15e the
# placer diverged at iteration 310 twice, once with its repair kept and once
# with it virtual, as the edge bands' penalty grew, and returned snapshots at
# 0.230 and 0.226 (top-route-13); top-route-2's divergence, which stops the
# run, came at 0.24 after a reverted routability pass.
if {[regexp -line {^.*(GPL-0323|GPL-0998).*$} $placer_log diverged]} {
  if {![regexp {GPL-0999\] Revert to iter: +\d+ overflow: ([\d.]+)} $placer_log all snapshot_overflow]
      || $snapshot_overflow > $place_divergence_overflow} {
    save_stage 3_2_global_place-failed
    error "global placement diverged: $diverged"
  }
  puts "Global placement diverged late and returned its snapshot at overflow $snapshot_overflow"
}

# Pull far clamps toward their slice pins
# The net from a slice output to its clamp is held, so repair cannot buffer
# it. At the 0.22 target, with the last weight update at 0.29, the placer
# left 221 clamps more than 150 um from their pins, those of slice 2's
# configuration reply 397 um away next to u_regs, and that reply missed
# setup by 216.9 ps at SS on the global route. A clamp beyond clamp_reach is
# moved along the line to its pin until it is that far, and the rest of the
# way is on its output net, which repair can buffer.
set reach [ord::microns_to_dbu $clamp_reach]
set pulled 0
foreach inst [$block getInsts] {
  if {![regexp {^u_iso\d\.g_bit\[\d+\]\.u_and$} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal] || ![[[$other getInst] getMaster] isBlock]} {
        continue
      }
      set pin [$other getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set box [$inst getBBox]
      set dx [expr {[$box xMin] - $pin_x}]
      set dy [expr {[$box yMin] - $pin_y}]
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance > $reach} {
        set scale [expr {double($reach) / $distance}]
        $inst setLocation [expr {$pin_x + int($dx * $scale)}] [expr {$pin_y + int($dy * $scale)}]
        incr pulled
      }
    }
  }
}
puts "Pulled $pulled clamps to within $clamp_reach um of their slice pins"

# Find the clock port behind a register
# A clock pin is followed back across clock gates and buffers to its port.
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock
set domains {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of $inst]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', not clk or reg_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "Scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains reg_clk]] on reg_clk"

# Keep each clock gate's flops together
# A scan link between a gated flop and a free one crosses clock branches
# that sit up to 120 ps apart at FF, and with chains ordered by location
# alone hold repair after the tree added 7,819 cells (top-route-6). Along
# each half band the walk takes the flops of the largest clock net in place
# and, at the first flop of any other clock net, every flop of that net in
# the half band, so that the chain enters and leaves each gated group once.
proc clock_net_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc group_by_clock {ordered} {
  set sizes [dict create]
  set members [dict create]
  foreach flop $ordered {
    set key [clock_net_of [lindex $flop 0]]
    dict incr sizes $key
    dict lappend members $key $flop
  }
  set main ""
  set main_size -1
  dict for {key size} $sizes {
    if {$size > $main_size} {
      set main $key
      set main_size $size
    }
  }
  set result {}
  set taken [dict create]
  foreach flop $ordered {
    set key [clock_net_of [lindex $flop 0]]
    if {$key eq $main} {
      lappend result $flop
    } elseif {![dict exists $taken $key]} {
      dict set taken $key 1
      lappend result {*}[dict get $members $key]
    }
  }
  return $result
}

proc count_crossings {order} {
  set crossings 0
  set previous_key ""
  foreach flop $order {
    set key [clock_net_of [lindex $flop 0]]
    if {$previous_key ne "" && $key ne $previous_key} {
      incr crossings
    }
    set previous_key $key
  }
  return $crossings
}

# Order flops into chains by location
# The flops of a clock are cut into horizontal bands of equal count, one for
# each chain. A chain runs east along the lower half of its band and back
# west along the upper half, so both ends lie near the scan pins on the west
# edge.
proc band_chains {flops count} {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set chains {}
  set crossings 0
  set plain_crossings 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [concat [group_by_clock $east] [group_by_clock $west]]
    incr crossings [count_crossings $order]
    incr plain_crossings [count_crossings [concat $east $west]]
    lappend chains $order
  }
  puts "Scan links between clock nets: $crossings (by location alone: $plain_crossings)"
  return $chains
}

set chain_flops {}
foreach chain $clk_chains flops [band_chains [dict get $domains clk] [llength $clk_chains]] {
  dict set chain_flops $chain $flops
}
dict set chain_flops $reg_clk_chain [lindex [band_chains [dict get $domains reg_clk] 1] 0]

# Stitch each chain from scan_in[c] to scan_out[c]
# SI takes the previous flop's QN, so the chain inverts at every stage. The
# scan output port leaves the tie net that the RTL drove it from.
dict for {chain flops} $chain_flops {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $tie_net
  }
  puts "Scan chain $chain: [llength $flops] flops"
}

# Remove tie cells and buffers left driving nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# Gate every scan output with scan_en
# A chain ends on a flop without reset, and a slice's chain on its clamp,
# so outside shift the scan outputs would show unknown data after a restore
# (rail-off-netlist-1), where the RTL drives them at 0. An AND with scan_en
# holds them at 0 unless the chains shift, and passes the chain in shift.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set gated_outputs 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan output [$bterm getName] has no net"
  }
  set index [string trim [string range [$bterm getName] 8 end] {[]}]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  $bterm disconnect
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  $bterm connect $gated
  set box [$bterm getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  incr gated_outputs
}
if {$gated_outputs != 53} {
  error "gated $gated_outputs scan outputs, expected 53"
}
puts "Gated $gated_outputs scan outputs with scan_en"

# Build the scan_en tree
set buffer_x4 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
split_by_location $scan_enable 16 $buffer_x4 scan_en_leaf
split_by_location $scan_enable 4 $buffer_x4 scan_en_trunk

# Build the clamp enable trees
# Each slice's clamp inverter drives its 343 clamps
# and arr_iso's bound of 1000 ps runs through them. A tree by location
# reaches them in two levels, where repair alone strings a chain of buffers.
# The timing-driven placer has already buffered the enable (top-route-11
# and the first try of top-route-12 split only those 1 to 4 buffers, and
# arr_iso reached the clamps after 350 to 510 ps), so its buffers go first,
# and the inverter moves to the middle of its clamps.
#
# The clamps stay where the placer put them, near the logic that reads them.
# Put just outside their slice pins (top-route-12's first try), the clamps
# of an east slice's reply data sent arr_iso from the west pin to the east
# end and back to u_regs, and its 1000 ps bound missed by 193.7 ps at SS
# after the tree.
set clamp_nets 0
set inverters {}
foreach inst [$block getInsts] {
  if {[regexp {^u_iso(\d)\.u_inv$} [$inst getName]]} {
    lappend inverters $inst
  }
}
foreach inst $inverters {
  set clamp_enable [[$inst findITerm Y] getNet]
  set removed [unbuffer_net $clamp_enable]
  puts "[$clamp_enable getName]: removed $removed buffers of the placer's repair"
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$clamp_enable getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    incr count
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  split_by_location $clamp_enable 32 $buffer_x4 [string map {. _} [$inst getName]]_leaf
  split_by_location $clamp_enable 8 $buffer_x4 [string map {. _} [$inst getName]]_trunk
  incr clamp_nets
}
if {$clamp_nets != [llength $slice_instances]} {
  error "found $clamp_nets clamp inverters for [llength $slice_instances] slices"
}


# Rename split buffers that carry their net's name
rename_clashing_instances
global_connect

# Buffer the other ports
# buffer_ports passes over the held nets and inputs under case analysis
# (test_mode), so test_mode gets its buffer by hand.
buffer_ports -inputs -outputs
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk} || $net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $buffer_master "input_buffer_$name"]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Buffered input $name"
}

# Build the test_mode tree
# test_mode is held by case analysis in every mode, so repair passes over
# its net. Left as one buffer at the port, it reached the reset
# synchronizers' bypass muxes across the spine with a 2.2 ns slew at SS
# (top-signoff-1).
set test_mode_net [$block findNet test_mode_buffered]
if {$test_mode_net eq "NULL"} {
  error "no test_mode_buffered net"
}
split_by_location $test_mode_net 8 $buffer_x4 test_mode_leaf

# Chain the leaves along the spine
# From one buffer at the west pin, the eight leaves spread over 600 um and
# their inputs read 2.32 ns of slew at SS (top-signoff-2), which repair does
# not see under case analysis. A repeater every 80 um along the spine's
# middle row gives each stage a short wire.
set spine [spine_core]
set spine_middle [ord::dbu_to_microns [expr {([$spine yMin] + [$spine yMax]) / 2}]]
chain_by_location $test_mode_net 80 $spine_middle $buffer_x4 test_mode_repeater
rename_clashing_instances
global_connect

# Check, and keep a failed database apart
if {[catch {check_macros; check_supplies 0; check_timing_setup} message]} {
  save_stage 3_2_global_place-failed
  error $message
}
save_stage 3_2_global_place
