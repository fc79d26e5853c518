# Final database of bts: fill, extraction and reports
set ::clock_tree_built 1
source flow/setup.tcl
open_step eco

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
set folder [file join $build final]
file mkdir $folder
write_spef [file join $folder $design.spef]
read_spef [file join $folder $design.spef]
write_verilog [file join $folder $design.v]
report_step final
save_step final
