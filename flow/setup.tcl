# Set-up shared by every layout step

set design $::env(DESIGN)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# technology and cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Liberty by corner
# A step that repairs hold sets flow_corners to {slow fast} before it sources
# this file; the others time the slow corner alone.
if {![info exists flow_corners]} {
    set flow_corners {slow}
}
array set corner_libs [list slow $::env(LIBS_SS) typical $::env(LIBS_TT) fast $::env(LIBS_FF)]
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $corner_libs($flow_corners) {
        read_liberty $lib
    }
}

# Commands of the router's own, which OpenROAD lacks, wait in hook files.
proc run_hook {name} {
    set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC)
    set_dont_use $::env(LAYOUT_DONT_USE)
    # No lane register may drive more than 24 loads, and the repair splits
    # every net above that.
    set_max_fanout $::env(MAX_FANOUT) [current_design]
    source $::env(LAYER_RC)
    # The kit's clock wire estimate has nearly three times the resistance of
    # M5, on which most of the tree runs.
    set_wire_rc -clock -layer M5
    run_hook constraints
}

# Electrical repair with the scan controls free
# The functional constraints hold scan_en and test_mode constant, and a constant
# net has no slew, so their trees would be buffered for fanout alone.
proc repair_electrical {args} {
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    repair_design {*}$args
    set_case_analysis 0 $held
}

proc set_layers {} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc open_step {step} {
    read_db [file join $::build $step $::design.odb]
    read_constraints
    set_layers
}

proc save_step {step} {
    set folder [file join $::build $step]
    file mkdir $folder
    write_db [file join $folder $::design.odb]
    write_def [file join $folder $::design.def]
}

proc report_step {step} {
    set folder [file join $::build $step]
    file mkdir $folder
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [file join $folder setup.rpt]
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > [file join $folder hold.rpt]
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $folder electrical.rpt]
    set_case_analysis 0 $held
    report_design_area
    report_wns
    report_tns
    report_worst_slack -min
    set summary [open [file join $folder slack.txt] w]
    puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
    puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
    puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
    close $summary
}
