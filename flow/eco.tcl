# One ECO round on the routed database: repair, then incremental routing
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_step route
file mkdir [file join $build eco]

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $build eco drc.rpt]
run_hook routed

report_step eco
save_step eco
