# One cell loses its VDD pin, and one M7 strap of VSS loses the vias under it.
source flow/setup.tcl
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
        [$inst findITerm VDD] disconnect
        break
    }
}

set strap {}
foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
            set strap $box
            break
        }
    }
    if {$strap ne {}} {
        break
    }
}
foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] && [[[$box getBlockVia] getTopLayer] getName] eq "M7"
            && [$box xMin] >= [$strap xMin] && [$box xMax] <= [$strap xMax]} {
            odb::dbSBox_destroy $box
        }
    }
}

write_db [file join $build route $design.odb]
