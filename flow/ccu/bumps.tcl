# ccu bump sites

source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/ccu/bands.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Find the slice outlines and the spine
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend slices [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[llength $slices] != 6} {
  error "found [llength $slices] slices, expected 6"
}
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set spine_bottom $die_height
set spine_top 0.0
foreach row [spine_rows] {
  set spine_bottom [expr {min($spine_bottom, [um [[$row getBBox] yMin]])}]
  set spine_top [expr {max($spine_top, [um [[$row getBBox] yMax]])}]
}

# Centre the grid on the middle column and the spine
# One bump row then lies wholly over the spine, and the rows above and below
# lie wholly over the slices.
set half [expr {$bump_size / 2}]
set x_centre [expr {$die_width / 2}]
set y_centre [expr {($spine_bottom + $spine_top) / 2}]
set x_first [expr {$x_centre - floor(($x_centre - $half) / $bump_pitch) * $bump_pitch}]
set y_first [expr {$y_centre - floor(($y_centre - $half) / $bump_pitch) * $bump_pitch}]

# Tell how a pad relates to the slices
# Returns inside when the pad lies within one slice, outside when it touches
# none, and across otherwise.
proc pad_region {x y} {
  global slices half
  set overlaps 0
  foreach outline $slices {
    lassign $outline x0 y0 x1 y1
    if {$x + $half <= $x0 || $x - $half >= $x1 || $y + $half <= $y0 || $y - $half >= $y1} continue
    if {$x - $half >= $x0 && $x + $half <= $x1 && $y - $half >= $y0 && $y + $half <= $y1} {
      return inside
    }
    incr overlaps
  }
  return [expr {$overlaps ? "across" : "outside"}]
}

# Collect the M9 straps of each supply
set straps {}
foreach name {VDD VDD_ARR VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}

# Assign the sites
# A pad clear of the slices takes VDD, because the spine row is the top's
# only supply and VSS has sites everywhere else. Over a slice, VDD_ARR and
# VSS alternate in a checkerboard. A pad across a slice edge takes VSS, which
# may stand anywhere.
set sites {}
set count {VDD 0 VDD_ARR 0 VSS 0}
set column 0
for {set x $x_first} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y $y_first} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    set region [pad_region $x $y]
    if {$region eq "outside"} {
      set net VDD
    } elseif {$region eq "inside" && ($column + $row) % 2 == 0} {
      set net VDD_ARR
    } else {
      set net VSS
    }
    # A pad feeds each strap under it along their whole overlap, so each
    # strap gets a feed point at the pad's centre and one 1 um inside each
    # of its edges. With the centre point alone, VDD_ARR read 3.52% and VSS
    # 3.19% of static drop (top-signoff-1).
    set points {}
    foreach strap [dict get $straps $net] {
      lassign $strap x0 x1 y0 y1
      if {$x0 >= $x - $half && $x1 <= $x + $half && $y0 <= $y - $half + 1 && $y1 >= $y + $half - 1} {
        lappend points [expr {($x0 + $x1) / 2}]
      }
    }
    if {![llength $points]} {
      error [format "bump at %.2f %.2f has no %s strap under it" $x $y $net]
    }
    lappend sites [list $net $x $y $points]
    dict incr count $net
    incr row
  }
  incr column
}
puts "Bumps: [llength $sites] sites, $count"

# Collect the feed points of each net
set feeds {}
foreach site $sites {
  lassign $site net x y points
  foreach point $points {
    foreach dy [list [expr {1 - $half}] 0 [expr {$half - 1}]] {
      dict lappend feeds $net [format {["M9", %.3f, %.3f]} $point [expr {$y + $dy}]]
    }
  }
}

# Write the feed points for sign-off
set toml [open $build/bump_sources.toml w]
puts $toml {[power]}
foreach net {VDD VDD_ARR VSS} {
  puts $toml "sources.$net = \[[join [dict get $feeds $net] {, }]\]"
}
close $toml
puts "Wrote $build/bump_sources.toml"

# Hold the sign-off configuration to these sites
# signoff/ccu.toml keeps its own copy of the sources, because CI reads it
# before any floorplan exists. The stage fails when the copy differs.
set config [expr {[info exists ::env(POWER_CONFIG)] ? $::env(POWER_CONFIG) : "$project/signoff/ccu.toml"}]
set source [open $config]
set committed [lsearch -all -inline -regexp [split [read $source] \n] {^sources\.}]
close $source
set written {}
foreach net {VDD VDD_ARR VSS} {
  lappend written "sources.$net = \[[join [dict get $feeds $net] {, }]\]"
}
if {$committed ne $written} {
  error "the \[power\] sources in $config differ from $build/bump_sources.toml: copy its lines there"
}
puts "Power sources in $config match the bump sites"

# Write the sites
set csv [open $build/bumps.csv w]
puts $csv "net,x_um,y_um,size_um,feed_x_um"
foreach site $sites {
  lassign $site net x y points
  puts $csv [format "%s,%.3f,%.3f,%.1f,%s" $net $x $y $bump_size [join $points " "]]
}
close $csv
puts "Wrote $build/bumps.csv"
