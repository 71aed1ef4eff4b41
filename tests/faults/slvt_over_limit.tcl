# SLVT share over the limit, a deliberate test bug

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh slvt_over_limit.tcl NETLIST CELLS_DIR PERCENT"
    exit 2
}
lassign $argv netlist cells_dir percent
source [file join [file dirname [info script]] .. .. scripts netlist_cells.tcl]
set physical [read_names [file join $cells_dir physical_cells.txt]]

# Read the netlist
set channel [open $netlist]
set lines [split [read $channel] "\n"]
close $channel

# Find the kit logic instances, as the share check counts them
set candidates {}
set logic 0
set slvt 0
set index 0
foreach line $lines {
    if {[regexp {^\s*(([A-Za-z0-9]+)_ASAP7_75t_(\w+))\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master base flavor]
            && ![dict exists $physical $master]} {
        incr logic
        if {$flavor eq "SL"} {
            incr slvt
        } elseif {$flavor in {R L}} {
            lappend candidates $index
        }
    }
    incr index
}

# Relabel instances in netlist order until SLVT reaches the share asked for
set wanted [expr {int(ceil($percent * $logic / 100.0)) - $slvt}]
if {$wanted <= 0 || $wanted > [llength $candidates]} {
    puts stderr "slvt_over_limit: cannot bring $slvt of $logic logic instances to $percent%"
    exit 1
}
foreach index [lrange $candidates 0 $wanted-1] {
    lset lines $index [regsub {_ASAP7_75t_(R|L)(\s)} [lindex $lines $index] {_ASAP7_75t_SL\2}]
}

# Write it back in place
set channel [open $netlist.part w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file rename -force $netlist.part $netlist
puts "slvt_over_limit: $wanted more of the $logic logic instances of $netlist are SLVT, $percent% in all"
