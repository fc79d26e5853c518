# Sign-off configuration of bts
include = ["signoff/bts.limits.toml", "signoff/bts_power.toml", "signoff/bts_common.toml"]
design = "design.json"

[files]
synth = "build/synth/bts.v"
def = "build/final/bts.def"
gds = "build/final/bts.gds"

# workload power at TT, the target of release 1.1 (runs/power_baseline.rst)
[[goal]]
figure = "power_mw"
max = 75

# port-level bench: short core resets, close STEP_STARTs, the fabric reset flag, clock ratios
[[extra_bench]]
top = "bts_ports_tb"
files = ["tests/top/ports_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=short_core_resets", "+test=start_spacing", "+test=fab_flag", "+test=clock_ratios", "+test=reset_pairs"]
