# laypnr, after detailed routing: repair setup and hold on extracted wires at
# both corners, reroute what changed and keep only the rounds that gained,
# then trace every net for opens and shorts.
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -design_args {-case_ports}
check_wiring
