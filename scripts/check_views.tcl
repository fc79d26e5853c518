# Port timing of a layout at one mode and corner, for scripts/check_views.py

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set report_file [setting VIEW_REPORT]
set corner [setting VIEW_CORNER]
set mode [setting VIEW_MODE func]
array set corner_libs {slow LIBS_SS typical LIBS_TT fast LIBS_FF}
array set mode_ports {
    func {asm_in_* asm_out_* cmd_in_* sts_out_* scan_in* scan_out*}
    shift {scan_in* scan_out*}
}
if {$report_file eq "" || ![info exists corner_libs($corner)] || ![info exists mode_ports($mode)]} {
    puts "FAIL check_views: VIEW_REPORT, VIEW_CORNER (slow, typical or fast) and VIEW_MODE (func or shift) must be set"
    exit 1
}
file delete -force $report_file
set design [setting DESIGN bts]
set build [setting BUILD build]
set step [setting VIEW_STEP final]
set netlist [setting VIEW_NETLIST [file join $build $step $design.v]]
set spef [setting VIEW_SPEF [file join $build $step $design.spef]]
set sdc [setting VIEW_SDC constraints/$mode.sdc]
set lines [list "mode $mode" "corner $corner" "netlist $netlist" "spef $spef" "sdc $sdc"]

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

proc measure {} {
    global corner corner_libs mode mode_ports netlist spef sdc design lines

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

    # OpenSTA cuts the clock at every clock gate of the kit whose SE or ENA is
    # held at 1, as shift holds them all through scan_en and test_mode. The two
    # are released in shift, which leaves the scan ports' own paths unchanged:
    # scan_in reaches only scan inputs and scan_out only the last flop of a chain.
    # Every register input keeps the value that shift gives it, because the
    # kit's SI checks depend on D and SE and both timers drop the unconditional
    # check where a condition holds. A flop with D tied low takes (!D * SE).
    if {$mode eq "shift"} {
        set held {}
        foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
            set value [sta::pin_sim_logic_value $pin]
            if {$value eq "0" || $value eq "1"} {
                dict lappend held $value $pin
            }
        }
        unset_case_analysis [get_ports {scan_en test_mode}]
        set kept 0
        dict for {value pins} $held {
            set_case_analysis $value $pins
            incr kept [llength $pins]
        }
        lappend lines "released scan_en test_mode, $kept register inputs kept at their shift values"
    }

    set ports [get_ports [setting VIEW_PORTS $mode_ports($mode)]]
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

    # Clock-to-output with the mode's derates, as sign-off times it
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
