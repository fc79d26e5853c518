# Bank J2 slides 1 um west into J1, off the site grid, and E1 is turned upside down.
source flow/setup.tcl
read_db $::env(ROUTED_DB)

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            $inst setPlacementStatus PLACED
            return $inst
        }
    }
    error "no macro matches $pattern"
}

set bank [find_macro *u_j2.u_ram]
lassign [$bank getLocation] x y
$bank setLocation [expr {$x - 1000}] $y

set bank [find_macro *u_e1.u_ram]
$bank setOrient R180

write_db [file join $build route $design.odb]
