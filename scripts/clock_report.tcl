# Clock insertion delay and port-register arrival of the final layout at one corner (scripts/README.rst)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL clock_report: $message"
    exit 1
}

set corner [setting CLOCK_CORNER]
if {$corner ni {SS TT FF}} {
    fail "CLOCK_CORNER must be SS, TT or FF, not '$corner'"
}
set report_file [setting CLOCK_REPORT]
if {$report_file eq ""} {
    fail "CLOCK_REPORT is not set"
}
file delete -force $report_file

set libs [setting LIBS_$corner]
set netlist [setting CLOCK_NETLIST build/final/bts.v]
set spef [setting CLOCK_SPEF build/final/bts.spef]
set sdc [setting SDC constraints/func.sdc]
set design [setting DESIGN bts]
set port_groups [setting CLOCK_PORTS {asm_in_* asm_out_* cmd_in_* sts_out_*}]

if {[llength $libs] == 0} {
    fail "LIBS_$corner is not set"
}
foreach file [concat $libs [list $netlist $spef $sdc]] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "can't read $file"
    }
}

# OpenROAD links into its database, which needs the LEF views first.
if {[llength [info commands ::ord::get_db]] > 0} {
    set lefs [concat [setting TECH_LEF] [setting CELL_LEFS] [setting MACRO_LEFS]]
    if {[setting TECH_LEF] eq ""} {
        fail "TECH_LEF is not set, which OpenROAD needs"
    }
    foreach lef $lefs {
        if {![file isfile $lef] || ![file readable $lef] || [catch {read_lef $lef} message]} {
            fail "can't read $lef"
        }
    }
}

# design and parasitics
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        fail "reading $lib: $message"
    }
}
if {[catch {read_verilog $netlist} message]} {
    fail "reading $netlist: $message"
}
if {[catch {link_design $design} message] || [llength [get_cells -quiet *]] == 0} {
    fail "linking $design from $netlist: $message"
}
if {[catch {read_spef $spef} message]} {
    fail "reading $spef: $message"
}

# The constraints turn the clocks to propagated only once the tree is built.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "reading $sdc: $message"
}

set clocks {}
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] == 0} {
        continue
    }
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated"
    }
    lappend clocks $clock
}
if {[llength $clocks] == 0} {
    fail "no clock with a source port in $sdc"
}

# A SPEF of another layout leaves the tree's nets without wires, and the
# figures would then be those of ideal wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unwired {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
        lappend unwired $name
    }
}
if {[llength $unwired] > 0} {
    fail "[llength $unwired] clock nets without parasitics in $spef (first [lindex $unwired 0])"
}

# clock pins of every register, by clock and active edge
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
array set pin_edge {}
array set pin_clock {}
array set pin_early {}
array set pin_late {}
array set instance_pin {}
array set port_early {}
array set port_late {}
foreach clock $clocks {
    set name [get_name $clock]
    lassign [lmap at [$clock waveform] { sta::time_sta_ui $at }] rise_at fall_at
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set roots [get_pins -quiet -of_objects [get_nets -quiet $source] -filter "direction == input"]
    if {[llength $roots] == 0} {
        fail "clock port $source drives no pin"
    }
    foreach edge {rise fall} at [list $rise_at $fall_at] {
        set early [tcl::mathfunc::min {*}[lmap pin $roots { get_property $pin arrival_min_$edge }]]
        set late [tcl::mathfunc::min {*}[lmap pin $roots { get_property $pin arrival_max_$edge }]]
        set port_early($name,$edge) [expr {($early - $at) * $time_scale}]
        set port_late($name,$edge) [expr {($late - $at) * $time_scale}]
        set missing {}
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {$early eq "" || $late eq ""} {
                lappend missing [get_full_name $pin]
                continue
            }
            set full [get_full_name $pin]
            set pin_edge($full) $edge
            set pin_clock($full) $name
            set pin_early($full) [expr {($early - $at) * $time_scale - $port_early($name,$edge)}]
            set pin_late($full) [expr {($late - $at) * $time_scale - $port_late($name,$edge)}]
            set instance_pin([get_full_name [get_cells -of_objects $pin]]) $full
        }
        if {[llength $missing] > 0} {
            fail "[llength $missing] clock pins of $name without an arrival (first [lindex $missing 0])"
        }
    }
}

