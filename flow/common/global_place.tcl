# Global placement and scan stitching

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/fanout.tcl
source $::env(PROJECT)/flow/common/checks.tcl
open_stage 3_1_scan_swap
read_constraints $main_sdc
set_parasitics
set_routing
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place
set timing [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement -density $place_density -routability_driven {*}$timing

# Order the scan flops into chains by location
# The flops are cut into vertical stripes of equal count, one for each
# chain. A chain runs north up the west half of its stripe and back down the
# east half, so both of its ends are near the scan pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# Keep each clock gate's flops together
# A scan link from a gated flop to an ungated one, or between two gates,
# crosses clock branches that differ by up to 100 ps at FF and needs hold
# buffers (finding L3, about 10,000 in run slice-route-2). Along each half
# stripe the walk takes the flops of the largest clock net in place and, at
# the first flop of any other clock net, every flop of that net in the half
# stripe, so that the chain enters and leaves each gated group once.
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
set chains {}
set crossings 0
set plain_crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set up [group_by_clock [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]]
  set down [group_by_clock [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
  set order [concat $up $down]
  incr crossings [count_crossings $order]
  incr plain_crossings [count_crossings [concat \
    [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]]
  lappend chains $order
}
puts "Scan links between clock nets: $crossings (by location alone: $plain_crossings)"

# Stitch each chain from scan_in[c] to scan_out[c]
# SI takes the previous flop's QN, so the chain inverts at every stage. The
# scan output port leaves the tie net that the RTL drove it from.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lindex $chains $chain] {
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
  if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $tie_net
  }
  puts "Scan chain $chain: [llength [lindex $chains $chain]] flops"
}

# Remove tie cells and buffers left driving nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $name]} {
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
# repair_design stalls on a net of 17,000 loads, so the SE pins are first
# split by location into a two-level tree of BUFx4.
set buffer_x4 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
split_by_location $scan_enable 16 $buffer_x4 scan_en_leaf
split_by_location $scan_enable 4 $buffer_x4 scan_en_trunk
global_connect

# Buffer the ports
# buffer_ports skips inputs under case analysis (test_mode), and
# insert_buffer crashes on a port net, so those get a buffer by hand.
buffer_ports -inputs -outputs
set port_buffer_reach 10
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  # A port whose only load is a buffer from synthesis keeps that buffer, but
  # global placement put it beside its loads: noc_wr_ack's stood 195.8 um
  # from its pin in slice-route-16, so the top saw 34.5 fF on the pin. It is
  # moved to the pin like the buffers of buffer_ports.
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    lassign [$buffer getLocation] x y
    set reach [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    if {$reach > $port_buffer_reach} {
      $buffer setLocation [$box xMin] [$box yMin]
      puts [format "Moved input buffer [$buffer getName] of %s to its pin, %.1f um" $name $reach]
    }
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "input_buffer_$name"]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Buffered input $name"
}
global_connect

# Check, and keep a failed database apart
if {[catch {check_macros; check_supplies 0; check_timing_setup} message]} {
  save_stage 3_2_global_place-failed
  error $message
}
save_stage 3_2_global_place
