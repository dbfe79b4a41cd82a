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

# Drive the loads of a net through a chain of repeaters along a row
# The chain starts at the net's driver and steps east by step um at height y.
# Each repeater drives the next one and the loads nearest to it, so that no
# stage drives more than step um of wire.
proc chain_by_location {net step y master prefix} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver $x
    } else {
      lappend loads [list $iterm $x]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "chain_by_location: [$net getName] has no driver or no load"
  }
  set last [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
  set count [expr {max(1, int(ceil(($last - $driver) / $step)))}]
  set input $net
  set stages {}
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$k]
    set output [odb::dbNet_create $block ${prefix}_${k}_out]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [ord::microns_to_dbu [expr {$driver + ($k + 0.5) * $step}]] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    lappend stages $output
    set input $output
  }
  foreach load $loads {
    lassign $load iterm x
    set k [expr {min($count - 1, max(0, int(floor(($x - $driver) / $step))))}]
    $iterm disconnect
    $iterm connect [lindex $stages $k]
  }
  puts "Chained [llength $loads] loads of [$net getName] through $count repeaters"
}

# Take the buffers off a net
# Timing-driven global placement keeps the buffers that its repair put on
# high-fanout nets, so a split by location after it would only spread those
# few buffers. Every buffer below the net goes, and its loads hang on the
# net again. Returns the number of buffers removed.
proc unbuffer_net {net} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      $iterm disconnect
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $net
          }
        }
        [$inst findITerm Y] disconnect
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
          odb::dbNet_destroy $output
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  return $removed
}
