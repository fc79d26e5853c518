# Final database of a metal-only ECO from its spliced DEF
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl

set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "metal_eco"}]
set eco_folder [file join $build $eco_step]
file mkdir $eco_folder

read_def $::env(ECO_DEF)
read_constraints
set_layers
set block [ord::get_db_block]

# routing rules over the whole layout
set drc_report [file join $eco_folder drc.rpt]
drt::check_drc -output_file $drc_report
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations == 0 && [file size $drc_report] > 0} {
    error "unread DRC report $drc_report"
}
puts "ECO: $violations routing violations"
set antennas [check_antennas -report_file [file join $eco_folder antenna.rpt]]
puts "ECO: $antennas antenna violations"

# The router's own trace of the wiring for opens waits in a hook, which must be there.
if {![file exists [file join $::env(LAYOUT_HOOKS) metal_eco.tcl]]} {
    error "no hook metal_eco in $::env(LAYOUT_HOOKS): the open check can't run"
}
run_hook metal_eco
if {$violations != 0 || $antennas != 0} {
    error "the ECO layout has $violations routing and $antennas antenna violations (see $eco_folder)"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $eco_folder $design.spef]
read_spef [file join $eco_folder $design.spef]
write_verilog [file join $eco_folder $design.v]
report_step $eco_step
save_step $eco_step
