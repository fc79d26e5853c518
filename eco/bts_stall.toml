# Sign-off configuration of the release 1.4 ECO of bts, metal-only on the 1.3
# layout (doc/eco.rst)
include = ["signoff/bts.limits.toml", "signoff/bts_power.toml", "signoff/bts_common.toml",
           "signoff/bts_stall_frozen.toml"]
name = "bts-1.4-eco"
design = "build/stall_eco/tree/design.json"

# The reference netlist is the 1.3 synthesis with the change's cones from the
# synthesis of the changed RTL (doc/eco.rst, Synthesis).
[files]
synth = "build/stall_eco/synth_patch/bts.v"
def = "build/stall_eco/bts.def"
gds = "build/stall_eco/bts.gds"

# metal-only: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that the mapping's edit list changes (build/stall_eco/route/changed.txt): 47, of which
# stall_open_1, the old driver's net, carries no wiring
[[goal]]
figure = "nets_rerouted"
max = 47

# workload power at TT, as for 1.3
[[goal]]
figure = "power_mw"
max = 75
