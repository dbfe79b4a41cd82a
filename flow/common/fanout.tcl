# Fanout split by location

# Move the loads of a net onto buffers, one for each occupied bin of a
# bins x bins grid over the core, each placed at its loads' centroid.
proc split_by_location {net bins master prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $bins}]
  set height [expr {double([$core dy]) / $bins}]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($bins - 1, max(0, int(($x - [$core xMin]) / $width)))}]
    set row [expr {min($bins - 1, max(0, int(($y - [$core yMin]) / $height)))}]
    dict lappend groups "$column $row" [list $iterm $x $y]
  }
  dict for {bin loads} $groups {
    set name "${prefix}_[join $bin _]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
  }
  puts "Split [$net getName] into [dict size $groups] buffers"
}
