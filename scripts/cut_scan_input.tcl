# Netlist copy with one scan input cut

if {[llength $argv] != 5} {
    puts stderr "usage: tclsh cut_scan_input.tcl CHAIN_REPORT NETLIST CHAIN POSITION OUT_NETLIST"
    exit 2
}
lassign $argv report netlist chain position out_netlist

# Find the flip-flop at that place of the chain
set channel [open $report]
set target ""
foreach line [split [read $channel] "\n"] {
    if {[regexp "^flop $chain $position (\\S+)$" $line -> name]} {
        set target $name
    }
}
close $channel
if {$target eq ""} {
    puts stderr "cut_scan_input: $report has no flip-flop $position in chain $chain"
    exit 1
}

# Open its SI pin in a copy of the netlist
set channel [open $netlist]
set lines [split [read $channel] "\n"]
close $channel
set start [lsearch -exact [lmap line $lines {expr {[string first " \\$target " $line] >= 0}}] 1]
if {$start < 0} {
    puts stderr "cut_scan_input: $target is not in $netlist"
    exit 1
}
set cut 0
for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regsub {\.SI\([^)]*\)} $line {.SI()} line]} {
        lset lines $index $line
        set cut 1
        break
    }
    if {[string match "*;" [string trim $line]]} break
}
if {!$cut} {
    puts stderr "cut_scan_input: $target has no SI connection in $netlist"
    exit 1
}
set channel [open $out_netlist w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "cut_scan_input: SI of $target (chain $chain, flip-flop $position) left open in $out_netlist"
