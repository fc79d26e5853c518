# Sign-off configuration of the release 1.2 ECO of bts (doc/eco.rst)
include = ["signoff/bts.limits.toml", "signoff/bts_power.toml", "signoff/bts_common.toml"]
name = "bts-1.2-eco"
design = "build/pivot_eco/tree/design.json"

[files]
synth = "build/pivot_eco/synth/bts.v"
def = "build/pivot_eco/bts.def"
gds = "build/pivot_eco/bts.gds"

[frozen]
start = "build/final/bts.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = ["eco_pivot_*"]
reason = "the ECO adds the first-bad-pivot cells (eco_pivot_*) to the signed-off 1.1 layout"

# no start cell moved
[[goal]]
figure = "cells_moved"
max = 0

# fill displaced by new cells only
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
