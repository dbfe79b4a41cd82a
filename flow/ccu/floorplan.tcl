# ccu floorplan

source $::env(PROJECT)/flow/ccu/open.tcl

# Read the kit, the slice abstract and the netlist
read_lefs
read_lef $slice_lef
read_libraries
read_verilog $build/1_synth.v
link_design ccu

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $slice_master]
if {$master eq "NULL"} {
  error "no master $slice_master in $slice_lef"
}

# Mark the synchronizer flops
# Synthesis keeps ccu_sync and ccu_reset_sync as modules, so their instance
# names in the netlist are the prefixes of their flops. The scan swap keeps
# these flops out of the chains.
set netlist [open $build/1_synth.v]
set text [read $netlist]
close $netlist
set synchronizers {}
foreach {match module name} [regexp -all -inline -line {^\s*\\?(\S*ccu_(?:reset_)?sync\S*)\s+\\?(\S+)\s*\($} $text] {
  lappend synchronizers $name
}
set marked 0
foreach inst [$block getInsts] {
  foreach prefix $synchronizers {
    if {[string first "$prefix/" [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      odb::dbBoolProperty_create $inst synchronizer 1
      incr marked
    }
  }
}
puts "Synchronizers: [llength $synchronizers] instances, $marked flops marked"
if {!$marked} {
  error "no flop of a ccu_sync or ccu_reset_sync instance found"
}

# Snap a length up to the floorplan grid
proc snap_up {value} {
  global grid
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Size the die from the slice outline
# Three slices and two channels stand in a row, so the width is
# 3 x 203.04 + 2 x 10.8 + 2 x 4.32 = 639.36 um for a 203.04 um slice. Two rows
# and the spine give 2 x 203.04 + 77.76 + 2 x 4.32 = 492.48 um, and the two
# edge bands add 2 x 6.48 um. The busiest
# cut, west of the centre column, carries about 2,100 wires: two slices'
# crossbar, wake and configuration wires (about 630 each), the fronthaul bus
# (514) and the configuration of four more slices (about 290). A 60.48 um
# spine offered 1,260 M4 and 945 M6 tracks there, but the crossbar's select
# trees gather in the middle of the spine, and global route kept 243
# overflows after 30 rounds (top-route-4) and detoured wires and clocks
# through them. At 77.76 um it routes with none (top-route-5).
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set column_pitch [expr {[snap_up $slice_width] + $channel}]
set die_width [expr {2 * $die_margin + 2 * $column_pitch + [snap_up $slice_width]}]
set die_height [expr {2 * $die_margin + 2 * $edge_band + 2 * [snap_up $slice_height] + $spine_height}]
set spine_bottom [expr {$die_margin + $edge_band + [snap_up $slice_height]}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "Slice %.3f x %.3f um, die %.2f x %.2f um, spine %.2f to %.2f um" \
  $slice_width $slice_height $die_width $die_height $spine_bottom $spine_top]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the slices
# Slices 0 to 2 stand north of the spine as drawn, and slices 3 to 5 south
# of it mirrored about the x axis, so that every outer edge faces the die edge.
foreach name $slice_instances {
  set index [string index $name end]
  set column [expr {$index % 3}]
  set x [expr {$die_margin + $column * $column_pitch}]
  if {$index < 3} {
    set y $spine_top
    set orient R0
  } else {
    set y [expr {$die_margin + $edge_band}]
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s" $name $x $y $orient]
}

# Keep rows to the spine and the edge bands
# Channels carry wires only, so every row beside a slice is removed and no
# cell or tap lands there.
set core_bottom $die_margin
set core_top [expr {$die_height - $die_margin}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set in_spine [expr {$bottom > $spine_bottom - 1e-3 && $top < $spine_top + 1e-3}]
  set in_band [expr {$top < $core_bottom + $edge_band - $macro_halo + 1e-3
    || $bottom > $core_top - $edge_band + $macro_halo - 1e-3}]
  if {!$in_spine && !$in_band} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Kept [llength [$block getRows]] spine and edge rows, removed $removed"

# Fence the edge bands
# Only the port buffers of the cluster and NoC nets stand in the bands, on
# VDD_ARR rails, and no spine cell may be placed there. Each region runs
# from a row height into the die margin up to the slice edge, so that no
# strip of the spine's grid is left in the tap halo, and pdngen keeps the
# vias of the outer rails, which it drops on a region's edge (PDN-0195).
set core_left $die_margin
set core_right [expr {$die_width - $die_margin}]
set reach 0.27
foreach {side bottom top} [list \
    south [expr {$core_bottom - $reach}] [expr {$core_bottom + $edge_band}] \
    north [expr {$core_top - $edge_band}] [expr {$core_top + $reach}]] {
  set edge_region [odb::dbRegion_create $block arr_edge_$side]
  $edge_region setRegionType EXCLUSIVE
  odb::dbBox_create $edge_region [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $core_right] [ord::microns_to_dbu $top]
  odb::dbGroup_create $edge_region arr_edge_$side
}

# Guide the fronthaul stages
# Stage 1 sits at the west end next to its input pins, and stage 2 at the
# east end next to the outputs, so each port path stays short. The regions
# are inclusive, so the register port can share the west end.
proc stage_region {name patterns x0 x1} {
  global block spine_bottom spine_top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $spine_bottom] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $spine_top]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name: no instance matches $patterns"
  }
  puts "Region $name: $count instances"
}

stage_region fronthaul_stage1 $stage1_patterns $core_left [expr {$core_left + $stage_width}]
stage_region fronthaul_stage2 $stage2_patterns [expr {$core_right - $stage_width}] $core_right

# Place the pins
source $project/flow/ccu/pins.tcl

save_stage 2_1_floorplan
