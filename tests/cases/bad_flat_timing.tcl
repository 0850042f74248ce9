set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 300 [get_clocks core_clk]
