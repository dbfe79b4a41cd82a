# Slice clock offset

# Read the clock tree range from a slice Liberty
# The clk pin carries min_clock_tree_path and max_clock_tree_path groups,
# whose first value is the rising edge.
proc liberty_insertion {file} {
  set source [open $file]
  set text [read $source]
  close $source
  set found {}
  foreach kind {min max} {
    set start [string first "${kind}_clock_tree_path" $text]
    if {$start < 0 || ![regexp {values\s*\(\s*"([-0-9.eE+]+)"} [string range $text $start [expr {$start + 300}]] -> value]} {
      error "$file: no ${kind}_clock_tree_path on the clock pin"
    }
    dict set found $kind $value
  }
  return $found
}

# Read the slice insertion delay
# Each Liberty view comes with the mean register clock arrival of its own
# session, which is the reference of the slice's port budgets. The
# Liberty's own clock tree range is kept for the pre-tree latency below.
proc slice_insertion {library} {
  set file "[file rootname $library]_insertion.txt"
  if {![file exists $file]} {
    error "no insertion file $file beside $library"
  }
  set source [open $file]
  set text [read $source]
  close $source
  if {![regexp -line {^\s*[A-Z]+\s+([-0-9.eE+]+)\s*$} $text -> value]} {
    error "$file: no insertion line"
  }
  return $value
}

set insertion {}
set clock_tree_range {}
foreach {corner variable} {ss SLICE_LIB_SS ff SLICE_LIB_FF} {
  dict set insertion $corner [slice_insertion $::env($variable)]
  dict set clock_tree_range $corner [liberty_insertion $::env($variable)]
  puts [format "Slice insertion at %s: %.1f ps, Liberty clock tree %.1f to %.1f ps" $corner \
    [dict get $insertion $corner] {*}[dict values [dict get $clock_tree_range $corner]]]
}

# Stand in for the offset before the tree
# The built tree reaches each slice pin earlier than the spine's registers
# by the slice insertion, so the launch side gets it as a negative latency.
# With ideal clocks OpenSTA also takes the Liberty's min_clock_tree_path off
# the capture edge at the slice pin ("macro clock tree delay"), at the slow
# view's value in every corner, so the early latency, which setup capture
# uses, is the insertion less that figure. Hold before the tree is not
# repaired, and its figures there mean nothing.
proc set_slice_latency {} {
  global slice_instances insertion clock_tree_range
  set launch [expr {-[dict get $insertion ss]}]
  set capture [expr {$launch + [dict get $clock_tree_range ss min]}]
  set pins [get_pins [lmap name $slice_instances {string cat $name /clk}]]
  set_clock_latency -max $launch $pins
  set_clock_latency -min $capture $pins
  puts [format "Slice clock pins before the tree: %.1f ps late, %.1f ps early" $launch $capture]
}

# The clk arrival at a pin at one corner, in ps
proc clock_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clk arrival at $pin_name at $corner"
  }
  return $arrival
}

# Mean clk arrival at the spine's registers, as the port budgets count it
# The SDCs count every port budget from the register nearest the mean that
# /opt/signoff/sdc.tcl measures: each register's active edge midway between
# its early and late arrival. The slices' registers are aligned with that
# same mean, so the budgets of both levels count from one instant. The late
# rising arrival alone, used before, put the slices 18 to 20 ps after it at
# SS and FF (the built tree of top-route-3, one corner a session).
proc register_arrival {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means $corner]} {
    error "no mean clk arrival at $corner"
  }
  return [sta::time_sta_ui [dict get $means $corner]]
}

# A slice's clk pin, midway between its early and late rising arrival
proc slice_arrivals {corner} {
  global slice_instances
  set arrivals {}
  foreach name $slice_instances {
    set vertex [lindex [[get_pins $name/clk] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk $corner]} {
      error "no clk arrival at $name/clk at $corner"
    }
    dict set arrivals $name [sta::time_sta_ui [dict get $times clk $corner]]
  }
  return $arrivals
}

# Write the offset of each slice at both corners
# Error is the slice registers' arrival (pin plus insertion) less the mean
# arrival at the spine's registers.
proc report_slice_clock {name} {
  global build insertion
  set file $build/reports/${name}_slice_clock.txt
  set out [open $file w]
  puts $out [format "%-8s %-6s %8s %10s %11s %11s %8s" Slice Corner "Pin ps" "Insertion" "Slice regs" "Spine regs" "Error"]
  foreach corner {ss ff} {
    set registers [register_arrival $corner]
    dict for {slice arrival} [slice_arrivals $corner] {
      set inside [expr {$arrival + [dict get $insertion $corner]}]
      puts $out [format "%-8s %-6s %8.1f %10.1f %11.1f %11.1f %8.1f" $slice $corner $arrival \
        [dict get $insertion $corner] $inside $registers [expr {$inside - $registers}]]
    }
  }
  close $out
  puts "Slice clock report: $file"
  puts [exec cat $file]
}
