# Layout targets of the slice and the top

# Usage: openroad -exit -no_init -no_splash scripts/check_targets.tcl, with
# the inputs below in the environment (scripts/signoff.mk sets them)
set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set settings {
  SLICE_DB build/ccu_slice/6_final.odb
  TOP_DB build/ccu/6_final.odb
  SLICE_SPEF build/ccu_slice/6_final.spef
  TOP_SPEF build/ccu/6_final.spef
  SLICE_VIEWS build/ccu_slice/views
  TARGETS_WORK build/targets
  TARGETS_TIMEOUT 1800
}
foreach {name default} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
cd $project

# Limits
# Utilization and the square core are check_floorplan.tcl's, at 53 +- 3 %
# and an aspect within 2%, which is inside the 5% target. The 3 points
# cover the clock tree and hold buffers that come after the outline was sized
# at placement, and a miss beyond them needs a new outline.
set slvt_limit 0.25
set channel_limit 12.0
set offset_tolerance 20.0
set insertion_tolerance 1.0
set inline_tolerance 0.1

set misses 0
proc result {name passed detail} {
  global misses
  puts "[expr {$passed ? "ok  " : "MISS"}] $name: $detail"
  if {!$passed} {
    incr misses
  }
}

# Read the kit's Liberty at one corner, and the slice's view at the top
proc read_corner {corner level} {
  set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
  foreach vt {L R SL} {
    foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
      set pattern [string map [list * "${vt}VT_${corner}_nldm"] $group]
      foreach file [glob $kit/asap7sc7p5t_${pattern}.lib*] {
        read_liberty $file
      }
    }
  }
  if {$level eq "slice"} {
    foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
      read_liberty $kit/$macro.lib
    }
  } else {
    read_liberty $::env(SLICE_VIEWS)/ccu_slice_$corner.lib
  }
}

proc require_file {file} {
  if {![file exists $file]} {
    error "no file $file"
  }
  return $file
}

# Read a SPEF, or estimate from placement while a level has no routing
# The word "estimate" in place of a SPEF path is for work before routing.
# Each clock figure then says so, and the run cannot pass.
proc read_parasitics {spef} {
  if {$spef eq "estimate"} {
    source /opt/orfs/flow/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "figure parasitics estimated from placement, not extracted"
    return
  }
  require_file $spef
  read_spef $spef
}

# Mean clk arrival at one pin, in ps
proc pin_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated clk arrival at $pin_name"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Standard cells and the SLVT share of one level
# Taps, fill and decap are physical cells and are not counted.
proc check_slvt {level} {
  global slvt_limit
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? double($slvt) / $cells : 1.0}]
  result "$level SLVT share" [expr {$cells > 0 && $share <= $slvt_limit}] \
    [format "%d of %d standard cells, %.1f %% (at most %.0f %%)" $slvt $cells [expr {100 * $share}] \
      [expr {100 * $slvt_limit}]]
}

# Clock figures of one level at one corner
proc clock_figures {level corner} {
  source /opt/signoff/sdc.tcl
  set insertion [mean_clock_arrival clk]
  tee -quiet -variable latency {report_clock_latency -clock clk}
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s+([-0-9.]+) skew} $latency -> early late spread]} {
    puts $latency
    error "report_clock_latency: no latency line"
  }
  set setup_skew [sta::time_sta_ui [sta::worst_clk_skew_cmd max 0]]
  set hold_skew [sta::time_sta_ui [sta::worst_clk_skew_cmd min 0]]
  puts [format "figure %s clk %s: insertion %.1f ps (mean of registers), sinks %.1f to %.1f ps (%.1f ps apart), worst skew %.1f ps setup, %.1f ps hold" \
    $level $corner $insertion $early $late $spread $setup_skew $hold_skew]
  return $insertion
}

