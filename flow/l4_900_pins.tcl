# Pin placement from release 2.0's pins

source flow/setup.tcl
load_stage macros

set block [ord::get_db_block]

# Read the signal pins of the reference, one shape each; the supply pins follow from the grid
set channel [open $::env(L4_900_PINS)]
set shapes [dict create]
foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
        error "l4_900_pins: can't read '$line' in $::env(L4_900_PINS)"
    }
    lassign $line name layer x_min y_min x_max y_max
    if {$layer ni [list $::env(PIN_LAYER_HORIZONTAL) $::env(PIN_LAYER_VERTICAL)]} continue
    if {[dict exists $shapes $name]} {
        error "l4_900_pins: $name has more than one signal shape in $::env(L4_900_PINS)"
    }
    dict set shapes $name [list $layer $x_min $y_min $x_max $y_max]
}
close $channel

# Place each port where release 2.0 has it, and stop on a port that the reference lacks
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $shapes $name]} {
        error "l4_900_pins: port $name has no pin in $::env(L4_900_PINS)"
    }
    lassign [dict get $shapes $name] layer x_min y_min x_max y_max
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
        -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
    dict unset shapes $name
    incr placed
}
if {[dict size $shapes] > 0} {
    error "l4_900_pins: the reference has pins that the netlist lacks: [dict keys $shapes]"
}
puts "l4_900_pins: $placed pins placed from $::env(L4_900_PINS)"

# Fix the pins for the later stages
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

save_stage pins
