# Spare cells for metal-only changes

# one group's cells as {master count} pairs, its tie cells last
proc spare_group_masters {} {
    set cells {}
    set inputs 0
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach item $::env(SPARE_MIX) {
        lassign [split $item :] name count
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare master $name is not in the libraries"
        }
        lappend cells $name $count
        foreach term [$master getMTerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
                incr inputs $count
            }
        }
    }
    set ties [expr {($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
    lappend cells $::env(SPARE_TIE_LOW) $ties
    return $cells
}

proc spare_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach {name count} [spare_group_masters] {
        set master [$db findMaster $name]
        set area [expr {$area + $count * [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    return [expr {$::env(SPARE_GROUPS) * $area / $dbu / $dbu}]
}

proc spare_insert {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
    set groups $::env(SPARE_GROUPS)

    # register density
    # Flops are counted in bins, and the group sites follow them by weighted
    # k-means, so that dense logic gets more groups.
    array set weight {}
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set key [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
        if {[info exists weight($key)]} {
            incr weight($key)
        } else {
            set weight($key) 1
        }
    }
    set points {}
    foreach key [lsort -dictionary [array names weight]] {
        lassign [split $key ,] i j
        lappend points [list [expr {[$core xMin] + ($i + 0.5) * $bin}] [expr {[$core yMin] + ($j + 0.5) * $bin}] $weight($key)]
    }
    if {[llength $points] < $groups} {
        error "[llength $points] register bins for $groups spare groups"
    }

    # first sites: the heaviest bin, then each bin farthest from the sites so far, by weight
    set points [lsort -decreasing -integer -index 2 $points]
    set sites [list [lrange [lindex $points 0] 0 1]]
    while {[llength $sites] < $groups} {
        set best -1.0
        foreach point $points {
            lassign $point px py pw
            set near 1e30
            foreach site $sites {
                lassign $site sx sy
                set d [expr {abs($px - $sx) + abs($py - $sy)}]
                if {$d < $near} {
                    set near $d
                }
            }
            set score [expr {sqrt($pw) * $near}]
            if {$score > $best} {
                set best $score
                set pick [list $px $py]
            }
        }
        lappend sites $pick
    }

    # weighted k-means, a fixed number of rounds so that a rerun repeats
    set means [expr {$groups - $::env(SPARE_FAR_GROUPS)}]
    set sites [lrange $sites 0 [expr {$means - 1}]]
    for {set round 0} {$round < 30} {incr round} {
        for {set k 0} {$k < $means} {incr k} {
            set sum_x($k) 0.0
            set sum_y($k) 0.0
            set sum_w($k) 0.0
        }
        foreach point $points {
            lassign $point px py pw
            set near 1e30
            set k 0
            foreach site $sites {
                lassign $site sx sy
                set d [expr {abs($px - $sx) + abs($py - $sy)}]
                if {$d < $near} {
                    set near $d
                    set owner $k
                }
                incr k
            }
            set sum_x($owner) [expr {$sum_x($owner) + $pw * $px}]
            set sum_y($owner) [expr {$sum_y($owner) + $pw * $py}]
            set sum_w($owner) [expr {$sum_w($owner) + $pw}]
        }
        set moved {}
        for {set k 0} {$k < $means} {incr k} {
            if {$sum_w($k) > 0} {
                lappend moved [list [expr {$sum_x($k) / $sum_w($k)}] [expr {$sum_y($k) / $sum_w($k)}]]
            } else {
                lappend moved [lindex $sites $k]
            }
        }
        set sites $moved
    }

    # The means serve the dense logic, and leave the sparse edges of the
    # register area far from any group, so the last groups go to the bins
    # farthest from every site.
    while {[llength $sites] < $groups} {
        set best -1.0
        foreach point $points {
            lassign $point px py
            set near 1e30
            foreach site $sites {
                lassign $site sx sy
                set d [expr {abs($px - $sx) + abs($py - $sy)}]
                if {$d < $near} {
                    set near $d
                }
            }
            if {$near > $best} {
                set best $near
                set pick [list $px $py]
            }
        }
        lappend sites $pick
    }

    # Sites are ordered west to east in bands of 20 um from the south, so that
    # group numbers run across the die in a readable order.
    set band [expr {20 * $dbu}]
    set keyed {}
    foreach site $sites {
        lassign $site sx sy
        lappend keyed [list [expr {int(($sy - [$core yMin]) / $band)}] $sx $sy]
    }
    set sites {}
    foreach site [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend sites [lrange $site 1 2]
    }

    # Sites inside a macro, its halo or a blockage move out to the nearest
    # free edge, since detailed placement only legalizes over rows.
    set keepouts {}
    set halo [expr {round(2 * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set margin [expr {round(3 * $dbu)}]
    set free {}
    foreach site $sites {
        lassign $site sx sy
        set sx [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $sx))}]
        set sy [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $sy))}]
        # A site in a keep-out takes the nearest free point on rings of
        # growing size around it, since abutting macros leave no free edge
        # between them.
        set step [expr {round(0.54 * $dbu)}]
        for {set ring 0} {$ring < 400} {incr ring} {
            set found 0
            set d [expr {$ring * $step}]
            foreach {dx dy} [list 0 0 $d 0 -$d 0 0 $d 0 -$d $d $d -$d $d $d -$d -$d -$d] {
                set px [expr {$sx + $dx}]
                set py [expr {$sy + $dy}]
                if {$px < [$core xMin] + $margin || $px > [$core xMax] - $margin || $py < [$core yMin] + $margin || $py > [$core yMax] - $margin} {
                    continue
                }
                set inside 0
                foreach keepout $keepouts {
                    lassign $keepout x0 y0 x1 y1
                    if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
        if {!$found} {
            error "no free place near spare site [expr {$sx / $dbu}] [expr {$sy / $dbu}]"
        }
        set sx $px
        set sy $py
        lappend free [list $sx $sy]
    }

    # the groups
    # Inputs go to the group's tie cells and outputs stay open. Flops stay
    # out of the chains, and get their clock once the tree stands.
    set masters [spare_group_masters]
    set tie_fanout $::env(SPARE_TIE_FANOUT)
    set row_height [[$db findMaster $::env(SPARE_TIE_LOW)] getHeight]
    set created 0
    set group 0
    foreach site $free {
        lassign $site sx sy
        set prefix [format "%sg%02d" $::env(SPARE_PREFIX) $group]
        set insts {}
        set ties {}
        set index 0
        foreach {name count} $masters {
            set master [$db findMaster $name]
            for {set c 0} {$c < $count} {incr c} {
                if {$name eq $::env(SPARE_TIE_LOW)} {
                    set inst [odb::dbInst_create $block $master ${prefix}_tie$c]
                    lappend ties $inst
                } else {
                    set inst [odb::dbInst_create $block $master ${prefix}_$index]
                    incr index
                }
                lappend insts $inst
            }
        }

        # two rows of cells centred on the site
        set row_width [list 0 0]
        set row 0
        foreach inst $insts {
            set width [[$inst getMaster] getWidth]
            lset row_width $row [expr {[lindex $row_width $row] + $width}]
            set row [expr {1 - $row}]
        }
        set cursor [list [expr {$sx - [lindex $row_width 0] / 2}] [expr {$sx - [lindex $row_width 1] / 2}]]
        set row 0
        foreach inst $insts {
            set x [lindex $cursor $row]
            $inst setLocation [expr {int($x)}] [expr {int($sy + ($row - 1) * $row_height)}]
            $inst setPlacementStatus PLACED
            lset cursor $row [expr {$x + [[$inst getMaster] getWidth]}]
            set row [expr {1 - $row}]
        }

        # tie nets
        set tie_nets {}
        foreach tie $ties {
            set net [odb::dbNet_create $block [$tie getName]_lo]
            foreach term [$tie getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $net
                }
            }
            lappend tie_nets $net
        }
        set pin 0
        foreach inst $insts {
            if {[lsearch -exact $ties $inst] >= 0} {
                continue
            }
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $term connect [lindex $tie_nets [expr {$pin / $tie_fanout}]]
                    incr pin
                }
            }
        }
        foreach net $tie_nets {
            $net setDoNotTouch 1
        }
        # A spare flop with dont_touch stops the clock tree builder, so only
        # the gates and ties get it.
        foreach inst $insts {
            if {![regexp {^SDF} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
        incr created [llength $insts]
        incr group
    }
    global_connect
    puts "Spares: $created cells in $group groups"
}

# Clock domain of a clock net: the unit gate or clock port above it. The
# gates that synthesis adds for groups of registers, and the SRAM gates, are
# passed through, since a spare flop under one would tick only with its group.
proc spare_clock_domain {net} {
    set block [ord::get_db_block]
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $gated]
        }
        set name [string map {\\ ""} [$driver getName]]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            if {[regexp {^(g_lane\[[0-9]+\]\.u_gate|u_junction_gate)\.u_icg$} $name]} {
                return [list $name $gated]
            }
            set gated 1
            set input [$driver findITerm CLK]
        } else {
            set input ""
            foreach term [$driver getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    set input $term
                }
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return [list "" $gated]
        }
        set net [$input getNet]
    }
    error "clock net [$net getName] has no root within 64 levels"
}

# Each spare flop joins the nearest leaf net of the tree in the clock domain of
# its nearest register, so that a spare in a lane runs on the lane's gated
# clock like the logic beside it. Leaves below a synthesis gate, and leaves
# already at MAX_FANOUT loads, are left alone.
proc spare_clocks {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set net [$term getNet]
            lassign [spare_clock_domain $net] domain gated
            if {$domain eq "" || $gated} {
                continue
            }
            lassign [$inst getLocation] x y
            lappend leaves [list $x $y $net $domain]
            set loads([$net getName]) [expr {[llength [$net getITerms]] - 1}]
        }
    }
    if {[llength $leaves] == 0} {
        error "no leaf buffer of the clock tree found"
    }

    # registers with their domains
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $::env(SPARE_PREFIX)* [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $net]
    }

    set hung 0
    foreach inst [$block getInsts] {
        if {![string match $::env(SPARE_PREFIX)* [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set best 1e30
        foreach register $registers {
            lassign $register x y net
            set d [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$d < $best} {
                set best $d
                set neighbour $net
            }
        }
        set domain [lindex [spare_clock_domain $neighbour] 0]
        set best 1e30
        set nearest ""
        foreach leaf $leaves {
            lassign $leaf x y net leaf_domain
            if {$leaf_domain ne $domain || $loads([$net getName]) >= $::env(MAX_FANOUT)} {
                continue
            }
            set d [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$d < $best} {
                set best $d
                set nearest $net
            }
        }
        if {$nearest eq ""} {
            error "no leaf net of $domain with room for [$inst getName]"
        }
        [$inst findITerm CLK] connect $nearest
        incr loads([$nearest getName])
        incr hung
    }
    puts "Spares: $hung flops on leaf nets of their neighbours' clock domains"
}
