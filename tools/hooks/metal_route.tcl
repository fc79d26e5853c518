# laypnr, metal-only ECO: the changed nets keep to the ECO layers, although
# their kept wiring reaches higher
set_net_routing -layers $layers [get_nets $routed_nets]
