# Hand-off views of bts for one mode and corner: Liberty, and LEF, netlist and SPEF once
set step $::env(VIEW_STEP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
set ::clock_tree_built 1
set ::timing_model_view 1
source flow/setup.tcl
open_step $step
read_spef [file join $build $step $design.spef]

# design-wide derates of the mode
# A model arc stands for cells and wires alike, so the mode must derate both
# by the same factor.
proc mode_derates {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set pattern {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$}
    set derates {}
    foreach {line side kind factor} [regexp -all -inline -line $pattern $text] {
        dict set derates $side $kind $factor
    }
    foreach side {early late} {
        if {![dict exists $derates $side cell] || ![dict exists $derates $side net]
            || [dict get $derates $side cell] != [dict get $derates $side net]} {
            error "$sdc has no single design-wide $side derate on cells and wires"
        }
        lappend factors [dict get $derates $side cell]
    }
    return $factors
}

# Delay arcs with the sign-off derate
# The writer derates the model's checks but not its delay arcs, so the delay
# tables of every clock-to-output and port-to-port arc are scaled here, early
# arcs (those with an sdf_cond) by the early factor and the others by the late
# one. Slew tables stay as written, because a derate scales delays only.
proc derate_delay_arcs {path early late} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set factor ""
    set scaling 0
    set tables 0
    set result {}
    foreach line $lines {
        if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set factor ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge|combinational)\s*;} $line]} {
            set factor $late
        } elseif {$factor ne "" && [regexp {^\s*sdf_cond\s*:} $line]} {
            set factor $early
        } elseif {$factor ne "" && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
            set scaling 1
        }
        if {$scaling && [regexp {^(\s*(?:values\s*\(\s*)?)"([^"]*)"(.*)$} $line -> head figures tail]} {
            set figures [lmap figure [split $figures ,] {format %.2f [expr {$figure * $factor}]}]
            set line "$head\"[join $figures ,]\"$tail"
            if {[string match {*)*} $tail]} {
                set scaling 0
                incr tables
            }
        }
        lappend result $line
    }
    set channel [open $path w]
    puts -nonewline $channel [join $result \n]
    close $channel
    return $tables
}

set folder $::env(VIEW_DIR)
file mkdir $folder
set library ${design}_${mode}_$corner
write_timing_model -library_name $library [file join $folder $library.lib]
lassign [mode_derates $::env(SDC)] early late
set tables [derate_delay_arcs [file join $folder $library.lib] $early $late]
puts "Views: $library.lib, $tables delay tables derated by $early early and $late late"

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
    write_verilog [file join $folder $design.v]
    file copy -force [file join $build $step $design.spef] [file join $folder $design.spef]
}
