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
