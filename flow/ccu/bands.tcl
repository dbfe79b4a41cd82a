# ccu edge bands and spine rows

# Boxes of the two edge bands
proc edge_bands {} {
  set bands {}
  foreach side {south north} {
    set region [[ord::get_db_block] findRegion arr_edge_$side]
    if {$region ne "NULL"} {
      lappend bands {*}[$region getBoundaries]
    }
  }
  return $bands
}

# Rows of the spine
# Every row outside the array edge bands belongs to the spine.
proc spine_rows {} {
  set block [ord::get_db_block]
  set bands [edge_bands]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set in_band 0
    foreach band $bands {
      if {[$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
        set in_band 1
      }
    }
    if {!$in_band} {
      lappend rows $row
    }
  }
  return $rows
}

# Give every cell of the edge bands the edge prefix
# The bands hold only VDD_ARR cells, and the supply rule goes by name. Taps,
# fillers and the port buffers all stand inside a band's box.
proc rename_edge_cells {} {
  global edge_prefix
  set block [ord::get_db_block]
  set bands [edge_bands]
  if {[llength $bands] != 2} {
    error "found [llength $bands] edge bands, expected 2"
  }
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $edge_prefix $name] == 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach band $bands {
      if {[$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
        if {![$inst rename $edge_prefix$name]} {
          error "cannot rename $name"
        }
        incr renamed
        break
      }
    }
  }
  puts "Edge bands: $renamed cells renamed with $edge_prefix"
  return $renamed
}

# Bounding box of the spine rows
proc spine_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bottom [$core yMax]
  set top [$core yMin]
  foreach row [spine_rows] {
    set bottom [expr {min($bottom, [[$row getBBox] yMin])}]
    set top [expr {max($top, [[$row getBBox] yMax])}]
  }
  set spine [odb::Rect]
  $spine init [$core xMin] $bottom [$core xMax] $top
  return $spine
}
