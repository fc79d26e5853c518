# Delivered SDC of one mode and corner, written from the sign-off reading of constraints/MODE.sdc
set design $::env(DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set layout $::env(VIEW_LAYOUT)
set source_sdc constraints/$mode.sdc
set delivered $::env(VIEW_SDC)
set reference $::env(VIEW_SDC_REFERENCE)

# final layout at one corner
# Sign-off reads one corner a session, and the mean arrival that picks the
# reference pin is taken at the corners loaded, so each corner gets a session
# and a file of its own.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def [file join $layout $design.def]

# parasitics as sign-off extracts them
# The kit's via resistances are set before extracting. The router's extraction
# leaves them out, and they move the register nearest the mean. The kit gives
# them in the Liberty's unit (kohm), and setResistance takes ohms a cut.
set vias {}
set channel [open $::env(LAYER_RC)]
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    set via [lsearch -exact $words -via]
    set resistance [lsearch -exact $words -resistance]
    if {[lindex $words 0] eq "set_layer_rc" && $via > 0 && $resistance > 0} {
        dict set vias [lindex $words $via+1] [lindex $words $resistance+1]
    }
}
close $channel
if {![dict size $vias]} {
    error "$::env(LAYER_RC) gives no via resistance"
}
dict for {layer value} $vias {
    [[ord::get_db_tech] findLayer $layer] setResistance [sta::resistance_ui_sta $value]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set signoff_spef $reference.spef
write_spef $signoff_spef
read_spef $signoff_spef

# record of the constraints as read
namespace eval ::handoff {
    variable commands {}
    variable groups {
        clocks {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}
        constants {set_case_analysis set_logic_zero set_logic_one set_disable_timing}
        variation {set_timing_derate}
        boundary {set_driving_cell set_input_transition set_load}
        budgets {set_input_delay set_output_delay}
        exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups}
        limits {set_max_fanout set_max_transition set_max_capacitance}
    }
}

# A list of timer objects becomes the query that finds them by name.
proc ::handoff::text {value} {
    if {[llength $value] == 0 || ![regexp {^_[0-9a-f]+_p_\w+$} [lindex $value 0]]} {
        return $value
    }
    set names {}
    foreach object $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
            error "mixed list '$value'"
        }
        switch $type {
            Port { dict lappend names get_ports [get_full_name $object] }
            Pin { dict lappend names get_pins [get_full_name $object] }
            Instance { dict lappend names get_cells [get_full_name $object] }
            Net { dict lappend names get_nets [get_full_name $object] }
            Clock { dict lappend names get_clocks [get_name $object] }
            LibertyCell { dict lappend names get_lib_cells "[get_name [$object liberty_library]]/[get_name $object]" }
            default { error "no query for a $type" }
        }
    }
    set queries {}
    dict for {query found} $names {
        if {$query eq "get_ports"} {
            set found [buses $found]
        }
        lappend queries "\[$query \{[join $found]\}\]"
    }
    return [join $queries " "]
}

# A bus whose bits are all listed is written as NAME[*].
proc ::handoff::buses {names} {
    set result {}
    set done {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            if {$bus in $done} continue
            set bits [lsearch -all -inline -glob $names "$bus\\\[*\\\]"]
            if {[llength $bits] == [llength [get_ports "$bus\[*\]"]]} {
                lappend result "$bus\[*\]"
                lappend done $bus
                continue
            }
        }
        lappend result $name
    }
    return $result
}

# OpenSTA reads the calling frames as lists, so each wrapper line must be one.
proc ::handoff::record {group name words} {
    lappend ::handoff::commands [list $group $name [lmap word $words { text $word }]]
}

dict for {group names} $::handoff::groups {
    foreach name $names {
        rename ::$name ::handoff::real_$name
        proc ::$name {args} "
            ::handoff::record $group $name \$args
            uplevel 1 \[linsert \$args 0 ::handoff::real_$name\]
        "
    }
}

# the sign-off reading
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_CORNER) [dict get {slow SS typical TT fast FF} $corner]
source $source_sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# The reference slack is taken on the delivered SPEF, which the plain reading uses.
read_spef [file join $layout $design.spef]

# the delivered file
set channel [open $delivered w]
puts $channel "# Mode $mode of $design at the $corner corner, in ps and fF, as sign-off reads $source_sdc"
puts $channel "# on the final layout. Every command is literal. Port budgets count from the mean clock"
puts $channel "# arrival at the block's registers at this corner, which the named register clock pin"
puts $channel "# stands for."

proc ::handoff::write_group {channel group title} {
    set lines [lmap entry $::handoff::commands {
        lassign $entry kind name words
        if {$kind ne $group} continue
        join [concat $name $words]
    }]
    if {![llength $lines]} return
    puts $channel "\n# $title"
    foreach line $lines {
        puts $channel $line
    }
}

::handoff::write_group $channel clocks clocks
set propagated [lmap clock [all_clocks] { if {![$clock is_propagated]} continue; get_name $clock }]
puts $channel "set_propagated_clock \[get_clocks {$propagated}\]"
::handoff::write_group $channel constants "case analysis"
puts $channel "\n# on-chip variation"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
foreach entry $::handoff::commands {
    lassign $entry kind name words
    if {$kind eq "variation"} {
        puts $channel [join [concat $name $words]]
    }
}
::handoff::write_group $channel boundary "drivers and loads"

# budgets by clock and reference pin
set sets {}
foreach entry $::handoff::commands {
    lassign $entry kind name words
    if {$kind ne "budgets"} continue
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set at [lsearch -exact $words -reference_pin]
    set pin [expr {$at < 0 ? "" : [lindex $words $at+1]}]
    dict lappend sets [list $clock $pin] [join [concat $name $words]]
}
dict for {key lines} $sets {
    lassign $key clock pin
    if {$pin eq ""} {
        puts $channel "\n# $clock budgets, from the ideal clock edge"
    } else {
        regexp {\{(.*)\}} $pin -> pin
        puts $channel "\n# $clock budgets, from the mean register arrival ($pin)"
    }
    foreach line $lines {
        puts $channel $line
    }
}
::handoff::write_group $channel exceptions "resets and clock domain crossings"
::handoff::write_group $channel limits "design rules"
close $channel

# Each reference pin must be found again under the name written.
dict for {key lines} $sets {
    set pin [lindex $key 1]
    if {$pin ne "" && [llength [subst $pin]] != 1} {
        error "$pin does not name one pin"
    }
}

# reference for the plain reading: the constraints as read and the port slack
write_sdc -no_timestamp -digits 4 $reference.sdc
file delete $signoff_spef
set channel [open $reference.rpt w]
puts $channel "mode $mode"
puts $channel "corner $corner"
foreach key [dict keys $sets] {
    puts $channel "reference [join $key]"
}
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set pin [sta::get_port_pin [get_ports $port]]
    set direction [get_property [get_ports $port] direction]
    if {$direction ni {input output}} continue
    set slacks [lmap side {max min} {
        set value [get_property $pin slack_$side]
        expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "none"}
    }]
    puts $channel "port $port $direction [join $slacks]"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
foreach line [lrange [split $unconstrained "\n"] 1 end] {
    if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
        puts $channel "unconstrained $endpoint"
    }
}
puts $channel "end ok"
close $channel
set named [lmap key [dict keys $sets] {
    lassign $key clock pin
    expr {[regexp {\{(.*)\}} $pin -> pin] ? "$clock at $pin" : "$clock at its ideal edge"}
}]
puts "Views: [file tail $delivered] from $source_sdc at $corner, budgets of [join $named {, }]"
