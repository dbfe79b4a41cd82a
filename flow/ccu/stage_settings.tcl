# ccu placement, clock tree and routing settings

# Cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# Placement
# The spine holds about 2,700 um2 of cells in 38,000 um2 of rows, so the
# density only keeps each group of cells near its pins. Timing-driven
# placement pulls the registers that feed every slice toward the middle.
# At 0.35 it packed the crossbar's selects there to the target. On
# top-route-22's global route the 20 um windows at x 320 to 400 um, y 240 to
# 280 um held 0.30 cell area and 7.7 pins per um2 (10.3 at most), against
# 0.14 and 3.0 in the rest of the spine, and 853 of the 858 violations that
# its detailed route left. At 0.22 that block fell to 0.20 and 5.2
# (top-place-2), though the selects still form one strip of about 7.5 pins
# per um2 a little further west.
set place_density 0.22
set place_timing_driven 1
# Free sites on each side of every cell (set_padding in open.tcl)
set cell_padding 1
# The crossbar's AND-OR selects get two. On top-route-22, 83% to 99% of the
# instances of each of these masters sat in x 240 to 400 um, y 240 to 280
# um, so the padding acts on the crossbar alone. The global placer reads
# only its own -pad arguments, so this padding takes effect at legalization.
set select_masters {AO222x2 AO32x1 AO221x1 AO22x1 OAI22x1 OA222x2 OR3x2 AOI22x1}
set select_padding 2
# Farthest a clamp may sit from its slice pin after global placement, in um
set clamp_reach 150
# Largest overflow of a snapshot that a late divergence may return
set place_divergence_overflow 0.235
# Overflow at which global placement stops. On the early views of
# slice-route-14 the placer diverged near iteration 350, after the regions
# finished, at every target and weight schedule tried, and returned
# snapshots at 0.239 to 0.246. Stopped at 0.18 it ends near iteration 316,
# and the crossbar's selects reach at most 6.5 pins per um2 in a 20 um window
# (9.9 in top-route-22).
set place_overflow 0.18
set setup_margin 10
set hold_margin 10
# Hold repair takes these cells alone (flow/common/hold_repair.tcl).
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair slew and capacitance with margin
# Repaired on estimated wires without margin, 2,863 pins read over the
# 320 ps slew limit at SS once extracted (top-signoff-1), up to 0.51 ns on
# select nets of 100 loads and 195 um nets driven by BUFx3.
set repair_slew_margin 30
set repair_cap_margin 20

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
# Clock wires are estimated with M4's resistance and capacitance, and the
# tree is built from BUFx12 down. On top-route-5's final database, where
# the tree's non-leaf nets ran on M4 and M5, the extracted clock arrivals at
# the spine's registers came a mean 152.7 ps (SS) and 118.1 ps (FF) after
# an estimate on M5, and 32.8 ps and -3.6 ps from one on M3. Those nets now
# route on M6 and M7, whose resistance is 0.58 of M4's, so the estimate
# takes M4 in place of M3, at 0.56 of its resistance.
set clock_wire_layer M4
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# A leaf whose sinks span more than this many um (half perimeter) gets a
# sibling buffer, as in the slice.
set clock_leaf_span 60

# Spine taps
# Eight bins put each of the spine's sinks within about 40 um of its tap
# buffers. The free registers' delay chains take LVT BUFx12 stages of about
# this delay at SS (offset stage of top-route-9), fitted in at most the
# given rounds.
set spine_taps 8
set free_stage_delay 23.6
set free_chain_rounds 3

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

# The tree stage accepts slices this far from the target, in ps at SS or
# FF, since the global route stage fits each slice again on its wires
# (clock_refit.tcl). With the register root at the centre the two sides
# differ in their share of wire, and the best counts left -12 to -17 ps at SS
# against +16 to +21 ps at FF (trial tree on top-route-10's placement).
set slice_clock_tree_tolerance 25

# The fit aims each slice this much later than the spine's mean, by corner,
# in ps. On top-route-5's final database, the extracted slice pins came 28
# to 55 ps (SS) and 8 to 31 ps (FF) earlier against the spine's mean than
# the M3 estimate of the same database placed them; the targets take the
# middle of those ranges so that the extracted offsets land near zero.
set slice_clock_target {ss 35 ff 15}

# Slice clock refit on global-route wires
# After the global route each slice gets a chain of these stages of its
# own ahead of its clock pin, fitted to both corners (clock_refit.tcl). The
# stage delays start at the tree's measured LVT BUFx12 stage at SS
# (top-route-9) and a guess at FF, and are measured again after each round.
# The target is 0: the global route's wires are the layers the clock takes.
set slice_refit_buffer BUFx12_ASAP7_75t_L
set slice_refit_stage_delay {ss 23.6 ff 16.0}
set slice_refit_stage_limit 12
set slice_refit_rounds 3
set slice_refit_target {ss 0 ff 0}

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
