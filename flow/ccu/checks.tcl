# ccu stage checks

source $::env(PROJECT)/flow/common/checks.tcl

# Shrink the core to the spine rows
# check_placement indexes rows from the bottom of the core and stops on a
# range error when the rows start above it, as the spine's do. The global
# placer and initialize_floorplan want the slices inside the core, so the
# core covers the whole die margin box until the final stage.
proc spine_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bottom [$core yMax]
  set top [$core yMin]
  foreach row [$block getRows] {
    set bottom [expr {min($bottom, [[$row getBBox] yMin])}]
    set top [expr {max($top, [[$row getBBox] yMax])}]
  }
  set spine [odb::Rect]
  $spine init [$core xMin] $bottom [$core xMax] $top
  return $spine
}

# check_placement on the spine core, then the full core again
proc check_spine_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set full [odb::Rect]
  $full init [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  $block setCoreArea [spine_core]
  set failed [catch {check_placement -verbose} message]
  $block setCoreArea $full
  if {$failed} {
    error $message
  }
  puts "Placement check: legal"
}

# Count top cells on the cluster and NoC nets
# Each of these ports should run by wire alone to its slice pin. The count
# and any cell found go to the given report.
proc report_port_wires {file} {
  set block [ord::get_db_block]
  set nets 0
  set cells {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(cluster|noc)\d} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        lappend cells "[$inst getName] ([[$inst getMaster] getName]) on [$net getName]"
      }
    }
  }
  set out [open $file w]
  puts $out "Cluster and NoC nets: $nets, top cells on them: [llength $cells]"
  foreach cell $cells {
    puts $out $cell
  }
  close $out
  puts "Cluster and NoC nets: $nets, top cells on them: [llength $cells]"
}
