# ccu_slice floorplan

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/checks.tcl

# Read the netlist
read_lefs
read_libraries
read_verilog $build/1_synth.v
link_design ccu_slice
read_constraints $main_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mark the synchronizer flops
# Synthesis keeps ccu_sync and ccu_reset_sync as modules, so their instance
# names in the netlist are the prefixes of their flops.
set netlist [open $build/1_synth.v]
set text [read $netlist]
close $netlist
set synchronizers {}
foreach {match module name} [regexp -all -inline -line {^\s*\\?(\S*ccu_(?:reset_)?sync\S*)\s+\\?(\S+)\s*\($} $text] {
  lappend synchronizers $name
}
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix $synchronizers {
    if {[string first "$prefix/" $name] == 0 && [[$inst getMaster] isSequential]} {
      odb::dbBoolProperty_create $inst synchronizer 1
      incr marked
    }
  }
}
puts "Synchronizers: [llength $synchronizers] instances, $marked flops marked"
if {![llength $synchronizers]} {
  error "no ccu_sync or ccu_reset_sync instance found in the netlist"
}

# Estimate the utilization of the fixed core
# Each DFFHQN is counted at the size of its SDFH scan twin, and taps at one
# per tap_distance in every row.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]
      && ![is_synchronizer $inst]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap [$db findMaster $tap_cell]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set side $core_side
set taps [expr {($side / 0.27) * ($side / $tap_distance + 2)}]
set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($side * $side)}]
puts [format "Core: cells %.0f um2, macros %.0f um2, side %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $side [expr {100 * $utilization}]]

# Stop on a netlist that the fixed outline cannot hold
if {$utilization > $target_utilization + $utilization_tolerance} {
  error [format "utilization %.1f%% is over %.0f%% plus %.0f points in the fixed core" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# Four banks must stack on the grid along each side edge
set bank [$db findMaster fakeram_256x64]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set bank_pitch [expr {ceil($bank_height / $grid) * $grid}]
set column [expr {3 * $bank_pitch + $bank_height}]
if {$column > $side} {
  error [format "bank column %.2f um is taller than the %.2f um core" $column $side]
}

set core_low $die_margin
set core_high [expr {$die_margin + $side}]
set die_high [expr {$core_high + $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_high $die_high] \
  -core_area [list $core_low $core_low $core_high $core_high]

# Make tracks up to the top routing layer only
source $platform/openRoad/make_tracks.tcl
set tech [$db getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach grid_object [$block getTrackGrids] {
  set layer [$grid_object getTechLayer]
  if {[$layer getRoutingLevel] > $top_level || [$layer getRoutingLevel] == 0} {
    odb::dbTrackGrid_destroy $grid_object
  }
}

# Place macros and pins
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

save_stage 2_1_floorplan
