# Scan chain arguments for the shift testbench

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scan_args.tcl CHAIN_REPORT NETLIST OUT_ARGS"
    exit 2
}
lassign $argv report netlist out_args

# Read the chains from the stitching report
set channel [open $report]
set lengths {}
set listed 0
set link_mask 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> chain clock length]} {
        dict set lengths $chain $length
        if {$clock eq "clk_link"} {
            set link_mask [expr {$link_mask | (1 << $chain)}]
        }
    } elseif {[string match "flop *" $line]} {
        incr listed
    }
}
close $channel
if {[dict size $lengths] != 16} {
    puts stderr "scan_args: $report lists [dict size $lengths] chains, not 16"
    exit 1
}
set total [tcl::mathop::+ {*}[dict values $lengths]]
if {$listed != $total} {
    puts stderr "scan_args: $report lists $listed flip-flops against chain lengths of $total"
    exit 1
}

# Count the scan flip-flops of the netlist, which must all be in a chain
set channel [open $netlist]
set flops [llength [regexp -all -line -inline {^\s*SDFH\w+\s} [read $channel]]]
close $channel
if {$flops != $total} {
    puts stderr "scan_args: $netlist has $flops scan flip-flops, the chains $total"
    exit 1
}

set channel [open $out_args w]
puts $channel [format "+link_chains=%x" $link_mask]
dict for {chain length} $lengths {
    puts $channel "+length_$chain=$length"
}
close $channel
puts "scan_args: 16 chains of $total flip-flops, the same number as in $netlist"
