# ECO fill and final database

source flow/corners.tcl
set ::clock_tree_built 1
load_stage routed
set_propagated_clock [all_clocks]
add_shift_mode
set block [ord::get_db_block]

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage final

# Time the routed design on extracted wires
set spef [file join $build final.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_corners final
report_checks -path_delay max -group_path_count 1 -corner slow -digits 1 > [file join $reports final_timing.txt]
report_checks -path_delay min -group_path_count 1 -corner fast -digits 1 >> [file join $reports final_timing.txt]

# Return the worst slack of a group in a scene, over all paths or those given by extra options
proc worst_slack {scene group delay args} {
    set slacks [lmap path [find_timing_paths -path_group $group -path_delay $delay -corner $scene -group_path_count 1 {*}$args] {
        get_property $path slack
    }]
    return [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

# Find the pins of the new logic: its outputs, and the inputs of its flip-flops
set new_outputs {}
set new_inputs {}
foreach inst [$block getInsts] {
    if {![llength [lmap pattern $::env(ECO_CELL_PATTERNS) {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} continue
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            lappend new_outputs $pin
        } elseif {$flop && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend new_inputs $pin
        }
    }
}

# Write the worst slack of every mode, corner, clock and check, over all paths and over the new logic's
set path [file join $reports eco_slack.txt]
set channel [open $path w]
puts $channel [format "%-6s %-6s %-9s %-6s %8s %8s" mode corner group check all_ps new_ps]
foreach mode {func shift} {
    foreach corner $corners {
        set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
        foreach group {clk_core clk_link} {
            foreach {check delay} {setup max hold min} {
                set all [worst_slack $scene $group $delay]
                set through [worst_slack $scene $group $delay -through $new_outputs]
                set into [worst_slack $scene $group $delay -to $new_inputs]
                set new [lindex [lsort -real [lsearch -all -inline -not -exact [list $through $into] none]] 0]
                set line [format "%-6s %-6s %-9s %-6s %8s %8s" $mode $corner $group $check $all [expr {$new eq "" ? "none" : $new}]]
                puts $channel $line
                puts "eco_final: $line"
            }
        }
    }
}
close $channel

# Return the cells of a DEF without fill, as name, master, x, y and orientation, and the wires and pins of each net, sorted
proc read_def {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    set cells [dict create]
    foreach {-> name master x y orient} [regexp -all -inline -line \
            {^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} \
            [string range $text $start $end]] {
        if {[lsearch -exact $::env(FILL_CELLS) $master] < 0} {
            dict set cells $name [list $master $x $y $orient]
        }
    }
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    set nets [dict create]
    set pins [dict create]
    foreach record [lrange [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01] 1 end] {
        set name [lindex [split $record] 0]
        set header [string range $record 0 [string first "+" $record]]
        dict set pins $name [lsort [regexp -all -inline {\( \S+ \S+ \)} $header]]
        set routed [string first "+ ROUTED" $record]
        if {$routed < 0} {
            dict set nets $name {}
            continue
        }
        set wires [string map {"+ ROUTED" NEW} [string range $record $routed end]]
        dict set nets $name [lsort [lmap line [split $wires "\n"] {string trim $line " ;"}]]
    }
    return [list $cells $nets $pins]
}

# Return the length of the wires of a net in database units
proc wire_length {wires} {
    set length 0
    foreach wire $wires {
        regsub { RECT \(.*} $wire {} wire
        set points [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $wire]
        set x ""
        set y ""
        foreach {-> next_x next_y} $points {
            if {$next_x eq "*"} {
                set next_x $x
            }
            if {$next_y eq "*"} {
                set next_y $y
            }
            if {$x ne ""} {
                incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
            }
            set x $next_x
            set y $next_y
        }
    }
    return $length
}

# Compare the cells and wires with the release layout
lassign [read_def $::env(ECO_BASE_DEF)] base_cells base_nets base_pins
lassign [read_def [file join $build final.def]] cells nets pins
set counts {added 0 removed 0 moved 0 resized 0}
set changed_cells {}
foreach {name entry} $base_cells {
    if {![dict exists $cells $name]} {
        dict incr counts removed
        lappend changed_cells "removed $name"
        continue
    }
    lassign $entry master x y orient
    lassign [dict get $cells $name] now_master now_x now_y now_orient
    if {$now_master ne $master} {
        dict incr counts resized
        lappend changed_cells "resized $name $master $now_master"
    }
    if {$now_x != $x || $now_y != $y || $now_orient ne $orient} {
        dict incr counts moved
        lappend changed_cells "moved $name ($x $y $orient) ($now_x $now_y $now_orient)"
    }
}
foreach name [dict keys $cells] {
    if {![dict exists $base_cells $name]} {
        dict incr counts added
    }
}
set nets_counts {new 0 removed 0 rerouted 0 rerouted_with_new_pins 0 untouched 0}
set lengths {base 0 eco 0 new 0 rerouted_base 0 rerouted_eco 0}
foreach {name wires} $base_nets {
    set length [wire_length $wires]
    dict incr lengths base $length
    if {![dict exists $nets $name]} {
        dict incr nets_counts removed
    } elseif {[dict get $nets $name] eq $wires} {
        dict incr nets_counts untouched
    } else {
        dict incr nets_counts rerouted
        if {[dict get $pins $name] ne [dict get $base_pins $name]} {
            dict incr nets_counts rerouted_with_new_pins
        }
        dict incr lengths rerouted_base $length
        dict incr lengths rerouted_eco [wire_length [dict get $nets $name]]
    }
}
foreach {name wires} $nets {
    set length [wire_length $wires]
    dict incr lengths eco $length
    if {![dict exists $base_nets $name]} {
        dict incr nets_counts new
        dict incr lengths new $length
    }
}
set dbu [$block getDefUnits]
set reroute_share [expr {100.0 * [dict get $nets_counts rerouted] / [dict size $base_nets]}]
set path [file join $reports eco_changes.txt]
set channel [open $path w]
puts $channel "# Changes against the release layout, fill left out"
dict for {kind count} $counts {
    puts $channel "cells_$kind $count"
}
dict for {kind count} $nets_counts {
    puts $channel "nets_$kind $count"
}
puts $channel [format "nets_rerouted_percent %.2f" $reroute_share]
dict for {kind length} $lengths {
    puts $channel [format "wire_um_%s %.1f" $kind [expr {double($length) / $dbu}]]
}
foreach line $changed_cells {
    puts $channel $line
}
close $channel
puts "eco_final: cells $counts"
puts "eco_final: nets $nets_counts, [format %.2f $reroute_share]% of the release nets rerouted"
puts [format "eco_final: wire %.0f um against %.0f um" [expr {double([dict get $lengths eco]) / $dbu}] \
    [expr {double([dict get $lengths base]) / $dbu}]]

# Stop where the ECO broke its own limits
if {[dict get $counts moved] > 0 || [dict get $counts resized] > 0} {
    puts "eco_final: FAIL, cells of the release layout moved or were resized, see $path"
    exit 1
}
if {$reroute_share > $::env(ECO_REROUTE_PERCENT)} {
    puts "eco_final: FAIL, over $::env(ECO_REROUTE_PERCENT)% of the release nets rerouted"
    exit 1
}