# Fill-free copy of the slice for check_floorplan.tcl
# Fill and decap are no part of the utilization, which counts cells, taps and
# macros over the core.
proc strip_fill {} {
  require_file $::env(SLICE_DB)
  read_db $::env(SLICE_DB)
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  write_db $::env(TARGETS_WORK)/slice_nofill.odb
  puts "Removed $removed fill and decap cells into $::env(TARGETS_WORK)/slice_nofill.odb"
}

# Slice pin order against flow/ccu_slice/pins.tcl
# Each edge's pins, west to east, must come in the written group order, each
# pattern's ports in dictionary order.
proc check_slice_pin_order {} {
  global project
  set source [open $project/flow/ccu_slice/pins.tcl]
  set text [read $source]
  close $source
  set block [ord::get_db_block]
  foreach {edge variable} {north north_pins south south_pins} {
    if {![regexp "\nset $variable \\{(.*?)\n\\}" $text -> groups]} {
      error "flow/ccu_slice/pins.tcl: no $variable list"
    }
    set expected {}
    foreach {label patterns} $groups {
      foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
          if {[string match $pattern [$bterm getName]]} {
            lappend matched [$bterm getName]
          }
        }
        lappend expected {*}[lsort -dictionary $matched]
      }
    }
    set die [$block getDieArea]
    set placed {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$bterm getBBox]
      if {($edge eq "north" && [$box yMax] == [$die yMax]) || ($edge eq "south" && [$box yMin] == [$die yMin])} {
        lappend placed [list [expr {[$box xMin] + [$box xMax]}] [$bterm getName]]
      }
    }
    set order {}
    foreach entry [lsort -integer -index 0 $placed] {
      lappend order [lindex $entry 1]
    }
    set first ""
    for {set index 0} {$index < max([llength $order], [llength $expected])} {incr index} {
      if {[lindex $order $index] ne [lindex $expected $index]} {
        set first "position $index has [lindex $order $index], written order [lindex $expected $index]"
        break
      }
    }
    result "slice $edge pin order" [expr {$first eq "" && [llength $order]}] \
      "[llength $order] pins west to east [expr {$first eq "" ? "as written" : $first}]"
  }
}

# Slice: pin order, SLVT share and clock at one corner
proc slice_part {corner} {
  global insertion_tolerance
  require_file $::env(SLICE_DB)
  read_db $::env(SLICE_DB)
  read_corner $corner slice
  if {$corner eq "SS"} {
    check_slice_pin_order
    check_slvt slice
  }
  read_parasitics $::env(SLICE_SPEF)

  # Time the slice as its views were written
  # The hand-off SDC is the functional one without set_driving_cell, so the
  # clock pin sees no input driver, as it does under the top's tree.
  set ::clock_tree_built 1
  read_sdc [require_file $::env(SLICE_VIEWS)/ccu_slice.sdc]
  set_propagated_clock [all_clocks]
  set insertion [clock_figures slice $corner]

  # Compare with the insertion written beside the views
  # The top builds its slice clock offset from that file, so it must come
  # from this database.
  set file $::env(SLICE_VIEWS)/ccu_slice_${corner}_insertion.txt
  require_file $file
  set source [open $file]
  set written ""
  foreach line [split [read $source] \n] {
    regexp "^$corner\\s+(\[-0-9.eE+\]+)\\s*$" $line -> written
  }
  close $source
  if {$written eq ""} {
    error "$file: no line '$corner <ps>'"
  }
  result "slice insertion $corner" [expr {abs($written - $insertion) <= $insertion_tolerance}] \
    [format "%.1f ps measured, %.1f ps in %s" $insertion $written [file tail $file]]
}

