# Port timing of the final layout at one corner, for scripts/check_views.py

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set report_file [setting VIEW_REPORT]
set corner [setting VIEW_CORNER]
array set corner_libs {slow LIBS_SS typical LIBS_TT fast LIBS_FF}
if {$report_file eq "" || ![info exists corner_libs($corner)]} {
    puts "FAIL check_views: VIEW_REPORT and VIEW_CORNER (slow, typical or fast) must be set"
    exit 1
}
file delete -force $report_file
set design [setting DESIGN bts]
set build [setting BUILD build]
set netlist [setting VIEW_NETLIST [file join $build final $design.v]]
set spef [setting VIEW_SPEF [file join $build final $design.spef]]
set sdc [setting SDC constraints/func.sdc]
set lines [list "corner $corner" "netlist $netlist" "spef $spef" "sdc $sdc"]

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

proc measure {} {
    global corner corner_libs netlist spef sdc design lines

    # One corner a session, with no neighbour drivers, as the views are written.
    set libs [setting $corner_libs($corner)]
    if {$libs eq ""} {
        error "$corner_libs($corner) is empty"
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $design
    read_spef $spef
    set ::clock_tree_built 1
    set ::timing_model_view 1
    read_sdc $sdc

    set ports [get_ports [setting VIEW_PORTS {asm_in_* asm_out_* cmd_in_* sts_out_*}]]
    if {![llength $ports]} {
        error "no ports match VIEW_PORTS"
    }
    foreach clock [all_clocks] {
        lappend lines "clock [get_name $clock] [figure [get_property $clock period]]"
    }

    # Setup and hold margins as the model defines them: data delay from the
    # port against the capture clock's latency and the register's check,
    # with no clock uncertainty. They follow from each port's worst slack.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set outputs {}
    foreach port $ports {
        set pin [sta::get_port_pin $port]
        set name [get_full_name $port]
        set clocks [lmap clock [get_property $pin clock_domains] { get_name $clock }]
        if {[llength $clocks] != 1} {
            lappend lines "port $name [get_property $port direction] clocks [llength $clocks] $clocks"
            continue
        }
        set clock [lindex $clocks 0]
        set period [get_property [get_clocks $clock] period]
        if {[get_property $port direction] eq "input"} {
            set values {}
            foreach edge {rise fall} {
                lappend values [figure [expr {$period - [get_property $pin arrival_max_$edge] \
                                                  - [get_property $pin slack_max_$edge]}]]
            }
            foreach edge {rise fall} {
                lappend values [figure [expr {[get_property $pin arrival_min_$edge] \
                                                  - [get_property $pin slack_min_$edge]}]]
            }
            lappend lines "input $name $clock $values"
        } else {
            lappend outputs [list $name $clock $pin [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
        }
    }

    # The model's delay arcs carry no derate, since the chip derates the
    # macro's arcs as it does any cell's.
    unset_timing_derate
    foreach output $outputs {
        lassign $output name clock pin load
        set values {}
        foreach side {max min} {
            foreach edge {rise fall} {
                lappend values [figure [get_property $pin arrival_${side}_$edge]]
            }
        }
        lappend lines "output $name $clock [figure $load] $values"
    }
}

set status ok
if {[catch measure message]} {
    set status "error [string map {\n { }} $message]"
}
set channel [open $report_file w]
foreach line $lines {
    puts $channel $line
}
puts $channel "end $status"
close $channel
if {$status ne "ok"} {
    puts "FAIL check_views: $status"
    exit 1
}
