# Checks of the routed database, written as plain reports for scripts/check_layout.py
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set step [expr {[info exists ::env(CHECKS_STEP)] ? $::env(CHECKS_STEP) : "route"}]

if {[info exists ::env(CHECKS_DIR)] && $::env(CHECKS_DIR) ne ""} {
    set checks $::env(CHECKS_DIR)
} else {
    set checks [file join $build $step checks]
}
file mkdir $checks
foreach old [glob -nocomplain -directory $checks *.rpt] {
    file delete $old
}

# Every report ends with a line "end ok", or "end error MESSAGE" when the
# command behind it stopped with an error, so that a cut report is told apart
# from a clean one.
proc write_report {name lines {status ok}} {
    set channel [open [file join $::checks $name] w]
    foreach line $lines {
        puts $channel $line
    }
    puts $channel "end $status"
    close $channel
}

proc text_lines {text} {
    set lines {}
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} {
            lappend lines $line
        }
    }
    return $lines
}

# Runs a command, keeps what it prints and returns {status lines result}.
proc capture {script} {
    set ::captured ""
    if {[catch {uplevel #0 [list tee -variable ::captured $script]} result]} {
        return [list "error [string map {\n { }} $result]" [text_lines $::captured] {}]
    }
    return [list ok [text_lines $::captured] $result]
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# opening and constraints
# A name in the SDC that matches nothing is only a warning while the
# constraints are read, so the messages of opening the step are kept.
lassign [capture [list open_step $step]] status lines
lappend lines "sdc $::env(SDC)"
write_report sdc.rpt $lines $status
if {$status ne "ok"} {
    error "opening the routed database failed: $status"
}

# parasitics
# A SPEF from another run of the router leaves drivers without resistors to
# their loads, which the annotation report shows before any slack is trusted.
lassign [capture [list read_spef [file join $build $step $design.spef]]] status lines
if {$status eq "ok"} {
    lassign [capture {report_parasitic_annotation}] status annotation
    set lines [concat $lines $annotation]
}
write_report parasitics.rpt $lines $status

lassign [capture {check_setup -verbose}] status lines
write_report setup.rpt $lines $status

# Ports that check_setup finds without an input or output delay may still be
# timed by an exception (the raw resets have set_max_delay alone), so each
# port is listed with whether any constrained path starts or ends there.
set lines {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay min_max]
    } elseif {$direction eq "output"} {
        set paths [find_timing_paths -to $port -path_delay min_max]
    } else {
        continue
    }
    set timed [expr {[llength $paths] > 0 ? "timed" : "untimed"}]
    lappend lines "port [get_full_name $port] $direction $timed"
}
write_report ports.rpt $lines

# placement
lassign [capture {check_placement -verbose}] status lines
write_report placement.rpt $lines $status

# macros
# Macro corners step in whole rows and pin-layer tracks from the core's lower
# edge. A macro starts on a site unless it abuts its west neighbour, stands
# upright (R0 or MY) and has its pin edge facing a channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set channel [expr {round($::env(CHANNEL) * $dbu)}]

proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc pin_layer {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                return [$box getTechLayer]
            }
        }
    }
    error "[$master getName] has no signal pins"
}

# west or east: the side of an unmirrored master that holds its signal pins
proc pin_side {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set lines {}
foreach inst $macros {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set faults {}

    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend faults unplaced
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults outside_core
    }

    set layer [pin_layer $master]
    set pitch [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
    set y_step [expr {$row_height * $pitch / [gcd $row_height $pitch]}]
    set on_grid [expr {([$box yMin] - [$core yMin]) % $y_step == 0}]
    set abuts 0
    foreach other $macros {
        if {$other ne $inst && [[$other getBBox] xMax] == [$box xMin]} {
            set abuts 1
        }
    }
    if {!$abuts && ([$box xMin] - [$core xMin]) % $site_width != 0} {
        set on_grid 0
    }
    if {!$on_grid} {
        lappend faults off_grid
    }

    if {$orient ni {R0 MY}} {
        lappend faults orientation
    }
    set side [pin_side $master]
    if {$orient in {MY R180}} {
        set side [expr {$side eq "west" ? "east" : "west"}]
    }
    if {$side eq "west"} {
        set gap [expr {[$box xMin] - [$core xMin]}]
    } else {
        set gap [expr {[$core xMax] - [$box xMax]}]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
            set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
        }
        if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
        }
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
            lappend faults overlap:[string map {\\ {}} [$other getName]]
        }
    }
    if {$gap < $channel} {
        lappend faults pins_blocked
    }

    if {$faults eq {}} {
        set faults none
    }
    lappend lines [join [list macro $name [$master getName] $orient \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
        pins=$side channel=[um $gap] faults=[join $faults ,]]]
}
set lines [linsert $lines 0 [join [list grid [um $site_width] [um $y_step] channel [um $channel] \
    core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]]]
write_report macros.rpt $lines

# supplies
# Every supply pin of a cell or macro must be on a net of its own kind, and
# each supply net's shapes must form one grid.
set lines {}
set count 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr count
        set net [$iterm getNet]
        set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            lappend lines "unconnected $pin"
        } elseif {[$net getSigType] ne $kind} {
            lappend lines "wrong_net $pin [$net getName]"
        }
    }
}
lappend lines "supply_pins $count"
write_report supply.rpt $lines

foreach net {VDD VSS} {
    lassign [capture [list check_power_grid -net $net]] status lines
    write_report grid_$net.rpt $lines $status
}

# routing
# design_is_routed warns once for each net it finds unrouted or open. Nets of
# two or more pins without any wire are also listed straight from the database.
lassign [capture {design_is_routed -verbose}] status lines routed
set routable 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr routable
    if {[$net getWire] eq "NULL" && ![$net isConnectedByAbutment]} {
        lappend lines "unwired [string map {\\ {}} [$net getName]]"
    }
}
lappend lines "nets $routable"
lappend lines "routed $routed"
write_report routing.rpt $lines $status

# timing at each corner, in ps, on the routed parasitics
set lines {}
foreach corner $flow_corners {
    lappend lines [format "setup %s %.1f" $corner [worst_slack -max -scene $corner]]
    lappend lines [format "hold %s %.1f" $corner [worst_slack -min -scene $corner]]
}
write_report slack.rpt $lines
