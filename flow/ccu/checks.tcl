# ccu stage checks

source $::env(PROJECT)/flow/common/checks.tcl
source $::env(PROJECT)/flow/ccu/bands.tcl

# Check the placement
# check_placement indexes the rows as one run from the core's bottom, and
# stops on a range error where the slices cut the rows into the south band,
# the spine and the north band. Each standard cell is checked here instead:
# it stands on a row, on the row's site grid and orientation, inside the row,
# and overlaps no other cell of that row.
proc check_spine_placement {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set misses {}
  set by_row {}
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr checked
    set box [$inst getBBox]
    set found ""
    if {[dict exists $rows [$box yMin]]} {
      foreach row [dict get $rows [$box yMin]] {
        set row_box [$row getBBox]
        if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
          set found $row
        }
      }
    }
    if {$found eq ""} {
      lappend misses "[$inst getName]: on no row"
      continue
    }
    set site [[$found getSite] getWidth]
    if {([$box xMin] - [[$found getBBox] xMin]) % $site != 0} {
      lappend misses "[$inst getName]: off the site grid"
    }
    if {[$box yMax] - [$box yMin] == [[$found getBBox] dy] && [$inst getOrient] ne [$found getOrient]
        && [$inst getOrient] ne [string map {R0 MY MX R180} [$found getOrient]]} {
      lappend misses "[$inst getName]: orientation [$inst getOrient] on a [$found getOrient] row"
    }
    dict lappend by_row "[$found getName]" [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {row cells} $by_row {
    set last_end -1
    set last_name ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 name
      if {$x0 < $last_end} {
        lappend misses "$name: overlaps $last_name"
      }
      if {$x1 > $last_end} {
        set last_end $x1
        set last_name $name
      }
    }
  }
  if {[llength $misses]} {
    puts "Placement check: [llength $misses] misses in $checked cells"
    foreach miss [lrange $misses 0 19] {
      puts "  $miss"
    }
    error "placement check: [llength $misses] cells off their rows or overlapping"
  }
  puts "Placement check: $checked cells legal on their rows"
}

# Check the cells on the cluster and NoC nets
# Every top cell between a cluster or NoC port and its slice pin must stand
# in an edge band, carry the edge prefix and take its VDD pin from VDD_ARR.
# The walk goes from each port through top cells until it meets a slice pin.
# The count and each miss go to the given report, and any miss fails.
proc check_edge_cells {file} {
  global edge_prefix
  set block [ord::get_db_block]
  set bands [edge_bands]
  set ports 0
  set cells {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(cluster|noc)\d} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    incr ports
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        dict set cells [$inst getName] $inst
        foreach other [$inst getITerms] {
          if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  set misses {}
  dict for {name inst} $cells {
    set box [$inst getBBox]
    set in_band 0
    foreach band $bands {
      if {[$box xMin] >= [$band xMin] && [$box xMax] <= [$band xMax]
          && [$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
        set in_band 1
      }
    }
    set supply [[$inst findITerm VDD] getNet]
    set supply_name [expr {$supply eq "NULL" ? "none" : [$supply getName]}]
    if {!$in_band || $supply_name ne "VDD_ARR" || [string first $edge_prefix $name] != 0} {
      lappend misses [format "%s (%s) at %.3f %.3f: %s, VDD on %s" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [expr {$in_band ? "in a band" : "outside the bands"}] $supply_name]
    }
  }
  set out [open $file w]
  set line "Cluster and NoC ports: $ports, top cells on their nets: [dict size $cells], misses: [llength $misses]"
  puts $out $line
  foreach miss $misses {
    puts $out $miss
  }
  close $out
  puts $line
  if {$ports == 0 || [dict size $cells] == 0} {
    error "edge cells: no cluster or NoC port, or no cell on their nets"
  }
  if {[llength $misses]} {
    error "edge cells: [llength $misses] cells on cluster or NoC nets break the VDD_ARR band rule, see $file"
  }
}
