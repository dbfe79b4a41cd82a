# Clock tree

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/common/tree_reports.tcl
source $::env(PROJECT)/flow/common/gate_balance.tcl
source $::env(PROJECT)/flow/common/clock_fixes.tcl
source $::env(FLOW_DIR)/route_settings.tcl
open_stage 3_place
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
set_parasitics
set_routing
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree routes on M5 and
# M6 at about 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops and costs hold buffers on every SRAM input. They join the
# register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Took [llength $sram_pins] SRAM clock pins off the tree"

# Build the tree
set_dont_use $dont_use
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Find the leaf nets of each source net's tree
# A leaf net is one that drives register clock pins. The walk goes down
# through the tree's buffers only, so a net behind a clock gate is never
# taken for an SRAM.
proc tree_leaves {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree
# above the nearest leaf buffer. An SRAM clock pin loads 25 fF, so its buffer
# is slower than a leaf buffer with its flops, and the feed is taken
# sram_clock_levels above the leaf net. The SRAM then sees its clock a little
# ahead of its flops, which suits its 50 ps of hold time.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $sram_pins {
  lassign $entry iterm source_name
  set source [$block findNet $source_name]
  set leaves [tree_leaves $source]
  if {![llength $leaves]} {
    error "no register leaf below $source_name for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver_box [[$candidate getInst] getBBox]
        set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
        set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best [$candidate getInst]
          set best_distance $distance
        }
      }
    }
  }
  set parent [[$best findITerm A] getNet]
  for {set level 1} {$level < $sram_clock_levels} {incr level} {
    set upper ""
    foreach candidate [$parent getITerms] {
      if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
        set upper [[[$candidate getInst] findITerm A] getNet]
      }
    }
    if {$upper eq ""} {
      break
    }
    set parent $upper
  }
  set sram [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$sram"]
  set net [odb::dbNet_create $block "clknet_sram_$sram"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s fed from %s, beside leaf %s" $sram $sram_clock_pin [$parent getName] [$best getName]]
}

# Legalize the tree's buffers
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Balance the clock gates on the built tree
set ::clock_tree_built 1
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
set_propagated_clock [all_clocks]
balance_clock_gates $gate_tolerance $gate_rounds
estimate_parasitics -placement

# Split long leaves, pull far leaf buffers in and delay early gates
split_long_leaves $clock_leaf_span
pull_leaf_buffers $clock_leaf_reach
estimate_parasitics -placement
delay_early_gates $early_gate_tolerance $early_gate_rounds $early_gate_buffer
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report the tree
read_constraints $main_sdc
source $::env(PROJECT)/flow/common/flow_exceptions.tcl
report_clock_tree 4_1_cts

if {[catch {check_supplies 0} message]} {
  save_stage 4_1_cts-failed
  error $message
}
save_stage 4_1_cts
