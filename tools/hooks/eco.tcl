# laypnr, ECO round on the routed database: repair setup to the ECO margin and
# hold on extracted wires at both corners, reroute what changed, and keep only
# the rounds that gained.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -design_args {-case_ports} \
    -route_args [list -output_drc [file join $::build eco drc.rpt]] -all_gains
check_wiring
