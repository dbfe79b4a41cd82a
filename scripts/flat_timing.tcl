# Flat timing of the top and its six slices

# Usage: sta -no_splash -exit scripts/flat_timing.tcl, with the inputs below
# in the environment (scripts/signoff.mk sets them). FLAT_PARASITICS=none
# times the netlists without wires, for work before routing, and such a run
# never passes.
set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set settings {
  SLICE_RUN build/signoff/ccu_slice
  TOP_RUN build/signoff/ccu
  FLAT_PARASITICS spef
  FLAT_CORNERS {SS FF}
  FLAT_MODES {func func_arr_off scan_shift}
  FLAT_EXTRA_SDC {}
  FLAT_TIMEOUT 3600
}
foreach {name default} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
cd $project
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}
# The SDCs of each mode, as signoff/ccu.toml lists them. Reading func.sdc
# alone left scan_en free in func and timed shift paths at 983 MHz.
set modes {
  func {flow/ccu/func.sdc flow/ccu/func_mode.sdc}
  func_arr_off {flow/ccu/func_arr_off.sdc flow/ccu/func_mode.sdc}
  scan_shift {flow/ccu/scan_shift.sdc}
}
set checks {SS {max min} FF {min}}

proc require_file {file} {
  if {![file exists $file]} {
    error "no file $file"
  }
  return $file
}

