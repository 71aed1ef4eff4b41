# Three-lane identity in the derivative's reset check, a deliberate test bug

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh three_lane_identity.tcl RESET_TESTBENCH"
    exit 2
}
set bench [lindex $argv 0]

# Read the patched reset testbench
set channel [open $bench]
set text [read $channel]
close $channel

# Put back the literal of release 1.1, which holds three lanes
set pattern {localparam logic [63:0] ID_VALUE = {32'h5846_4D45, 8'd0, 8'd2, 8'd4, 8'(xfmr_pkg::DEFAULT_LANES)};}
set literal {localparam logic [63:0] ID_VALUE = 64'h5846_4D45_0002_0403;}
if {[string first $pattern $text] < 0} {
    puts stderr "three_lane_identity: the identity value of $bench does not read the package"
    exit 1
}
set text [string map [list $pattern $literal] $text]

# Write it back in place
set channel [open $bench w]
puts -nonewline $channel $text
close $channel
puts "three_lane_identity: $bench expects 0x58464D45_00020403"
