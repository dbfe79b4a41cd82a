# ccu_slice pin placement

# North edge, west to east
set north_pins {
  {cache port 0}  {cluster_req0_* cluster_rsp0_*}
  {cache port 1}  {cluster_req1_* cluster_rsp1_*}
  {sync port}     {cluster_sync_req_* cluster_sync_rsp_*}
  {wake}          {cluster_wake*}
  {NoC read}      {noc_rd_req_*}
  {fill}          {noc_rd_rsp_*}
  {write}         {noc_wr_req_* noc_wr_ack}
}

# South edge, west to east
set south_pins {
  {sync requests}   {xbar_req_out_*}
  {sync responses}  {xbar_rsp_in_*}
  {wake in}         {wake_in*}
  {clock and test}  {clk rst_n scan_en test_mode scan_in* scan_out*}
  {home requests}   {xbar_req_in_*}
  {home responses}  {xbar_rsp_out_*}
  {wake out}        {wake_out*}
  {configuration}   {cfg_req_* cfg_rsp_*}
}

# Expand a group's patterns into port names, each pattern in name order
set grouped {}
proc group_ports {patterns} {
  global grouped
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pin pattern $pattern matches no port"
    }
    foreach name [lsort -dictionary $matched] {
      if {[dict exists $grouped $name] && [dict get $grouped $name] ne $patterns} {
        error "port $name is in two pin groups"
      }
      dict set grouped $name $patterns
      lappend names $name
    }
  }
  return $names
}

# Place an edge's groups on M5 tracks between the bank columns
# Groups are two tracks apart, and four empty tracks separate groups.
proc place_edge {groups y} {
  global pin_layer_north_south pin_depth core_low core_high bank_width macro_halo
  set pitch 0.048
  set offset 0.012
  set low [expr {$core_low + $bank_width + $macro_halo}]
  set high [expr {$core_high - $bank_width - $macro_halo}]
  set names {}
  set slots 0
  foreach {label patterns} $groups {
    set ports [group_ports $patterns]
    puts [format "Pins %-16s %4d" $label [llength $ports]]
    lappend names {*}$ports
    incr slots [expr {[llength $ports] + 4}]
  }
  set tracks [expr {int(($high - $low) / $pitch)}]
  set step [expr {$tracks / $slots}]
  if {$step < 2} {
    error "[llength $names] pins don't fit between the bank columns"
  }
  set track [expr {int(ceil(($low - $offset) / $pitch)) + ($tracks - $step * $slots) / 2}]
  foreach {label patterns} $groups {
    foreach name [group_ports $patterns] {
      place_pin -pin_name $name -layer $pin_layer_north_south -pin_size [list 0.024 $pin_depth] \
        -location [list [expr {$offset + $track * $pitch}] $y] -force_to_die_boundary
      incr track $step
    }
    incr track [expr {4 * $step}]
  }
}

set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
place_edge $north_pins [expr {$die_top - $pin_depth / 2}]
place_edge $south_pins [expr {$pin_depth / 2}]

# Every port must be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is in no pin group"
  }
}
