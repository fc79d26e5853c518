# Hand-off views of bts for one corner: Liberty, and LEF, netlist and SPEF once
set flow_corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
set ::timing_model_view 1
source flow/setup.tcl
open_step final
read_spef [file join $build final $design.spef]

set folder [file join $build views]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) [file join $folder ${design}_$::env(VIEW_CORNER).lib]
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
    write_verilog [file join $folder $design.v]
    file copy -force [file join $build final $design.spef] [file join $folder $design.spef]
}
