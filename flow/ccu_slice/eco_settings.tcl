# ccu_slice settings of the routed ECO (flow/common/route_eco.tcl)

# Repair
# The first routed repair (run slice-eco-1) added 1,764 cells, and the
# router then stalled at 5,208 violations, shorts of the new cells and wires
# with untouched routes and the rails. The second (slice-eco-2) added 811
# and stopped on pins that new cells cut off (DRT-1231). The third
# (slice-eco-3) rerouted every signal net after 4,694 new cells and did not
# converge. With hold repaired after the tree by delay cells, the ECO of
# slice-route-7 adds 509 cells. Routing only the 1,217 changed nets went
# 5,301 and 1,894 violations, stopped on DRT-1231, and after the retry went
# 7,159, 3,742 and about 3,660, at 10 minutes a pass (the run was then
# killed for memory). The full reroute from the guides, a whole detailed
# route (7,276 s in slice-route-7), is taken again.
# In slice-route-10 that full ECO (2.3 hours at 12 threads) took hold on the
# extracted wires from -59.2 ps to -22.1 ps and setup from -40.0 ps to
# -53.2 ps, on rerouted wires, and left one spacing violation. Hold is now
# repaired one delay cell at a time after the tree (route_settings.tcl),
# and the ECO swaps thresholds in place and keeps the route (eco_mode swap,
# flow/common/route_eco.tcl). The full ECO stays for eco_mode full.
# After the swaps of slice-route-14, 21 NoC write outputs kept -35.5 ps of
# setup and a fill queue scan input -11.2 ps of hold at FF, which no swap
# reaches, so the ECO now mends what the swaps leave with a few sized and
# new cells and routes their nets alone (eco_mode swap_cells).
set eco_mode swap_cells
set eco_reroute_all 1

# Threshold swap in place
# Setup is swapped to 5 ps above zero, and a setup swap keeps the block's
# hold margin through the cell; a hold swap keeps 10 ps of setup slack
# through the cell. Each path-by-path swap runs at most the given rounds.
set eco_swap_setup_margin 5
set eco_swap_hold_setup_margin 10
set eco_swap_rounds 4

# Sized and new cells after the swaps
# Setup is sized to 5 ps above zero and hold repaired to 5 ps, which covers
# the 4 to 6 ps by which flat timing reads hold inside a block worse, and
# leaves the bulk of the paths between 5 and 10 ps as the swaps left them.
set eco_cells_setup_margin 5
set eco_cells_hold_margin 5

# Setup and hold repair
# Nets that the repair changes are estimated from the global route until
# they are routed, so setup is repaired to 10 ps above zero and hold repair
# keeps 10 ps of setup slack on every path that it lengthens. Hold keeps the
# block's 10 ps (hold_margin in route_settings.tcl).
set eco_setup_margin 10
set eco_hold_setup_margin 10
set eco_buffer_percent 10
# After the repair with the full set, each delay cell alone, largest first,
# for at most the given rounds each (repair_hold_by_cell in
# flow/common/route_eco.tcl).
set eco_hold_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set eco_hold_rounds 4
set eco_max_utilization 70
set eco_limit_buffer BUFx4f_ASAP7_75t_L
set eco_limit_big_buffer BUFx12f_ASAP7_75t_L

# Detailed route
# Past its 18th pass the router works whole stubborn tiles, at 15 to 25
# minutes a pass on 8 threads (slice-route-2), so the ECO stops at a set
# pass and reports what is left. Each DRT-1231 costs one more run of the router. The
# full route of slice-route-4 was clean in 5,857 s at 10 threads. The full
# reroute of slice-route-7's ECO stopped at its 20th pass with 14 violations
# at the tag macros' pins, where the first route of that run had needed 20
# passes to go from 5 to 0, so the ECO now has 32.
set eco_route_iterations 32
set eco_route_attempts 4

# Passes of the detailed route before the ECO
# In slice-route-12 the detailed route reached 6 violations at its 16th pass
# and 5 at its 18th, and passes 18 to 21 left the same 5 at u_tag1's
# south-east corner, about 2 minutes each. The route before the ECO stops
# after 24 passes, and the route repair after the ECO
# (flow/common/route_repair.tcl) routes the nets of what is left again with
# the other wires in place.
set route_passes_before_eco 24
