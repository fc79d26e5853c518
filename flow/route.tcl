# Routing of bts
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_step cts

# global routing and repair on its wires
# Slews are repaired with a margin, because detailed routes run longer than
# the global ones.
global_route -congestion_report_file [file join $build route congestion.rpt]
estimate_parasitics -global_routing
repair_electrical -slew_margin 15
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file [file join $build route congestion.rpt]

# detailed routing
detailed_route -output_drc [file join $build route drc.rpt]
run_hook routed

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $build route $design.spef]
read_spef [file join $build route $design.spef]
report_step route
save_step route
