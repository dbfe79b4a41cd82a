# Repair of the routing violations left by the routed ECO

# The ECO's full reroute stops after a fixed number of passes, and the last
# violations sit where its new cells crowd pins (slice-route-7: 14 spacing
# violations and a short at the tag macros' pins after 20 passes). Every
# signal net with a violation, and every net of a cell within the halo of
# one, loses its wires and is routed again from new guides; the rest of the
# routing stays as it is. With no violation left the stage only copies the
# database.
source $::env(PROJECT)/flow/common/open.tcl
source $::env(PROJECT)/flow/common/checks.tcl
source $::env(FLOW_DIR)/route_settings.tcl
source $::env(FLOW_DIR)/eco_settings.tcl
open_stage 5_3_eco

# Nets of cells within this many um of a violation are routed again with the
# nets that it names. With 3 um the 14 violations of slice-route-7's ECO took
# 1,217 nets, whose reroute left 8,580 violations after 12 passes and
# stalled (run slice-route-7, 5_4 first try): only the named nets go now.
set route_repair_halo 0.0
set_routing
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
set block [ord::get_db_block]

# Read the violations
set report [open $build/reports/5_3_eco_drc.rpt]
set text [read $report]
close $report
set markers {}
set marker_nets {}
foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  lappend markers [list $x0 $y0 $x1 $y1]
  foreach source [split $sources] {
    if {[string match net:* $source]} {
      lappend marker_nets [string range $source 4 end]
    }
  }
}
set count [regexp -all {violation type} $text]
if {[llength $markers] != $count} {
  error "read [llength $markers] markers of $count violations in 5_3_eco_drc.rpt"
}
puts "Routing violations after the ECO: $count"

if {$count > 0} {
  # Collect the nets to reroute
  set nets {}
  foreach name $marker_nets {
    # The report escapes brackets as the database names do; a name without
    # them is tried too.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "violation net $name not found"
    }
    if {![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  set halo [ord::microns_to_dbu $route_repair_halo]
  foreach marker [expr {$halo > 0 ? $markers : {}}] {
    lassign [lmap value $marker {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]
    set y0 [expr {$y0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y1 [expr {$y1 + $halo}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$box xMax] < $x0 || [$box xMin] > $x1
          || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  puts "Rerouting [dict size $nets] nets around $count violations"

  # New guides, then the detailed route of the unrouted nets
  global_route -start_incremental
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_iterations $global_route_iterations -allow_congestion \
    -verbose
  # The router can stop on a pin that lost its access points (DRT-1231, on
  # u_fill's scan enable in the first run): that pin's net loses its wires
  # too and the router runs again, as in the ECO (route_eco.tcl).
  set command [list detailed_route -output_drc $build/reports/5_4_route_repair_drc.rpt \
    -droute_end_iter $detailed_route_iterations -drc_report_iter_step 5 -verbose 1]
  for {set attempt 1} {[catch {tee -variable log $command} message]} {incr attempt} {
    set stopped {}
    foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $log] {
      foreach word [split $line] {
        set iterm [$block findITerm [string trimright $word .]]
        if {$iterm eq "NULL"} {
          set iterm [$block findITerm [string map {\\ {}} [string trimright $word .]]]
        }
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set stopped [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    if {![dict size $stopped] || $attempt >= $eco_route_attempts} {
      save_stage 5_4_route_repair-failed
      error $message
    }
    foreach net [dict values $stopped] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Route attempt $attempt stopped with DRT-1231, unrouted [join [dict keys $stopped] {, }]"
  }
  set report [open $build/reports/5_4_route_repair_drc.rpt]
  set left [regexp -all {violation type} [read $report]]
  close $report
  puts "Routing violations after the repair: $left"
}
check_antennas -report_file $build/reports/5_4_route_repair_antennas.txt

if {![design_is_routed]} {
  save_stage 5_4_route_repair-failed
  error "routing left unrouted nets"
}
if {[catch {check_supplies} message]} {
  save_stage 5_4_route_repair-failed
  error $message
}
save_stage 5_4_route_repair
