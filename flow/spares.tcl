# Spare cells for metal-only changes

# one group's cells as {master count} pairs, its tie cells last
# A tie cell drives at most SPARE_TIE_FANOUT inputs, the lane registers' own limit.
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
    for {set round 0} {$round < 30} {incr round} {
        for {set k 0} {$k < $groups} {incr k} {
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
        for {set k 0} {$k < $groups} {incr k} {
            if {$sum_w($k) > 0} {
                lappend moved [list [expr {$sum_x($k) / $sum_w($k)}] [expr {$sum_y($k) / $sum_w($k)}]]
            } else {
                lappend moved [lindex $sites $k]
            }
        }
        set sites $moved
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
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$sx > $x0 && $sx < $x1 && $sy > $y0 && $sy < $y1} {
                set exits [list [list [expr {$x0 - $margin}] $sy] [list [expr {$x1 + $margin}] $sy] \
                    [list $sx [expr {$y0 - $margin}]] [list $sx [expr {$y1 + $margin}]]]
                set best 1e30
                foreach exit $exits {
                    lassign $exit ex ey
                    if {$ex < [$core xMin] || $ex > [$core xMax] || $ey < [$core yMin] || $ey > [$core yMax]} {
                        continue
                    }
                    set d [expr {abs($ex - $sx) + abs($ey - $sy)}]
                    if {$d < $best} {
                        set best $d
                        set out $exit
                    }
                }
                lassign $out sx sy
            }
        }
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

# Each spare flop takes the clock of the nearest leaf buffer of the tree, so
# that a spare in a lane runs on the lane's gated clock, as the logic beside it
# does. Hung on the root before the tree, the 144 spare flops spread the
# ungated tree over the die and cost 532 more clock buffers.
proc spare_clocks {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lassign [$inst getLocation] x y
                lappend leaves [list $x $y [$term getNet]]
            }
        }
    }
    if {[llength $leaves] == 0} {
        error "no leaf buffer of the clock tree found"
    }
    set hung 0
    foreach inst [$block getInsts] {
        if {![string match $::env(SPARE_PREFIX)* [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set best 1e30
        foreach leaf $leaves {
            lassign $leaf x y net
            set d [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$d < $best} {
                set best $d
                set nearest $net
            }
        }
        [$inst findITerm CLK] connect $nearest
        incr hung
    }
    puts "Spares: $hung flops on the nearest leaf of the clock tree"
}