# sink groups
# A pin's insertion delay is taken midway between its early and late arrival,
# as sign-off takes it. It counts from the input of the tree's first buffer, so
# that the delay of the driving cell that the constraints put on the clock port
# is left out. The chip's own tree drives that pin.
array set group_pins {}
set group_order {}
proc add_to_group {group pin} {
    if {![info exists ::group_pins($group)]} {
        lappend ::group_order $group
        set ::group_pins($group) {}
    }
    lappend ::group_pins($group) $pin
}

foreach clock $clocks {
    set name [get_name $clock]
    set registers {}
    set macros {}
    foreach full [lsort [array names pin_clock]] {
        if {$pin_clock($full) ne $name} {
            continue
        }
        set instance [get_cells -of_objects [get_pins $full]]
        if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
            lappend macros $full
        } else {
            lappend registers $full
        }
    }
    if {[llength $registers] == 0} {
        fail "no registers on $name"
    }
    foreach full $registers {
        add_to_group [list $name registers] $full
    }
    foreach full $macros {
        add_to_group [list $name macros] $full
    }
}

# port registers
# Inputs count their capturing registers and outputs their launching ones,
# through enabled arcs only, so the scan path held off by case analysis is not
# followed.
foreach pattern $port_groups {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
        fail "no port matches $pattern"
    }
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set found {}
    if {[llength $inputs] > 0} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
            set instance [get_full_name [get_cells -quiet -of_objects $pin]]
            if {[info exists instance_pin($instance)]} {
                lappend found $instance_pin($instance)
            }
        }
    }
    if {[llength $outputs] > 0} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
            set full [get_full_name $pin]
            if {[info exists pin_clock($full)]} {
                lappend found $full
            }
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 0} {
        fail "no registers behind the ports $pattern"
    }
    foreach full $found {
        add_to_group [list $pin_clock($full) "ports $pattern"] $full
    }
}

# figures
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

array set register_mean {}
foreach group $group_order {
    lassign $group name kind
    if {$kind eq "registers"} {
        set register_mean($name) [mean [lmap pin $group_pins($group) {
            expr {($pin_early($pin) + $pin_late($pin)) / 2.0}
        }]]
    }
}

set report [open $report_file w]
puts $report "# clock insertion delay from the first buffer of each clock port, corner $corner, in ps"
puts $report "# netlist $netlist"
puts $report "# parasitics $spef"
puts $report "# constraints $sdc, clocks propagated"
puts $report "# liberty [join [lmap lib $libs {file tail $lib}] { }]"
foreach clock $clocks {
    set name [get_name $clock]
    puts $report [format "# %s: the edge reaches the first buffer at %.1f early, %.1f late, left out below" \
        $name $port_early($name,rise) $port_late($name,rise)]
}
puts $report [format "%-10s %-20s %6s %8s %8s %8s %7s %8s %8s %9s" \
    clock sinks count min mean max skew early late off_mean]
foreach group $group_order {
    lassign $group name kind
    set pins $group_pins($group)
    set middle [lmap pin $pins { expr {($pin_early($pin) + $pin_late($pin)) / 2.0} }]
    set low [tcl::mathfunc::min {*}$middle]
    set high [tcl::mathfunc::max {*}$middle]
    set early [tcl::mathfunc::min {*}[lmap pin $pins { set pin_early($pin) }]]
    set late [tcl::mathfunc::max {*}[lmap pin $pins { set pin_late($pin) }]]
    set offset [expr {max(abs($high - $register_mean($name)), abs($low - $register_mean($name)))}]
    set skew [expr {$high - $low}]
    puts $report [format "%-10s %-20s %6d %8.1f %8.1f %8.1f %7.1f %8.1f %8.1f %9.1f" \
        $name $kind [llength $pins] $low [mean $middle] $high $skew $early $late $offset]
}

# pins with their figures, for a closer look
puts $report "# pins: clock sinks pin early late"
foreach group $group_order {
    lassign $group name kind
    foreach pin $group_pins($group) {
        if {$kind ne "registers"} {
            puts $report [format "# pin %s {%s} %s %.1f %.1f" $name $kind $pin $pin_early($pin) $pin_late($pin)]
        }
    }
}
puts $report "# end"
close $report
puts "PASS clock_report: corner $corner, [llength $clocks] clocks, [array size pin_clock] clock pins, report in $report_file"
