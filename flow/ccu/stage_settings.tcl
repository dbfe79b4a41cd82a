# ccu placement, clock tree and routing settings

# Cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# Placement
# The spine holds about 2,700 um2 of cells in 38,000 um2 of rows, so the
# density only keeps each group of cells near its pins. Timing-driven
# placement pulls the registers that feed every slice toward the middle.
set place_density 0.35
set place_timing_driven 1
set setup_margin 10
set hold_margin 10
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# Scan
# Chains 0 to 3 take the clk flops and chain 4 the reg_clk flops. Their
# scan_in and scan_out ports sit on the west edge.
set clk_chains {0 1 2 3}
set reg_clk_chain 4

# Vt
# SLVT is kept to paths that need it, at most 25% of the cells. After each
# repair, an SLVT cell with more setup slack than this is moved to LVT.
set slvt_share_limit 0.25
set slvt_keep_slack 60

# Clock tree
# Clock wires are estimated on M5, and the tree is built from BUFx12 down.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# Slice trunk and register offset
# The tolerance is the most that the slices' registers may sit from the
# spine's mean arrival at SS or FF, within the 18 ps that the cluster port
# budgets allow.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_repeat 100
set slice_clock_buffer BUFx12_ASAP7_75t_L
set offset_buffers {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL}
set offset_start_counts {4 4}
set offset_stage_limit 40
set slice_clock_tolerance 10

# Routing
# The router normally converges within 20 rounds here, so a run still
# carrying violations after 30 is stopped and kept apart.
set global_route_iterations 30
set detailed_route_iterations 30

# Above the slices only M7 is free, so every horizontal top net runs in the
# spine on M2, M4 and M6. At the placement's 0.25 a layer the first global
# route overflowed 85,177 times; at 0.10, 21,695 (run top-route-2).
set global_route_adjustment 0.10

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
