# 150 ps of setup uncertainty on the core clock
set_clock_uncertainty -setup 150 [get_clocks core_clk]
