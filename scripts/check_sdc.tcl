# Plain reading of a delivered SDC at the corner of VIEW_LIBS, for scripts/check_views.py

set sdc $::env(VIEW_SDC)
set report_file $::env(VIEW_SDC_REPORT)
set design bts
if {[info exists ::env(DESIGN)]} {
    set design $::env(DESIGN)
}
file delete -force $report_file $report_file.sdc
set lines [list "sdc $sdc" "sha256 [lindex [exec sha256sum $sdc] 0]"]

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

proc measure {} {
    global sdc report_file design lines

    if {![info exists ::env(VIEW_LIBS)] || $::env(VIEW_LIBS) eq ""} {
        error "VIEW_LIBS is empty"
    }
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $design
    read_spef $::env(VIEW_SPEF)

    # A name that matches nothing is only a warning to the reader.
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} error]
    set messages [sta::redirect_string_end]
    if {$failed} {
        error $error
    }
    if {[info commands at_mean_arrival] ne ""} {
        error "the SDC loaded the sign-off helper"
    }
    foreach message [split $messages \n] {
        if {[string trim $message] ne ""} {
            lappend lines "message [string trim $message]"
        }
    }
    write_sdc -no_timestamp -digits 4 $report_file.sdc

    sta::redirect_string_begin
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints
    set setup [sta::redirect_string_end]
    set kind ""
    foreach line [split $setup \n] {
        if {[regexp -nocase {input.delay} $line]} {
            set kind no_input_delay
        } elseif {[regexp -nocase {output.delay} $line]} {
            set kind no_output_delay
        } elseif {[regexp -nocase {unconstrained} $line]} {
            set kind unconstrained
        } elseif {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend lines "$kind $name"
        } elseif {[string trim $line] ne ""} {
            lappend lines "setup [string trim $line]"
        }
    }

    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set pin [sta::get_port_pin $port]
        set clocks [lmap clock [get_property $pin clock_domains] { get_name $clock }]
        set value [sta::pin_sim_logic_value $pin]
        lappend lines [format "port %s %s %s %s %s %s" [get_full_name $port] $direction \
            [expr {[llength $clocks] ? [join [lsort $clocks] ,] : "-"}] \
            [expr {$value in {0 1} ? $value : "-"}] \
            [figure [get_property $pin slack_max]] [figure [get_property $pin slack_min]]]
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
    puts "FAIL check_sdc: $status"
    exit 1
}
