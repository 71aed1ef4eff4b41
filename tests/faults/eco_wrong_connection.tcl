# One ECO connection taken from the wrong slot, a deliberate test bug

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh eco_wrong_connection.tcl NETLIST INSTANCE PIN DONOR_INSTANCE"
    exit 2
}
lassign $argv netlist instance pin donor

set channel [open $netlist]
set text [read $channel]
close $channel

# Find the net on the donor's pin, then put it on the instance's pin
proc pin_net {text instance pin} {
    set start [string first " $instance " $text]
    if {$start < 0} {
        error "eco_wrong_connection: no instance $instance"
    }
    set end [string first ";" $text $start]
    if {![regexp -start $start -indices "\\.$pin\\((\[^)\]*)\\)" $text match net]} {
        error "eco_wrong_connection: no pin $pin on $instance"
    }
    if {[lindex $net 1] > $end} {
        error "eco_wrong_connection: no pin $pin on $instance"
    }
    return $net
}
set donor_range [pin_net $text $donor $pin]
set donor_net [string range $text {*}$donor_range]
set range [pin_net $text $instance $pin]
set old_net [string range $text {*}$range]
set text [string replace $text {*}$range $donor_net]

set channel [open $netlist.part w]
puts -nonewline $channel $text
close $channel
file rename -force $netlist.part $netlist
puts "eco_wrong_connection: $instance/$pin moved from $old_net to $donor_net in $netlist"
