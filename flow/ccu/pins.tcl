# ccu pin placement

set die_box [$block getDieArea]
set die_top [ord::dbu_to_microns [$die_box yMax]]
set die_right [ord::dbu_to_microns [$die_box xMax]]

# Place one pin on a die edge, its centre at x or y
proc edge_pin {name layer x y width length} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $width $length] -force_to_die_boundary
}

# Cluster and NoC pins above each slice
# Each top port stands on the die edge at the x of its slice pin and on the
# same layer, so the top joins them with one straight wire and the slice's own
# pin order holds at the top.
set placed {}
foreach name $slice_instances {
  set index [string index $name end]
  set inst [$block findInst $name]
  set edge_y [expr {$index < 3 ? $die_top - $pin_depth / 2 : $pin_depth / 2}]
  set count 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^cluster_(.*)$} $pin -> rest]} {
      set port cluster${index}_$rest
    } elseif {[regexp {^noc_(.*)$} $pin -> rest]} {
      set port noc${index}_$rest
    } else {
      continue
    }
    if {[$block findBTerm $port] eq "NULL"} {
      error "$name/$pin has no top port $port"
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    edge_pin $port [[$shape getTechLayer] getName] $x $edge_y $width $pin_depth
    set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    if {[$port_box xMin] != [$box xMin] || [$port_box xMax] != [$box xMax]} {
      error "$port is not in line with $name/$pin"
    }
    dict set placed $port 1
    incr count
  }
  puts "$name: $count pins on the [expr {$index < 3 ? "north" : "south"}] edge"
}

# Sort the remaining ports by edge
set west_signal {}
set west_control {}
set east {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[dict exists $placed $port]} continue
  if {[string match fronthaul_in_* $port]} {
    lappend west_signal $port
  } elseif {[string match fronthaul_out_* $port]} {
    lappend east $port
  } elseif {[regexp {^(reg_|scan_|clk$|rst_n$|arr_|test_mode$)} $port]} {
    lappend west_control $port
  } else {
    error "port $port has no edge"
  }
}

# Spread a list of pins along a vertical edge
# The pins are centred on the spine, on every second track of the layer, so
# that they enter the spine straight.
proc column_pins {ports x layer} {
  global block spine_bottom spine_top pin_depth
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set tracks [[$block findTrackGrid $tech_layer] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set span [expr {2 * $pitch * ([llength $ports] - 1)}]
  set start [ord::microns_to_dbu [expr {($spine_bottom + $spine_top) / 2}]]
  set first [expr {int(($start - [lindex $tracks 0] - $span / 2) / $pitch)}]
  if {[ord::dbu_to_microns $span] > $spine_top - $spine_bottom} {
    error "[llength $ports] pins on $layer need [ord::dbu_to_microns $span] um, more than the spine"
  }
  set index $first
  foreach port [lsort -dictionary $ports] {
    set y [ord::dbu_to_microns [lindex $tracks $index]]
    edge_pin $port $layer $x $y $pin_depth $width
    incr index 2
  }
  puts "[llength $ports] pins on $layer at x = $x"
}

# West and east edges
lassign $pin_layers_east_west signal_layer control_layer
set west_x [expr {$pin_depth / 2}]
set east_x [expr {$die_right - $pin_depth / 2}]
column_pins $west_signal $west_x $signal_layer
column_pins $west_control $west_x $control_layer
column_pins $east $east_x $signal_layer
