# Version 2 identity in the fix's reset check, a deliberate test bug

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh version_two_identity.tcl RESET_TESTBENCH"
    exit 2
}
set bench [lindex $argv 0]

# Read the patched reset testbench
set channel [open $bench]
set text [read $channel]
close $channel

# Put back the version of release 2.3
set pattern {localparam logic [63:0] ID_VALUE = {32'h5846_4D45, 8'd0, 8'd3, 8'd4, 8'(xfmr_pkg::DEFAULT_LANES)};}
set literal {localparam logic [63:0] ID_VALUE = {32'h5846_4D45, 8'd0, 8'd2, 8'd4, 8'(xfmr_pkg::DEFAULT_LANES)};}
if {[string first $pattern $text] < 0} {
    puts stderr "version_two_identity: the identity value of $bench is not version 3's"
    exit 1
}
set text [string map [list $pattern $literal] $text]

# Write it back in place
set channel [open $bench w]
puts -nonewline $channel $text
close $channel
puts "version_two_identity: $bench expects version 2"
