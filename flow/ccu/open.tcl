# ccu stage session

source $::env(PROJECT)/flow/common/open.tcl

# Route signals on M2 to M7, clock trunks on M6 and M7
proc set_routing {} {
  global min_routing_layer max_routing_layer clock_min_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}

# Keep a free site on each side of every cell
# The detailed route of top-route-16 left 69,862 violations after three
# passes, 82% of them on M2 to M4 where the crossbar sat packed at the die's
# centre (38.0% cell area, against 11.9% to 19.9% elsewhere in the spine).
# The padding spreads it along the spine and leaves room for pin access.
# Every stage that legalizes sets it, since it is not kept in the database.
proc set_padding {} {
  global cell_padding select_masters select_padding
  set_placement_padding -global -left $cell_padding -right $cell_padding
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regsub {_ASAP7_75t_.*$} [$master getName] {}] in $select_masters} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left $select_padding -right $select_padding
}

# Read the slice views with the kit's
# Each corner takes the slice's own view of that corner, so the slice's
# clock-to-output and setup and hold arcs match the cells around it.
rename read_libraries read_kit_libraries
proc read_libraries {} {
  read_kit_libraries
  foreach {corner variable} {ss SLICE_LIB_SS ff SLICE_LIB_FF} {
    read_liberty -corner $corner $::env($variable)
  }
}

# Read the constraints once the tree is built
# The port delays then count from the mean clock arrival at the registers.
proc read_constraints_built {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}
