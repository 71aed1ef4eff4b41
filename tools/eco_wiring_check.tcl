# ECO wiring check

# laypnr's check_wiring finds opens, dead ends and rings by metal alone, such as a kept wire
# that misses the new pin of its net, which the rule check does not report.
set wiring_faults [check_wiring -verbose]
puts "eco_route: $wiring_faults wiring faults"
if {$wiring_faults > 0} {
    puts "eco_route: FAIL, the wiring has opens or dead ends"
    exit 1
}