# Slack figure of the slice-alone run, in ps
# The slice has no func_arr_off mode, and its func figure stands for it.
proc slice_alone {mode corner side} {
  set source [open [require_file $::env(SLICE_RUN)/report.json]]
  set text [read $source]
  close $source
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set slice_mode [expr {$mode eq "func_arr_off" ? "func" : $mode}]
  foreach key [list ${kind}_slack_${slice_mode}_${corner}_ns ${kind}_slack_ns] {
    if {[regexp "\"$key\"\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
      return [list [expr {1000 * $value}] $key]
    }
  }
  error "$::env(SLICE_RUN)/report.json: no ${kind}_slack figure"
}

# One corner and mode in its own session
if {[info exists ::env(FLAT_PART)]} {
  lassign $::env(FLAT_PART) corner mode
  if {[catch {
    set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
    suppress_msg 1212
    set clock_start [clock seconds]

    # Read the kit at this corner
    # The std cells come first, so that the SDC units are ps and fF.
    foreach vt {L R SL} {
      foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
        set pattern [string map [list * "${vt}VT_${corner}_nldm"] $group]
        foreach file [glob $kit/asap7sc7p5t_${pattern}.lib*] {
          read_liberty $file
        }
      }
    }
    foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
      read_liberty $kit/$macro.lib
    }

    # Link the top over the slice netlist
    read_verilog [require_file $::env(SLICE_RUN)/layout/final.v]
    read_verilog [require_file $::env(TOP_RUN)/layout/final.v]
    link_design ccu
    set found 0
    foreach name $slices {
      if {[get_cells -quiet $name] ne "" && [get_property [get_cells $name] ref_name] eq "ccu_slice"} {
        incr found
      }
    }
    if {$found != 6} {
      error "$found of 6 slices linked to ccu_slice"
    }

    # Read the top's parasitics, then each copy's
    if {$::env(FLAT_PARASITICS) eq "none"} {
      puts "figure parasitics: none read"
    } else {
      read_spef [require_file $::env(TOP_RUN)/parasitics/$corner.spef]
      foreach name $slices {
        read_spef -path $name [require_file $::env(SLICE_RUN)/parasitics/$corner.spef]
      }
      report_parasitic_annotation
    }

    # Read the mode's constraints
    set ::clock_tree_built 1
    puts "Linked and annotated in [expr {[clock seconds] - $clock_start}] s"
    foreach sdc [dict get $modes $mode] {
      read_sdc [require_file $sdc]
    }
    foreach sdc $::env(FLAT_EXTRA_SDC) {
      read_sdc [require_file $sdc]
      puts "figure extra constraints: $sdc"
    }
    set_propagated_clock [all_clocks]
    puts "Read [dict get $modes $mode] in [expr {[clock seconds] - $clock_start}] s"

    # Add the slice's own exceptions
    # The slice's SDC names its ports, which are hierarchical pins here. Its
    # SRAMs keep their 10% derate, and its reset keeps a maximum delay only,
    # as it is released through the slice's own synchronizer.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
    set_max_delay 1000 -ignore_clock_latency -through [get_pins u_slice*/rst_n]
    set_false_path -hold -through [get_pins u_slice*/rst_n]

    # Split the worst endpoints into slice-internal and the rest
    foreach side [dict get $checks $corner] {
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      set worst {inside {} other {}}
      foreach path_end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set end [get_full_name [get_property $path_end endpoint]]
        set start [get_full_name [get_property $path_end startpoint]]
        set class other
        if {[regexp {^(u_slice\d)/} $end -> slice] && [string match $slice/* $start]} {
          set class inside
        }
        if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
          dict set worst $class $slack
        }
      }
      puts "Sorted the worst $kind endpoints in [expr {[clock seconds] - $clock_start}] s"
      set inside [dict get $worst inside]
      set other [dict get $worst other]
      set total [sta::time_sta_ui [sta::worst_slack_cmd $side]]
      if {$total < 0} {
        puts "MISS $mode $corner $kind: worst slack [format %.1f $total] ps"
        report_checks -path_delay $side -group_path_count 3 -fields {slew cap input_pins} -digits 1
      } else {
        puts "ok   $mode $corner $kind: worst slack [format %.1f $total] ps"
      }

      # Compare with the slice alone
      # Hold inside a slice reads a few ps worse flat than alone.
      lassign [slice_alone $mode $corner $side] alone key
      puts [format "figure %s %s %s: inside slices %s, top and crossings %s; slice alone %.1f ps (%s)" \
        $mode $corner $kind \
        [expr {$inside eq "" ? "beyond the worst 2000" : [format "%.1f ps" $inside]}] \
        [expr {$other eq "" ? "beyond the worst 2000" : [format "%.1f ps" $other]}] $alone $key]
    }
  } message]} {
    puts "MISS $::env(FLAT_PART): $message"
    exit 1
  }
  puts "part done"
  exit 0
}

# Run every corner and mode
# Each gets a session of its own, because the kit's Liberty is read for one
# corner and an SDC cannot be taken back. A session that ends without its
# summary is a miss.
set reasons {}
puts "Slice run $::env(SLICE_RUN), top run $::env(TOP_RUN)"
foreach corner $::env(FLAT_CORNERS) {
  if {![dict exists $checks $corner]} {
    lappend reasons "no corner $corner"
    continue
  }
  foreach mode $::env(FLAT_MODES) {
    if {![dict exists $modes $mode]} {
      lappend reasons "no mode $mode"
      continue
    }
    set ::env(FLAT_PART) [list $corner $mode]
    puts "== $mode at $corner"
    set status [catch {exec timeout $::env(FLAT_TIMEOUT) sta -no_splash -exit $script 2>@1} output]
    set done 0
    set found 0
    set printing 0
    foreach line [split $output \n] {
      set line [string trimright $line]
      if {$line eq "part done" || [string match "MISS $::env(FLAT_PART): *" $line]} {
        set done 1
      }
      if {[regexp {^(ok|MISS|figure) } $line]} {
        puts $line
        set printing [string match MISS* $line]
      } elseif {$printing && ![string match "part done" $line]} {
        puts $line
      }
      if {[regexp {^MISS ([^:]*)} $line -> reason]} {
        lappend reasons $reason
        incr found
      }
    }
    if {!$done} {
      puts [join [lrange [split $output \n] end-9 end] \n]
      lappend reasons "$mode $corner: the session did not finish"
    } elseif {$status && !$found} {
      lappend reasons "$mode $corner: the session ended with an error"
    }
  }
}
unset ::env(FLAT_PART)

if {$::env(FLAT_PARASITICS) eq "none"} {
  lappend reasons "no parasitics were read"
}
if {[llength $reasons]} {
  puts "FAIL flat-timing: [join $reasons {; }]"
  exit 1
}
puts "PASS flat-timing"
