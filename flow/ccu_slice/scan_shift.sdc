# ccu_slice scan shift mode

set_units -time ps -capacitance fF

# Clock
set period 10000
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

# Shift holds scan_en at 1.
set_case_analysis 1 [get_ports scan_en]

# Test mode is 1 in every test mode. It takes the reset synchronizer out of
# the reset path, so rst_n reaches the flops directly.
set_case_analysis 1 [get_ports test_mode]

# Shift holds rst_n high, since a reset would clear every chain. The reset
# synchronizer's recovery and removal are timed in functional mode.
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports cluster_* -filter "direction == output"]
set_load 10 [get_ports {noc_* xbar_* wake_* cfg_* scan_out*} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cluster ports, with the functional mode's allowance for the top's port
# buffer
set cluster_in [get_ports cluster_* -filter "direction == input"]
set cluster_out [get_ports cluster_* -filter "direction == output"]
set_input_delay {*}$outside -max 430 $cluster_in
set_input_delay {*}$outside -min 0 $cluster_in
set_output_delay {*}$outside -max 430 $cluster_out
set_output_delay {*}$outside -min 0 $cluster_out

# NoC ports
set noc_in [get_ports noc_* -filter "direction == input"]
set noc_out [get_ports noc_* -filter "direction == output"]
set_input_delay {*}$outside -max 530 $noc_in
set_input_delay {*}$outside -min 0 $noc_in
set_output_delay {*}$outside -max 530 $noc_out
set_output_delay {*}$outside -min 0 $noc_out

# Crossbar, wake and configuration ports
# The top registers these ports at both ends. Half the period on each side,
# as in functional mode.
set inner_in [get_ports {xbar_* wake_* cfg_*} -filter "direction == input"]
set inner_out [get_ports {xbar_* wake_* cfg_*} -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inner_in
set_input_delay {*}$outside -min 0 $inner_in
set_output_delay {*}$outside -max [expr {0.5 * $period}] $inner_out
set_output_delay {*}$outside -min 0 $inner_out

# Scan ports and reset
set test_in [get_ports {scan_in* rst_n}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
