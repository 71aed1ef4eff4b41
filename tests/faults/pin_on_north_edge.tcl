# Pin on the north edge, a deliberate test bug

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh pin_on_north_edge.tcl LAYOUT.def PIN"
    exit 2
}
lassign $argv def_path pin

# Read the layout
set channel [open $def_path]
set def [read $channel]
close $channel
if {![regexp {DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)} $def -> die_top]} {
    puts stderr "pin_on_north_edge: no DIEAREA in $def_path"
    exit 1
}

# Find the pin's placement and the lower edge of its shape
set start [string first "\n    - $pin + NET " $def]
set end [string first ";" $def $start]
if {$start < 0 || $end < 0} {
    puts stderr "pin_on_north_edge: no pin $pin in $def_path"
    exit 1
}
set entry [string range $def $start $end]
if {![regexp {\+\s+LAYER\s+\S+\s+\(\s*-?\d+\s+(-?\d+)\s*\)} $entry -> low]
        || ![regexp {\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\S+} $entry placement x y]} {
    puts stderr "pin_on_north_edge: $pin has no placed shape in $def_path"
    exit 1
}

# Move it to the same x on the north edge, turned to face south
set north_y [expr {$die_top + $low}]
set moved [string map [list $placement "+ FIXED ( $x $north_y ) S"] $entry]
set def [string replace $def $start $end $moved]

# Write it back in place
set channel [open $def_path.part w]
puts -nonewline $channel $def
close $channel
file rename -force $def_path.part $def_path
puts "pin_on_north_edge: $pin moved from ( $x $y ) to ( $x $north_y ) on the north edge of $def_path"
