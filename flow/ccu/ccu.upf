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

# Cluster and NoC ports
# The clusters and the array NoC run on VDD_ARR and park with the slices.
# The ports belong to PD_TOP, so without these attributes their far ends
# would be taken to be on VDD.
create_supply_set SS_ARR -function {power VDD_ARR} -function {ground VSS}

set array_inputs {}
set array_outputs {}
for {set slice 0} {$slice < 6} {incr slice} {
  foreach port {
    req0_valid req0_op req0_addr req0_data req0_mask req0_shared req0_core req0_tag
    req1_valid req1_op req1_addr req1_data req1_mask req1_shared req1_core req1_tag
    sync_req_valid sync_req_op sync_req_addr sync_req_data sync_req_cmp
    sync_req_acq sync_req_rel sync_req_core sync_req_tag
  } {
    lappend array_inputs cluster${slice}_$port
  }
  foreach port {
    rd_req_ready rd_rsp_valid rd_rsp_id rd_rsp_beat rd_rsp_data wr_req_ready wr_ack
  } {
    lappend array_inputs noc${slice}_$port
  }
  foreach port {
    req0_ready rsp0_valid rsp0_data rsp0_core rsp0_tag
    req1_ready rsp1_valid rsp1_data rsp1_core rsp1_tag
    sync_req_ready sync_rsp_valid sync_rsp_data sync_rsp_status sync_rsp_core sync_rsp_tag wake
  } {
    lappend array_outputs cluster${slice}_$port
  }
  foreach port {
    rd_req_valid rd_req_line rd_req_id wr_req_valid wr_req_word wr_req_data wr_req_mask
  } {
    lappend array_outputs noc${slice}_$port
  }
}
set_port_attributes -ports $array_inputs -driver_supply SS_ARR
set_port_attributes -ports $array_outputs -receiver_supply SS_ARR

# Between these ports and the arr_edge_* cells both ends are on VDD_ARR, so
# the ports take no isolation.
set_isolation iso_arr_edge -domain PD_TOP \
  -elements [concat $array_inputs $array_outputs] -no_isolation

# Both supplies run at one voltage, so no signal needs a level shifter.
set_level_shifter ls_none -domain PD_ARR -applies_to both -no_shift
