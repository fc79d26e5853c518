# laypnr, netlist ECO: places for the cells that repair changed, detailed
# route of the changed nets and extraction, then the router's check: no
# violation left, and a trace of every net for opens and shorts.
set drc_report [file join $::eco_folder drc.rpt]
set routed [follow_edits -detailed -route_args [list -output_drc $drc_report]]
puts "ECO routed: $routed"
if {[dict get $routed violations] != 0} {
    error "the ECO's detailed route left [dict get $routed violations] violations"
}
if {[check_wiring] != 0} {
    error "the ECO left wiring faults"
}
