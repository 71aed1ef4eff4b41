# Open scan link, a deliberate test bug

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh open_scan_link.tcl CHAIN_REPORT NETLIST CHAIN POSITION"
    exit 2
}
lassign $argv report netlist chain position

# Leave the SI pin of one chain flip-flop open, in place
exec tclsh [file join [file dirname [info script]] .. .. scripts cut_scan_input.tcl] $report $netlist $chain $position $netlist.part >@ stdout 2>@ stderr
file rename -force $netlist.part $netlist
puts "open_scan_link: $netlist now has chain $chain open before flip-flop $position"
