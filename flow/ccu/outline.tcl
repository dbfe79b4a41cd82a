# ccu floorplan outline

source $::env(PROJECT)/flow/common/open.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

proc box_line {kind name box} {
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set out [open $build/floorplan_shapes.txt w]
puts $out [box_line die [$block getName] [$block getDieArea]]
puts $out [box_line core [$block getName] [$block getCoreArea]]

# Slices, rows and regions
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "[box_line slice [$inst getName] [$inst getBBox]] [$inst getOrient]"
  }
}
foreach row [$block getRows] {
  puts $out [box_line row [$row getName] [$row getBBox]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [box_line region [$region getName] $box]
  }
}

# Pins, one line each
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bterm getName] [$bpin getBBox]]
  }
}
close $out
puts "Wrote $build/floorplan_shapes.txt"
