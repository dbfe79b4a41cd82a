# ccu_slice flow settings

# Kit
# LVT comes first, so that flops and clock buffers are LVT.
set vt_list {L R SL}
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}
set tap_cell TAPCELL_ASAP7_75t_L

# Constraints
set main_sdc flow/ccu_slice/func.sdc
set mode_sdcs {func flow/ccu_slice/func.sdc scan_shift flow/ccu_slice/scan_shift.sdc}

# Floorplan
# The grid step is 2.16 um, a whole number of sites (0.054), rows (0.27) and
# M4 tracks (0.048), so macro pins land on track.
set grid 2.16
set target_utilization 0.53

# The core is fixed from RTL freeze on, so that a justified RTL change cannot
# move the slice outline that the top is built around. It was sized at 53%
# from the netlist of run slice-route-4, and four banks stack on it.
set core_side 198.72
set utilization_tolerance 0.03
set die_margin 2.16
set macro_halo 2.16
set bank_gap 0.54
set pin_layer_north_south M5
set pin_depth 0.48

# Taps
set tap_distance 25

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Placement
# Timing-driven global placement ran over 35 minutes at 80,000 cells, so it
# is off and the repair stage does the timing work.
set place_density 0.55
set place_timing_driven 0
set scan_chains 8
set setup_margin 0
