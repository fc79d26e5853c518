# laypnr, release 1.2 ECO: places for the cells that repair changed, detailed
# route of the changed nets and extraction, then a trace of every net for
# opens and shorts.
set drc_report [file join $::build pivot_eco drc.rpt]
puts "ECO routed: [follow_edits -detailed -route_args [list -output_drc $drc_report]]"
if {[check_wiring] != 0} {
    error "the ECO left wiring faults"
}
