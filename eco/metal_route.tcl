# Routing of the changed nets of a metal-only ECO in a scratch session
set_thread_count $::env(THREADS)
set layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M4"}]
set folder $::env(ECO_FOLDER)
file mkdir $folder

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

# nets to route
# Every held net must come in special from eco/metal_edit.py, because the
# router moves regular wires of other nets to make way, FIXED or not.
set changed [dict create]
set listing [open $::env(ECO_CHANGED)]
foreach name [split [read $listing] "\n"] {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $listing
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $changed $name]} {
        error "net $name is neither special nor in the changed list"
    }
    lappend routed $name
}
set cells [llength [$block getInsts]]
puts "ECO: [llength $routed] of [dict size $changed] changed nets to route, on $layers"

# routing
lassign [split $layers -] bottom top
set_routing_layers -signal $layers -clock $layers
global_route -critical_nets_percentage 0 -guide_file [file join $folder route.guide]
# Antennas are cured by metal bridges alone, because the ECO may add no cell.
set drc_report [file join $folder drc.rpt]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -bridge_antennas \
    -output_drc $drc_report

# checks
if {[llength [$block getInsts]] != $cells} {
    error "routing changed the cell count from $cells to [llength [$block getInsts]]"
}
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    if {$violations == 0 && [file size $drc_report] > 0} {
        error "unread DRC report $drc_report"
    }
}
puts "ECO: $violations routing violations"
if {$violations != 0} {
    error "the ECO route left $violations violations (see $drc_report)"
}

write_def [file join $folder routed.def]