# Top: channels and pin sides
proc check_top_floorplan {} {
  global channel_limit inline_tolerance
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]

  # Measure the channels between slices of one row
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend slices $inst
    }
  }
  set widths {}
  foreach inst $slices {
    set box [$inst getBBox]
    set nearest ""
    foreach other $slices {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box xMin] < [$box xMax]
          || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      set gap [expr {double([$other_box xMin] - [$box xMax]) / $dbu}]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap [$other getName]]
      }
    }
    if {$nearest ne ""} {
      lappend widths [list [$inst getName] [lindex $nearest 1] [lindex $nearest 0]]
    }
  }
  set widest 0.0
  set text {}
  foreach entry $widths {
    lassign $entry west east width
    set widest [expr {max($widest, $width)}]
    lappend text [format "%s-%s %.2f" $west $east $width]
  }
  result "top channels" [expr {[llength $slices] == 6 && [llength $widths] == 4 && $widest <= $channel_limit}] \
    "[llength $slices] slices placed, [llength $widths] channels [join $text {, }] um (at most $channel_limit)"

  # Check the edge of every port
  set wrong {}
  set counts {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[regexp {^(?:cluster|noc)(\d)_} $name -> index]} {
      set edge [expr {$index < 3 ? "north" : "south"}]
      set slice [$block findInst u_slice$index]
      if {$slice eq "NULL"} {
        lappend wrong "$name (no u_slice$index)"
        continue
      }
      set slice_box [$slice getBBox]
      if {[$box xMin] < [$slice_box xMin] || [$box xMax] > [$slice_box xMax]} {
        lappend wrong "$name (beyond u_slice$index)"
        continue
      }
      regsub {^(cluster|noc)\d_} $name {\1_} pin
      set iterm [$slice findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend wrong "$name (no pin u_slice$index/$pin)"
        continue
      }
      set pin_box [$iterm getBBox]
      set offset [expr {abs(([$box xMin] + [$box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2.0 / $dbu}]
      if {$offset > $inline_tolerance} {
        lappend wrong [format "%s (%.2f um from u_slice%s/%s)" $name $offset $index $pin]
        continue
      }
    } elseif {[string match fronthaul_out_* $name]} {
      set edge east
    } elseif {[regexp {^(fronthaul_in_|reg_|arr_|scan_|clk$|rst_n$|test_mode$)} $name]} {
      set edge west
    } else {
      lappend wrong "$name (no edge)"
      continue
    }
    set on_edge [dict get [list north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
      east [expr {[$box xMax] == [$die xMax]}] west [expr {[$box xMin] == [$die xMin]}]] $edge]
    if {!$on_edge} {
      lappend wrong "$name (not on the $edge edge)"
    } else {
      dict incr counts $edge
    }
  }
  result "top pin sides" [expr {![llength $wrong]}] \
    "$counts, [llength $wrong] misplaced [lrange $wrong 0 4]"
}

# Top: floorplan, SLVT share, clock and slice clock offset at one corner
proc top_part {corner} {
  global offset_tolerance
  require_file $::env(TOP_DB)
  read_db $::env(TOP_DB)
  if {$corner eq "SS"} {
    check_top_floorplan
    check_slvt top
  }
  foreach file [list $::env(SLICE_VIEWS)/ccu_slice_$corner.lib $::env(SLICE_VIEWS)/ccu_slice_${corner}_insertion.txt] {
    require_file $file
  }
  read_corner $corner top
  read_parasitics $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc flow/ccu/func.sdc
  set_propagated_clock [all_clocks]
  set spine [clock_figures top $corner]

  # Slice clock pins against the spine's registers
  # The slice's registers see the clock one slice insertion after its pin,
  # which must land on the mean arrival at the spine's registers. The top's
  # SDC gives the slice 20 ps for this on the cluster and NoC ports (it closes
  # them at 360 + 20 and 460 + 20 ps).
  set source [open $::env(SLICE_VIEWS)/ccu_slice_${corner}_insertion.txt]
  set insertion ""
  foreach line [split [read $source] \n] {
    regexp "^$corner\\s+(\[-0-9.eE+\]+)\\s*$" $line -> insertion
  }
  close $source
  if {$insertion eq ""} {
    error "ccu_slice_${corner}_insertion.txt: no line '$corner <ps>'"
  }
  set worst 0.0
  set text {}
  foreach index {0 1 2 3 4 5} {
    set arrival [pin_arrival u_slice$index/clk]
    set error [expr {$arrival + $insertion - $spine}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
    lappend text [format "u_slice%d %+.1f" $index $error]
  }
  result "slice clock offset $corner" [expr {abs($worst) <= $offset_tolerance}] \
    [format "pin + %.1f ps insertion against %.1f ps at the spine: %s ps (within %.0f)" $insertion $spine \
      [join $text {, }] $offset_tolerance]
}

# One part in its own session
if {[info exists ::env(TARGETS_PART)]} {
  lassign $::env(TARGETS_PART) part corner
  if {[catch {
    switch $part {
      strip {strip_fill}
      slice {slice_part $corner}
      top {top_part $corner}
      default {error "no part $part"}
    }
  } message]} {
    puts "MISS $::env(TARGETS_PART): $message"
    exit 1
  }
  puts "part done: $misses misses"
  exit [expr {$misses ? 1 : 0}]
}

# Run a session and collect its results
# Each level and corner gets a session of its own, since a session holds one
# database and one corner. One that ends without its summary is a miss.
set reasons {}
proc run_part {label part} {
  global script reasons
  set ::env(TARGETS_PART) $part
  puts "== $label"
  set status [catch {exec timeout $::env(TARGETS_TIMEOUT) openroad -exit -no_init -no_splash -threads 2 \
    $script 2>@1} output]
  unset ::env(TARGETS_PART)
  set done 0
  set found 0
  set seen {}
  foreach line [split $output \n] {
    set line [string trimright $line]
    if {[string match "part done:*" $line] || [string match "MISS $part: *" $line]} {
      set done 1
    }
    if {![regexp {^(ok|MISS|figure) } $line] || [dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
    puts $line
    if {[regexp {^MISS ([^:]*)} $line -> reason]} {
      lappend reasons $reason
      incr found
    }
  }
  if {!$done} {
    puts [join [lrange [split $output \n] end-9 end] \n]
    lappend reasons "$label: the session did not finish"
  } elseif {$status && !$found} {
    lappend reasons "$label: the session ended with an error"
  }
}

file mkdir $::env(TARGETS_WORK)
puts "Slice $::env(SLICE_DB), top $::env(TOP_DB)"

# Utilization, square core and pin sides of the slice
run_part "slice without fill" strip
puts "== check_floorplan.tcl on the slice"
set ::env(CHECK_DB) $::env(TARGETS_WORK)/slice_nofill.odb
set ::env(FLOW_DIR) $project/flow/ccu_slice
if {![file exists $::env(CHECK_DB)]} {
  lappend reasons "no fill-free slice database"
} else {
  set status [catch {exec timeout $::env(TARGETS_TIMEOUT) openroad -exit -no_init -no_splash -threads 2 \
    $project/scripts/check_floorplan.tcl 2>@1} output]
  set summary 0
  foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL) } $line]} {
      puts $line
    }
    if {[regexp {^FAIL\s+(.*?)\s{2,}} $line -> name]} {
      lappend reasons "check_floorplan $name"
    }
    if {[string match "check_floorplan: *" $line]} {
      set summary 1
      puts $line
    }
  }
  if {$status && (!$summary || ![llength $reasons])} {
    puts [join [lrange [split $output \n] end-9 end] \n]
    lappend reasons "check_floorplan.tcl ended with an error"
  }
}

run_part "slice at SS" {slice SS}
run_part "slice at FF" {slice FF}
run_part "top at SS" {top SS}
run_part "top at FF" {top FF}

foreach name {SLICE_SPEF TOP_SPEF} {
  if {$::env($name) eq "estimate"} {
    lappend reasons "$name: parasitics were estimated"
  }
}
if {[llength $reasons]} {
  puts "FAIL targets: [join $reasons {; }]"
  exit 1
}
puts "PASS targets"
