# Sign-off configuration of the release 1.2 ECO of bts (doc/eco.rst)
include = ["signoff/bts.limits.toml", "signoff/bts_power.toml", "signoff/bts_common.toml",
           "signoff/bts_eco_frozen.toml"]
name = "bts-1.2-eco"
design = "build/pivot_eco/tree/design.json"

[files]
synth = "build/pivot_eco/synth/bts.v"
def = "build/pivot_eco/bts.def"
gds = "build/pivot_eco/bts.gds"

# no start cell moved
[[goal]]
figure = "cells_moved"
max = 0

# no start cell removed (fill that gives way to new cells is not counted)
[[goal]]
figure = "cells_removed"
max = 0

# twice the estimate of 400 new cells
[[goal]]
figure = "cells_added"
max = 800

# workload power at TT, as for 1.1
[[goal]]
figure = "power_mw"
max = 75
