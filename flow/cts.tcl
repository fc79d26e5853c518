# Clock tree of bts, then timing repair at the slow and fast corners
set flow_corners {slow fast}
source flow/setup.tcl
open_step place

# clock tree
# The skew bound keeps the registers on port paths within the 30 ps that the
# sign-off allows around the mean arrival.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]

# spare flops on the leaf nets
source flow/spares.tcl
spare_clocks

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that it stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_electrical

# timing repair
# Hold repair may use the kit's delay cells, which the placement bars.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_step cts
save_step cts
