# Hold repair with delay cells

# Repair hold with the hold_buffers list alone
# Left to choose, repair_timing -hold takes BUFx2_ASAP7_75t_R, about 12 ps a
# cell at FF: on the built slice tree of run slice-route-7 the 60 ps input
# allowance took about 11,000 of them and left -44.7 ps (RSZ-0064). With
# the plain buffers barred for the repair, the same tree closed to -2.1 ps
# within the margin with 4,213 cells, 4,165 of them HB4xp67. The barred set
# is restored afterwards, so that later repairs buffer as before.
proc repair_hold_with_delay_cells {args} {
  global hold_buffers dont_use
  set_dont_use [get_lib_cells */BUF*]
  unset_dont_use [get_lib_cells [lmap cell $hold_buffers {string cat */ $cell}]]
  repair_timing -hold {*}$args
  unset_dont_use [get_lib_cells */BUF*]
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells [lmap cell $hold_buffers {string cat */ $cell}]]
}

# Keep the hold cells out of later repairs
# Setup repair at global route in run slice-cts-8 swapped the HB4 cells of
# the cluster inputs for BUFx4_ASAP7_75t_SL, 12.8 ps at FF, to win setup
# margin: hold on cluster_req0_mask went from -20.3 ps to -67.1 ps. While
# set, the resizer neither resizes nor removes a cell that hold repair
# added; it may still buffer the nets around it.
proc protect_hold_cells {flag} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      $inst setDoNotTouch $flag
      incr count
    }
  }
  puts "Hold cells [expr {$flag ? {protected} : {released}}]: $count"
}

# Count the cells of each master among instances created by hold repair
proc report_hold_cells {file} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set out [open $file w]
  puts $out "# Hold repair cells by master"
  dict for {master count} $counts {
    puts $out "$master $count"
  }
  close $out
  puts "Hold cells: $counts"
}
