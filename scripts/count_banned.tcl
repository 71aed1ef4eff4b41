# Banned cell count

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh count_banned.tcl NETLIST CELLS_DIR"
    exit 2
}
lassign $argv netlist cells_dir
source [file join [file dirname [info script]] netlist_cells.tcl]

set approved [read_names [file join $cells_dir approved_cells.txt]]
set barred [read_names [file join $cells_dir dont_use_cells.txt]]
set physical [read_names [file join $cells_dir physical_cells.txt]]
if {[dict size $approved] == 0 || [dict size $barred] == 0} {
    puts stderr "count_banned: empty cell lists in $cells_dir"
    exit 1
}

# Sort every instance into approved, physical, banned or other masters
set counts [netlist_masters $netlist]
set total 0
set banned 0
set other {}
dict for {master count} $counts {
    incr total $count
    if {[dict exists $approved $master] || [dict exists $physical $master]} continue
    if {[dict exists $barred $master] || [string match *_ASAP7_75t_* $master]} {
        puts "count_banned: $count x $master"
        incr banned $count
    } else {
        lappend other "$master $count"
    }
}
if {$total == 0} {
    puts stderr "count_banned: no instances found in $netlist"
    exit 1
}

puts "count_banned: $netlist: $total instances, $banned banned, other masters: [join $other {, }]"
exit [expr {$banned > 0}]
