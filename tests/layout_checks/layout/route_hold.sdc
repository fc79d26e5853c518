# 60 ps of hold uncertainty on the core clock
set_clock_uncertainty -hold 60 [get_clocks core_clk]
