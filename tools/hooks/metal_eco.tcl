# laypnr, metal-only ECO: trace every net for opens, shorts and dead ends
set faults [check_wiring -verbose]
puts "ECO: $faults wiring faults"
if {$faults != 0} {
    error "the ECO layout has $faults wiring faults"
}
