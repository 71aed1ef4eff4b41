# Clock gate enable held low

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh hold_gate_low.tcl SOURCE INSTANCE PIN OUT"
    exit 2
}
lassign $argv source instance pin out

set channel [open $source]
set text [read $channel]
close $channel

# Find the instance, by its name in the RTL or its escaped flattened name in a netlist
set name [string map {. \\. [ \\[ ] \\]} $instance]
set starts [regexp -all -inline -indices "(?:\\m|\\\\)$name\\s*\\(" $text]
if {[llength $starts] != 1} {
    puts stderr "hold_gate_low: [llength $starts] instances named $instance in $source"
    exit 1
}
set open [lindex $starts 0 1]

# Find the end of its connection list
set depth 0
for {set end $open} {$end < [string length $text]} {incr end} {
    set character [string index $text $end]
    if {$character eq "("} {
        incr depth
    } elseif {$character eq ")"} {
        incr depth -1
        if {$depth == 0} {
            break
        }
    }
}
set connections [string range $text $open $end]

# Tie the pin's connection to 0, whatever expression it held
if {![regexp -indices "\\.$pin\\s*\\(" $connections found]} {
    puts stderr "hold_gate_low: $instance has no connection of $pin"
    exit 1
}
set first [lindex $found 1]
set depth 0
for {set last $first} {$last < [string length $connections]} {incr last} {
    set character [string index $connections $last]
    if {$character eq "("} {
        incr depth
    } elseif {$character eq ")"} {
        incr depth -1
        if {$depth == 0} {
            break
        }
    }
}
set held [string replace $connections $first $last "(1'b0)"]
set text [string replace $text $open $end $held]

file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "hold_gate_low: $pin of $instance tied to 0 in $out"
