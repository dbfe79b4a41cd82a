# ccu power intent

upf_version 2.0
set_design_top ccu

# Power domains
# The top and its clamps stay on VDD. The six slices are the switched array.
create_power_domain PD_TOP -include_scope

# The top cells on cluster and NoC nets (port buffers, repair and hold cells)
# are named arr_edge_* and placed in the VDD_ARR rows along the north and
# south edges. Both ends of these nets are on VDD_ARR, so a VDD cell on one
# would have a floating input while the array is parked. The search finds
# nothing before the port buffers are placed.
set array_edge_cells [find_objects . -pattern arr_edge_* -object_type inst]
create_power_domain PD_ARR -elements [concat \
  {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5} $array_edge_cells]

# Supply ports and nets
# VDD_ARR is switched by the board regulator, so the block has no power
# switch of its own. VSS is shared by both domains.
create_supply_port VDD
create_supply_port VDD_ARR
create_supply_port VSS
create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_ARR -domain PD_ARR
create_supply_net VSS -domain PD_ARR -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_ARR -ports VDD_ARR
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_ARR -primary_power_net VDD_ARR -primary_ground_net VSS

# Power state table
add_port_state VDD -state {ON 0.70}
add_port_state VDD_ARR -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}
create_pst ccu_pst -supplies {VDD VDD_ARR VSS}
add_pst_state ARRAY_ON -pst ccu_pst -state {ON ON GND}
add_pst_state ARRAY_OFF -pst ccu_pst -state {ON OFF GND}

# Slice outputs into the top
# ccu_iso gathers these outputs, most significant bit first, and clamps bit b
# with u_iso<k>/g_bit[b]/u_and, an AND2x2 whose other input is the inverted
# arr_iso. The list gives each port and its width.
set clamped_outputs {
  xbar_req_out_valid 1  xbar_req_out_dest 3  xbar_req_out_op 4
  xbar_req_out_word 37  xbar_req_out_data 64  xbar_req_out_cmp 64
  xbar_req_out_core 3  xbar_req_out_tag 2  xbar_req_in_ready 1
  xbar_rsp_out_valid 1  xbar_rsp_out_dest 3  xbar_rsp_out_data 64
  xbar_rsp_out_status 2  xbar_rsp_out_core 3  xbar_rsp_out_tag 2
  wake_out 48  cfg_rsp_valid 1  cfg_rsp_rdata 32  scan_out 8
}

# Pair each clamp instance with the slice pin that it isolates
set clamps {}
set clamped_ports {}
for {set slice 0} {$slice < 6} {incr slice} {
  set bit 343
  foreach {port width} $clamped_outputs {
    lappend clamped_ports u_slice$slice/$port
    for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
      incr bit -1
      set pin [expr {$width == 1 ? "u_slice$slice/$port" : "u_slice$slice/$port\[$index\]"}]
      lappend clamps [list u_iso$slice/g_bit\[$bit\]/u_and $pin]
    }
  }
}

# Isolation
# Every slice output into the top clamps to 0, its idle value, on the parent
# side while arr_iso is 1. The clamps already stand in the RTL, so the
# strategy names them and no tool inserts cells of its own.
set_isolation iso_arr_out -domain PD_ARR -elements $clamped_ports \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal arr_iso -isolation_sense high \
  -location parent -instance $clamps

# Cluster and NoC outputs leave the block for receivers that sit on VDD_ARR
# and power down with the slices, so they take no isolation.
set unclamped_ports {}
for {set slice 0} {$slice < 6} {incr slice} {
  foreach port {
    cluster_req0_ready cluster_req1_ready
    cluster_rsp0_valid cluster_rsp0_data cluster_rsp0_core cluster_rsp0_tag
    cluster_rsp1_valid cluster_rsp1_data cluster_rsp1_core cluster_rsp1_tag
    cluster_sync_req_ready
    cluster_sync_rsp_valid cluster_sync_rsp_data cluster_sync_rsp_status
    cluster_sync_rsp_core cluster_sync_rsp_tag cluster_wake
    noc_rd_req_valid noc_rd_req_line noc_rd_req_id
    noc_wr_req_valid noc_wr_req_word noc_wr_req_data noc_wr_req_mask
  } {
    lappend unclamped_ports u_slice$slice/$port
  }
}
set_isolation iso_arr_edge -domain PD_ARR -elements $unclamped_ports -no_isolation

# Both supplies run at one voltage, so no signal needs a level shifter.
set_level_shifter ls_none -domain PD_ARR -applies_to both -no_shift
