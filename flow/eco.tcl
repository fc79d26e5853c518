# Timing ECO on the routed database
# Sign-off times one corner a session, and its port budgets then count from
# another reference register than the flow's two-corner session does. The
# round aims for ECO_SETUP_MARGIN of setup slack, which covers the difference.
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
open_step route
read_spef [file join $build route $design.spef]

run_hook eco

file mkdir [file join $build eco]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $build eco $design.spef]
read_spef [file join $build eco $design.spef]
report_step eco
save_step eco
