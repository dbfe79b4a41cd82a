# ccu scan shift mode

set_units -time ps -capacitance fF

# Clocks
# Both clocks shift at 100 MHz. reg_clk stays asynchronous to clk, and its
# crossings are bounded below.
set period 10000
set reg_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# On-chip variation
# The slices are timed by the views of their own slow, typical and fast runs,
# and the top holds no SRAM, so no instance here takes the 10% derate of a
# typical-only view.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift holds scan_en and test_mode at 1. test_mode takes the reset
# synchronizers out of the reset paths and lets rst_n reach the flops directly,
# and scan_en opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Shift runs with the array powered and arr_iso held low, because the slices'
# chains leave through the clamps and a raised arr_iso forces their
# scan_out to 0. Left free, arr_iso's 1000 ps bound was counted against
# scan_out's 4000 ps output delay (-4.48 ns, top-signoff-1).
set_case_analysis 0 [get_ports arr_iso]

# Shift holds the resets high, since a reset would clear every chain, as
# the slice's own shift mode does. Left free, rst_n's 1000 ps bound ran
# through the top into each slice's reset tree, bypassed by test_mode, and
# flat timing read -501.8 ps at SS on top-route-5.
set_case_analysis 1 [get_ports {rst_n arr_rst_n reg_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports cluster* -filter "direction == output"]
set_load 10 [get_ports {noc* fronthaul_out_* reg_ack reg_rdata* reg_error scan_out*} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Cluster ports
# These ports run on top wires straight to the slice pins, with no top cell,
# and their budget binds in func. At 100 MHz they keep the same delays.
set cluster_in [get_ports cluster* -filter "direction == input"]
set cluster_out [get_ports cluster* -filter "direction == output"]
set_input_delay {*}$outside -max 360 $cluster_in
set_input_delay {*}$outside -min 0 $cluster_in
set_output_delay {*}$outside -max 360 $cluster_out
set_output_delay {*}$outside -min 0 $cluster_out

# NoC ports
set noc_in [get_ports noc* -filter "direction == input"]
set noc_out [get_ports noc* -filter "direction == output"]
set_input_delay {*}$outside -max 460 $noc_in
set_input_delay {*}$outside -min 0 $noc_in
set_output_delay {*}$outside -max 460 $noc_out
set_output_delay {*}$outside -min 0 $noc_out

# Fronthaul bus
set_input_delay {*}$outside -max 510 [get_ports fronthaul_in_*]
set_input_delay {*}$outside -min 0 [get_ports fronthaul_in_*]
set_output_delay {*}$outside -max 510 [get_ports fronthaul_out_*]
set_output_delay {*}$outside -min 0 [get_ports fronthaul_out_*]

# Register port
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay {*}$reg_outside -max 4000 $reg_in
set_input_delay {*}$reg_outside -min 0 $reg_in
set_output_delay {*}$reg_outside -max 4000 $reg_out
set_output_delay {*}$reg_outside -min 0 $reg_out

# Scan ports
# Chain 4 is the top's reg_clk chain, and every other chain runs on clk.
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 53} {incr bit} {
  if {$bit != 4} {
    lappend clk_scan_in "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
  }
}
set scan_in_ports [get_ports $clk_scan_in]
set scan_out_ports [get_ports $clk_scan_out]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max [expr {0.4 * $period}] $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports
set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[4]}]

# Clock crossings
# Every path from clk into reg_clk ends at a ccu_sync first stage or at data
# that the four-phase handshake holds until its request has passed two
# synchronizer stages (two reg_clk cycles), so 1000 ps bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The same crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Every path from reg_clk into clk ends at a ccu_sync first stage or at
# request data held stable while reg_req passes two clk synchronizer stages
# (two clk cycles), so 1000 ps bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The same crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Resets
# A maximum delay bounds every path from the reset pins, so their input
# delay of 0 only gives the arrivals a clock. It is set on the clock itself,
# not at the registers' mean arrival, so that the bound still counts from
# the pin once the tree is built.
set_input_delay -clock clk 0 [get_ports {rst_n arr_rst_n}]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# The resets are asserted asynchronously and released through ccu_reset_sync
# in each domain (in the slices, behind their rst_n pins), so they are bounded
# by a maximum delay and have no hold check.
set resets [get_ports {rst_n reg_rst_n arr_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
# Release is synchronized, so the reset pins have no hold relation to a clock.
set_false_path -hold -from $resets

# Isolation control
# arr_iso has an input delay for the same reason as the resets.
set_input_delay -clock clk 0 [get_ports arr_iso]

# arr_iso comes from the power controller with no clock. Clocked logic reads
# it through a ccu_sync first stage, and the clamp outputs that it switches
# are bounded by a maximum delay.
set_max_delay 1000 -ignore_clock_latency -from [get_ports arr_iso]
# arr_iso has no hold relation to a clock.
set_false_path -hold -from [get_ports arr_iso]
