# Clock tree of bts, then timing repair at the slow and fast corners
set flow_corners {slow fast}
source flow/setup.tcl
open_step place

# clock tree
# The skew bound keeps the registers on port paths within the 30 ps that the
# sign-off allows around the mean arrival.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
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
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold repair may use the kit's delay cells, which the placement bars, but not
# on the link's input paths. The port registers' clock stands about 55 ps
# before the budget's mean arrival at SS and 30 ps after it at FF, so those
# paths need hold delay at FF and have little setup to spare at SS, and a
# delay cell there (HB4xp67: 105 ps at SS for 17 ps at FF) took a link input
# to -4 ps at SS. Their nets are held while the delay cells are free, and
# repaired with plain buffers after.
set block [ord::get_db_block]
set link_nets {}
foreach port [get_ports {asm_in_valid asm_in_data[*] asm_out_ready}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    lappend link_nets $net
    foreach term [$net getITerms] {
        foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend link_nets [$output getNet]
            }
        }
    }
}
foreach net $link_nets {
    $net setDoNotTouch 1
}
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*]
foreach net $link_nets {
    $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "Hold repair: [llength $link_nets] link input nets repaired without delay cells"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_step cts
save_step cts
