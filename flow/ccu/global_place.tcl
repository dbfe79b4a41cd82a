# ccu global placement and scan chains

source $::env(PROJECT)/flow/ccu/open.tcl
source $::env(PROJECT)/flow/ccu/stage_settings.tcl
source $::env(PROJECT)/flow/common/fanout.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/names.tcl
open_stage 3_1_scan_swap
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
source $::env(PROJECT)/flow/ccu/clock_offset.tcl
set_slice_latency
set_parasitics
set_routing
set_dont_use $dont_use
set block [ord::get_db_block]

# Hold the cluster and NoC nets
# Each runs from a die-edge port straight to its slice pin, with no top
# cell, so no buffer may be put on it.
set held 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(cluster|noc)\d} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
    incr held
  }
}
puts "Held $held cluster and NoC nets"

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
# The timing-driven net weights are last updated at an overflow of 0.29.
# With the stock later updates, the one near 0.2 raised the wire length by
# 16.5% in one step and the placer diverged (run top-route-2).
set timing [expr {$place_timing_driven ? [list -timing_driven -timing_driven_net_reweight_overflow {79 64 49 29}] : ""}]
tee -quiet -variable placer_log [list global_placement -density $place_density {*}$timing]
puts $placer_log
if {[regexp -line {^.*(GPL-0323|GPL-0998).*$} $placer_log diverged]} {
  save_stage 3_2_global_place-failed
  error "global placement diverged: $diverged"
}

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

# Build the scan_en tree
set buffer_x4 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
split_by_location $scan_enable 16 $buffer_x4 scan_en_leaf
split_by_location $scan_enable 4 $buffer_x4 scan_en_trunk

# Build the clamp enable trees
# Each slice's clamp inverter drives its 343 clamps along the slice's inner
# edge, and arr_iso's bound of 1000 ps runs through them. A tree by location
# reaches them in two levels, where repair alone strings a chain of buffers.
set clamp_nets 0
foreach inst [$block getInsts] {
  if {[regexp {^u_iso(\d)\.u_inv$} [$inst getName]]} {
    set clamp_enable [[$inst findITerm Y] getNet]
    split_by_location $clamp_enable 32 $buffer_x4 [string map {. _} [$inst getName]]_leaf
    split_by_location $clamp_enable 8 $buffer_x4 [string map {. _} [$inst getName]]_trunk
    incr clamp_nets
  }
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
rename_clashing_instances
global_connect

# Check, and keep a failed database apart
if {[catch {check_macros; check_supplies 0; check_timing_setup} message]} {
  save_stage 3_2_global_place-failed
  error $message
}
save_stage 3_2_global_place
