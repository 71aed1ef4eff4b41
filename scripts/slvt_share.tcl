# SLVT share

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh slvt_share.tcl NETLIST CELLS_DIR ?MAX_PERCENT?"
    exit 2
}
lassign $argv netlist cells_dir limit
if {$limit eq ""} {
    set limit 25.0
}
source [file join [file dirname [info script]] netlist_cells.tcl]
set physical [read_names [file join $cells_dir physical_cells.txt]]
if {[dict size $physical] == 0} {
    puts stderr "slvt_share: empty physical cell list in $cells_dir"
    exit 1
}

# Count kit logic instances by flavor, taps, fillers, decaps and macros aside
set logic 0
set slvt 0
dict for {master count} [netlist_masters $netlist] {
    if {![string match *_ASAP7_75t_* $master] || [dict exists $physical $master]} continue
    incr logic $count
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt $count
    }
}
if {$logic == 0} {
    puts stderr "slvt_share: no logic instances found in $netlist"
    exit 1
}

set share [expr {100.0 * $slvt / $logic}]
puts [format "slvt_share: %s: %d of %d logic instances are SLVT, %.1f%% (limit %.1f%%)" $netlist $slvt $logic $share $limit]
exit [expr {$share > $limit}]
