# ccu flow settings

# Kit
# LVT comes first, so that flops and clock buffers are LVT. The top holds no
# SRAM of its own, so the kit macro list is empty.
set vt_list {L R SL}
set macros {}
set tap_cell TAPCELL_ASAP7_75t_L

# Slice views
set slice_master ccu_slice
set slice_lef $::env(SLICE_LEF)
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}

# Constraints
set main_sdc flow/ccu/func.sdc
set mode_sdcs {func flow/ccu/func.sdc func_arr_off flow/ccu/func_arr_off.sdc scan_shift flow/ccu/scan_shift.sdc}

# Floorplan
# The grid step is 2.16 um, a whole number of sites (0.054), rows (0.27) and
# M4 and M5 tracks (0.048), so the slices' pins land on the top's tracks.
set grid 2.16
set die_margin 4.32
set channel 10.8
set spine_height 77.76

# Array edge rows
# Rows between each slice's outer edge and the die edge hold the cluster and
# NoC port buffers on VDD_ARR. The band keeps the tap script's halo clear of
# the slice, so its 16 rows take the 1,063 buffers of a slice at under 20%
# of the sites under its pins. The buffers are staggered over the eight rows
# nearest the slice, so that neighbouring pins, 0.144 um apart, get buffers
# of their own width.
set edge_band 6.48
set edge_prefix arr_edge_
set port_buffer BUFx2_ASAP7_75t_L
set port_buffer_rows 8
set stage_width 21.6
set stage1_patterns {u_fronthaul.*stage1*}
set stage2_patterns {u_fronthaul.*stage2* u_fronthaul.fronthaul_out_*}

# Pins
# North and south pins take the layer of the slice pin below them.
set pin_layers_east_west {M4 M6}
set pin_depth 0.48

# Taps
# No row comes near a slice, so the halo only has to satisfy the tap script.
set tap_distance 25
set macro_halo 2.16

# Routing
# Clock nets without a register sink (trunk, slice taps, offset and tree
# buffers) route on M6 and M7. On top-route-5 they ran mostly on M4 and M5
# and carried most of the wire delay of the 1 ns tree at SS.
set min_routing_layer M2
set max_routing_layer M7
set clock_min_routing_layer M6

# Bumps
set bump_pitch 50.0
set bump_size 16.0
