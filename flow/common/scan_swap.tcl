# Scan flop swap

source $::env(PROJECT)/flow/common/open.tcl
open_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# Swap each DFFHQN outside the synchronizers for its SDFH twin
# The new flop takes the old one's name and nets, SE goes to scan_en, and SI
# stays open until the chains are stitched after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  if {[is_synchronizer $inst]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect
puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept"

# Every other flop must be a scan flop or a synchronizer
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDF)} [$master getName]] && ![string match SDFH* [$master getName]]
      && ![is_synchronizer $inst]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if {[llength $others]} {
  error "[llength $others] flops have no scan twin: [lrange $others 0 9]"
}

save_stage 3_1_scan_swap
