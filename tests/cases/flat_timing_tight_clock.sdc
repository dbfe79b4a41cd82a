# Flat timing case: clk with 900 ps of setup uncertainty

# Leaves about 90 ps of the period for every path, so setup must fail.
set_clock_uncertainty -setup 900 [get_clocks clk]
