# Early power of one level at TT

# Run by scripts/early_power.py with POWER_DESIGN (a database, or a netlist
# and its top module in POWER_TOP), POWER_SDC, POWER_VCD, POWER_SCOPES,
# POWER_SRAM_LIBS and POWER_OUT in the environment.
set kit /opt/orfs/flow/platforms/asap7
foreach name {POWER_DESIGN POWER_SDC POWER_VCD POWER_SCOPES POWER_SRAM_LIBS POWER_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# Read the kit's typical Liberty
foreach vt {L R SL} {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
    set pattern [string map [list * "${vt}VT_TT_nldm"] $group]
    foreach file [glob $kit/lib/NLDM/asap7sc7p5t_${pattern}.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $::env(POWER_SRAM_LIBS)/$macro.lib
}

# Read the design
# A placed database gets wire parasitics from its placement. A synthesized
# netlist has none, so its net switching is pin capacitance only.
set design $::env(POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
  source $kit/setRC.tcl
  estimate_parasitics -placement
  puts "Read $design, parasitics estimated from placement"
} else {
  read_verilog $design
  link_design $::env(POWER_TOP)
  puts "Read $design, no wire parasitics"
}
if {[sta::network_is_linked] == 0} {
  error "$design did not link"
}

# Read the constraints
# The clock tree is built only in a database after clock tree synthesis.
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
read_sdc $::env(POWER_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Add the clock nets that no tree drives yet
# Before clock tree synthesis a clock port drives its sinks itself, and the
# timer counts no switching on a net without a driving cell. Such a net is
# charged once a cycle. The tree's own buffers are still left out.
set clock_net_mw 0.0
if {!$::clock_tree_built} {
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      sta::redirect_string_begin
      report_net [get_name $port]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance:\s*([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
        error "report_net [get_name $port]: no total capacitance"
      }
      if {$high eq ""} {
        set high $low
      }
      set farads [expr {($low + $high) / 2 * 1e-15}]
      set hertz [expr {1e12 / [get_property $clock period]}]
      set milliwatts [expr {1e3 * $farads * 0.7 * 0.7 * $hertz}]
      set clock_net_mw [expr {$clock_net_mw + $milliwatts}]
      puts [format "Clock net %s: %.1f fF at %.2f MHz, %.3f mW" [get_name $port] [expr {$farads * 1e15}] \
        [expr {$hertz / 1e6}] $milliwatts]
    }
  }
}
set out [open $::env(POWER_OUT)/clock_net_mw.txt w]
puts $out $clock_net_mw
close $out

# Annotate each scope's activity and write its power
foreach scope $::env(POWER_SCOPES) {
  read_vcd -scope $scope $::env(POWER_VCD)
  report_activity_annotation
  set name [lindex [split $scope /] end]
  report_power -format json > $::env(POWER_OUT)/$name.json
  report_power
  puts "Wrote $::env(POWER_OUT)/$name.json"
}
puts "early_power.tcl done"
