# ccu_slice macro placement

# Find macros by master and name, in name order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect_macros {names count what} {
  if {[llength $names] != $count} {
    error "expected $count $what macros, found [llength $names]: $names"
  }
}

proc snap {value} {
  global grid
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set banks [find_macros fakeram_256x64 {(?i)bank}]
set tags [find_macros fakeram7_64x256 {(?i)tag}]
set home_tag [find_macros fakeram7_128x64 {(?i)home|tag}]
set home_value [find_macros fakeram_256x64 {(?i)val}]
set home_waiter [find_macros fakeram_256x64 {(?i)wait}]
expect_macros $banks 8 bank
expect_macros $tags 2 tag
expect_macros $home_tag 1 "home tag"
expect_macros $home_value 1 "home value"
expect_macros $home_waiter 1 waiter

set bank_width [expr {double([$bank getWidth]) / $dbu}]
set tag_master [$db findMaster fakeram7_64x256]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]

# Data banks
# Banks 0 to 3 (fill beat 0) stand in the west column, north to south, and
# banks 4 to 7 (beat 1) in the east column, spread over the full height.
# Pins are on the macro's west edge, so the west column is mirrored to face
# the centre.
set bank_pitch [expr {max($bank_pitch, [snap [expr {($side - $bank_height) / 3}]])}]
set west $core_low
set east [snap [expr {$core_high - $bank_width}]]
set top [expr {$core_low + 3 * $bank_pitch}]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set y [expr {$top - ($index % 4) * $bank_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $west $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east $y] -orientation R0
  }
}

# Tag copies
# Copy 0 (port 0) and copy 1 (port 1) sit in the northern half under their
# ports' pins, with their pin edges facing each other across the front-end
# channel. Each edge carries about 520 pins in 46.8 um, so the channel is
# 32.4 um wide. At 13 um global routing did not clear its overflow. The
# copies stand 13 um below the core's top, because the NoC read data enters
# above copy 1's inner corner, and with 6.5 um there the detailed router
# needed over 40 passes to clear the shorts at that corner.
set centre [expr {($core_low + $core_high) / 2}]
set channel [expr {6 * $grid}]
set tag_channel [expr {15 * $grid}]
set tag_y [snap [expr {$core_high - $tag_height - 6 * $grid}]]
place_macro -macro_name [lindex $tags 0] -orientation MY \
  -location [list [snap [expr {$centre - $tag_channel / 2 - $tag_width}]] $tag_y]
place_macro -macro_name [lindex $tags 1] -orientation R0 \
  -location [list [snap [expr {$centre + $tag_channel / 2}]] $tag_y]

# Thin the cells at the mouth of copy 1's east channel
# The NoC read data runs down the channel between copy 1 and the east banks
# and turns into the cell area at the copy's south-east corner. There global
# routing used 92% of the M3 tracks, and the detailed router's last
# violations stayed (slice-route-13). Global placement fills at most 60% of
# the sites in this box. The blockage is soft, because the legalizer takes a
# partial blockage as a hard one, empties the rows and fails on the taps.
set mouth_density 60
set copy_box [[$block findInst [lindex $tags 1]] getBBox]
set mouth_x [expr {double([$copy_box xMax]) / $dbu}]
set mouth_y [expr {double([$copy_box yMin]) / $dbu}]
set mouth [create_blockage -max_density $mouth_density -region [list $mouth_x \
  [expr {$mouth_y - 3 * $grid}] [expr {$mouth_x + 10 * $grid}] [expr {$mouth_y + 4 * $grid}]]]
$mouth setSoft

# Home macros
# Home tags, values and waiters stand in a row near the south edge, pins
# west, with a channel beside each for the home pipeline.
set home_y [expr {$core_low + 3 * $grid}]
set x [snap [expr {$centre - 1.5 * $bank_width - $channel}]]
foreach name [concat $home_tag $home_value $home_waiter] {
  place_macro -macro_name $name -location [list $x $home_y] -orientation R0
  set x [snap [expr {$x + $bank_width + $channel + $grid}]]
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-40s %-16s %-3s (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
