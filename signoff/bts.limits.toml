# Esensa-BTS sign-off limits, from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.021]

# fabric clock
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# assembly link
[[timing.port]]
name = ["asm_in_*", "asm_out_*"]
modes = ["func"]
input_ns = [0.0, 0.461]
output_ns = [0.0, 0.461]

# command and status streams
[[timing.port]]
name = ["cmd_in_*", "sts_out_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# neighbouring logic inside the chip, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# a solve of the benchmark network, under 9,000 cycles after loading
[[goal]]
figure = "bench_solve_cycles"
max = 8999

# outline, added at RTL freeze: 1.6:1 at 62% utilization for the frozen
# design's 20,900 um2 of standard cells, taps and SRAMs at legal placement,
# which gives a core of 33,700 um2 and a die of 35,400 um2 with 2.16 um margins
[[goal]]
figure = "die_area_um2"
max = 35500
