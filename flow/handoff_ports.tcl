# Port slacks for the hand-off checks

# Return the worst slack of the paths and whether the worst one passes a memory, or {none 0}
proc port_slack {paths} {
    if {![llength $paths]} {
        return {none 0}
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set memory 0
    foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} {
            set memory 1
        }
    }
    return [list [format %.3f [get_property $worst slack]] $memory]
}

# Write the worst setup and hold slack of every port that is not a clock, one line a port
proc write_port_slacks {path corner} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set channel [open $path w]
    puts $channel [format "%-20s %-6s %10s %10s %s" port dir setup_ps hold_ps memory]
    set timed 0
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        dict set ports [get_full_name $port] $port
    }
    foreach name [lsort -dictionary [dict keys $ports]] {
        if {$name in $clock_ports} continue
        set port [dict get $ports $name]
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        lassign [port_slack [find_timing_paths $side $port -path_delay max -corner $corner -group_path_count 1]] setup setup_memory
        lassign [port_slack [find_timing_paths $side $port -path_delay min -corner $corner -group_path_count 1]] hold hold_memory
        set memory [expr {$setup_memory || $hold_memory ? "yes" : "no"}]
        puts $channel [format "%-20s %-6s %10s %10s %s" $name $direction $setup $hold $memory]
        if {$setup ne "none" || $hold ne "none"} {
            incr timed
        }
    }
    close $channel
    puts "handoff: $timed ports timed at $corner, written to $path"
}
