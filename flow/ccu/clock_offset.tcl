# Slice clock offset

# Read the slice insertion delay from its Liberty
# The clk pin carries min_clock_tree_path and max_clock_tree_path groups.
# Their mean stands for the arrival at the slice's registers.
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

set insertion {}
foreach {corner variable} {ss SLICE_LIB_SS ff SLICE_LIB_FF} {
  set range [liberty_insertion $::env($variable)]
  dict set insertion $corner [expr {([dict get $range min] + [dict get $range max]) / 2}]
  puts [format "Slice insertion at %s: %.1f to %.1f ps, taken as %.1f ps" $corner \
    [dict get $range min] [dict get $range max] [dict get $insertion $corner]]
}

# Stand in for the offset before the tree
# With ideal clocks the slice views' arcs count the slice's own insertion
# delay from the top's edge, while the built tree reaches the slice pins
# earlier by that delay. The slice pins get it as a negative latency, at the
# slow corner's value, so that placement and repair leave alone the slice
# paths that the tree will mend.
proc set_slice_latency {} {
  global slice_instances insertion
  set latency [expr {-[dict get $insertion ss]}]
  set_clock_latency $latency [get_pins [lmap name $slice_instances {string cat $name /clk}]]
  puts [format "Slice clock pins at %.1f ps before the tree" $latency]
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

# Mean clk arrival at the spine's registers, clock gates left out
proc register_arrival {corner} {
  global register_pins
  if {![info exists register_pins]} {
    set register_pins {}
    foreach pin [all_registers -clock_pins -clock clk] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_pins [get_full_name $pin]
      }
    }
  }
  set sum 0.0
  foreach pin $register_pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $register_pins]}]
}

proc slice_arrivals {corner} {
  global slice_instances
  set arrivals {}
  foreach name $slice_instances {
    dict set arrivals $name [clock_arrival $name/clk $corner]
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
