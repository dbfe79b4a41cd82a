# ccu_slice functional mode

set_units -time ps -capacitance fF

# Clock
set period 1017.25
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]

# Test mode is 0 in functional operation, which keeps the reset
# synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports cluster_* -filter "direction == output"]
set_load 10 [get_ports {noc_* xbar_* wake_* cfg_* scan_out*} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold allowance for the top's clock tree
# The top times its cluster and NoC ports from a spine register, whose clock
# shares no buffer below the die's centre with the slice registers behind
# these pins, so the 5% derates act on both whole trees (about 870 ps at SS
# and 550 ps at FF there, 330 and 206 ps here) with no reconvergence credit.
# With the slice's own budgets of 0, hold at these pins read -54 ps at SS
# and -52 ps at FF at the top, one corner a session on the built tree of
# run top-route-3. The top may put no cell on these nets, so the slice
# closes hold on its inputs 60 ps earlier than the top's budget. Outputs keep
# a min delay of 0, which the locked limits make the most a slice output may
# ask: they held +61 ps at FF and +124 ps at SS alone (slice-signoff-3),
# about what the top's tree takes from them.
set top_hold_allowance 60

# Setup allowance for the top's port buffer
# Between the block's cluster or NoC port and the slice pin the top puts one
# buffer in its VDD_ARR edge rows, with its wire: 30 to 52 ps at SS on the
# global-route wires of run top-route-13, where the slices' registers also sat
# 5.6 to 12.7 ps before the spine's mean at SS. With the block's own budgets
# (360 and 460 ps) at the slice pins the top read -60.7 ps into the slices
# and -60.8 ps out of them. The slice therefore gives these ports 70 ps more
# than the block's budget on each side.
set top_setup_allowance 70

# Cluster ports
set cluster_in [get_ports cluster_* -filter "direction == input"]
set cluster_out [get_ports cluster_* -filter "direction == output"]
set_input_delay {*}$outside -max [expr {360 + $top_setup_allowance}] $cluster_in
set_input_delay {*}$outside -min -$top_hold_allowance $cluster_in
set_output_delay {*}$outside -max [expr {360 + $top_setup_allowance}] $cluster_out
set_output_delay {*}$outside -min 0 $cluster_out

# NoC ports
set noc_in [get_ports noc_* -filter "direction == input"]
set noc_out [get_ports noc_* -filter "direction == output"]
set_input_delay {*}$outside -max [expr {460 + $top_setup_allowance}] $noc_in
set_input_delay {*}$outside -min -$top_hold_allowance $noc_in
set_output_delay {*}$outside -max [expr {460 + $top_setup_allowance}] $noc_out
set_output_delay {*}$outside -min 0 $noc_out

# Crossbar, wake and configuration ports
# The top registers these ports directly, and a top path is a clamp gate and
# at most a spine crossing (under 250 ps at SS with repeaters). Half the
# period on each side leaves the slice 508 ps less 30 ps of uncertainty, and
# the top keeps over 250 ps of margin.
set inner_in [get_ports {xbar_* wake_* cfg_*} -filter "direction == input"]
set inner_out [get_ports {xbar_* wake_* cfg_*} -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inner_in
set_input_delay {*}$outside -min 0 $inner_in
set_output_delay {*}$outside -max [expr {0.5 * $period}] $inner_out
set_output_delay {*}$outside -min 0 $inner_out

# Scan ports
# scan_en is left free here, so that the flow also repairs hold on shift paths.
set scan_in_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# rst_n is asserted asynchronously, so it keeps only a maximum delay, which
# overrides the input delay above.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# Its release is synchronized in ccu_reset_sync, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
