# Placement of bts
source flow/setup.tcl
open_step floorplan

# global placement
set pad $::env(PLACE_PAD)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $pad -pad_right $pad

# scan chains
# Flops are stitched by location once they have one, then placement runs again
# from there so that the chain wires count.
if {$::env(SCAN)} {
    source flow/scan.tcl
    scan_stitch_chains
    global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -pad_left $pad -pad_right $pad
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_electrical

# legal placement
# The padding keeps cells apart for pin access. Channel rows run up to the
# SRAMs, so the macros and the end taps beside them get none.
set_placement_padding -global -left $pad -right $pad
set_placement_padding -masters [list fakeram_256x128 fakeram_256x64 $::env(TAP_CELL)] -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_step place
save_step place
