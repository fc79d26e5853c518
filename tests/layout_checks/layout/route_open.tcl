# One net loses its wire, and a mirrored inverter leaves its pins' wires open.
source flow/setup.tcl
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] >= 3 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        break
    }
}

array set mirror {R0 MY MY R0 MX R180 R180 MX}
foreach inst [$block getInsts] {
    if {[string match INVx2_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setOrient $mirror([$inst getOrient])
        break
    }
}

write_db [file join $build route $design.odb]
