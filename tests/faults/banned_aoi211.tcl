# Banned AOI211, a deliberate test bug

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh banned_aoi211.tcl NETLIST"
    exit 2
}
set netlist [lindex $argv 0]

# Read the netlist
set channel [open $netlist]
set text [read $channel]
close $channel

# Swap the first AOI21x1 for an AOI211x1 with C tied low, which keeps its function
if {![regsub {\n(\s*)AOI21x1_ASAP7_75t_R(\s+\S+\s*\()} $text "\n\\1AOI211x1_ASAP7_75t_R\\2.C(1'b0),\n    " text]} {
    puts stderr "banned_aoi211: no AOI21x1_ASAP7_75t_R in $netlist"
    exit 1
}

# Write it back in place
set channel [open $netlist.part w]
puts -nonewline $channel $text
close $channel
file rename -force $netlist.part $netlist
puts "banned_aoi211: one AOI21x1_ASAP7_75t_R of $netlist is now AOI211x1_ASAP7_75t_R"
