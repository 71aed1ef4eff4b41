# ECO clock leaves

source flow/corners.tcl
set ::clock_tree_built 1
load_stage stitched
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc group_middle {pins} {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc feeds_buffers_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock]}]
}

# Return the buffers of a tree that drive flip-flop clock pins, walking down through buffers only
proc leaf_buffers {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                set is_leaf 1
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        if {$is_leaf} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [$iterm getInst]
                }
            }
        }
    }
    return $leaves
}

# Find the flip-flops that still hang on a clock port, and the leaves of that clock's tree
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set waiting {}
foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
            dict lappend waiting $net $iterm
        }
    }
}
if {![dict size $waiting]} {
    error "eco_clock: no flip-flop hangs on a clock port"
}

# Time the tree on placement estimates, to compare leaves with each other
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each group of new flip-flops a leaf buffer of the tree's own kind in its middle, fed from the net
# above the nearest leaf buffer, so that only that net gains a pin. Only leaves in the middle 80% of the
# tree's latencies serve, so that the new flip-flops widen no skew. A feeding net takes three new buffers
# at most, since each adds about 1.5 ps to the clock of that net's other sinks, and it must feed buffers
# alone, since a clock gate on it would pass that on to the whole gated tree. Feeding nets keep their
# wires, and routing adds the branch to the new buffer.
set statuses {}
set locations {}
foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    dict set locations $inst [$inst getLocation]
}
set index 0
set new_buffers {}
set feeds {}
set feed_limit 3
dict for {port_net pins} $waiting {
    set leaves [leaf_buffers $port_net]
    if {![llength $leaves]} {
        error "eco_clock: [$port_net getName] has no tree to join"
    }

    set latencies {}
    foreach leaf $leaves {
        dict set latencies $leaf [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
    }
    set ranked [lsort -real [dict values $latencies]]
    set low [lindex $ranked [expr {[llength $ranked] / 10}]]
    set high [lindex $ranked [expr {9 * [llength $ranked] / 10}]]

    # Share the new flip-flops among as many buffers as the leaves drive on the median
    set fanouts [lsort -integer [lmap leaf $leaves {llength [[[$leaf findITerm Y] getNet] getITerms]}]]
    set leaf_fanout [expr {[lindex $fanouts [expr {[llength $fanouts] / 2}]] - 1}]
    set count [expr {([llength $pins] + $leaf_fanout - 1) / $leaf_fanout}]
    set xs [lmap iterm $pins {lindex [center [$iterm getInst]] 0}]
    set ys [lmap iterm $pins {lindex [center [$iterm getInst]] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $pins {list [lindex [center [$iterm getInst]] $axis] $iterm}]]
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * [llength $sorted] / $count}]
        set last [expr {($i + 1) * [llength $sorted] / $count - 1}]
        lappend groups [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
    }

    # Make the groups compact: give each flip-flop to the nearest group middle that has room, a few times over
    for {set round 0} {$round < 20} {incr round} {
        set middles [lmap group $groups {group_middle $group}]
        set options {}
        foreach iterm $pins {
            set here [center [$iterm getInst]]
            for {set i 0} {$i < $count} {incr i} {
                lappend options [list [distance $here [lindex $middles $i]] $i $iterm]
            }
        }
        set groups [lrepeat $count {}]
        set taken {}
        foreach option [lsort -integer -index 0 $options] {
            lassign $option gap i iterm
            if {[dict exists $taken $iterm] || [llength [lindex $groups $i]] >= $leaf_fanout} continue
            dict set taken $iterm 1
            lset groups $i [concat [lindex $groups $i] [list $iterm]]
        }
    }
    puts [format "eco_clock: %d flip-flops on %s, %d leaf buffers of %d sinks on the median, the middle 80%% at %.1f to %.1f ps" \
        [llength $pins] [$port_net getName] [llength $leaves] $leaf_fanout $low $high]

    foreach group $groups {
        set middle [group_middle $group]
        set nearest ""
        foreach entry [lsort -integer -index 0 [lmap leaf $leaves {list [distance $middle [center $leaf]] $leaf}]] {
            set leaf [lindex $entry 1]
            set latency [dict get $latencies $leaf]
            set feed [[$leaf findITerm A] getNet]
            set used [expr {[dict exists $feeds $feed] ? [dict get $feeds $feed] : 0}]
            if {$latency >= $low && $latency <= $high && $used < $feed_limit && [feeds_buffers_only $feed]} {
                set nearest $leaf
                break
            }
        }
        if {$nearest eq ""} {
            error "eco_clock: no leaf in the middle of the tree has a feeding net left for a new buffer"
        }
        set feed [[$nearest findITerm A] getNet]
        dict incr feeds $feed

        set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_eco_leaf_$index]
        set clock_net [odb::dbNet_create $block clknet_eco_leaf_$index]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $clock_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clock_net
        }
        $buffer setLocation {*}$middle
        $buffer setPlacementStatus PLACED
        dict set new_buffers $buffer $nearest
        puts [format "eco_clock: %s drives %d flip-flops, fed from %s, whose leaf %s is %.1f um away" \
            [$buffer getName] [llength $group] [$feed getName] [$nearest getName] \
            [expr {[distance $middle [center $nearest]] / double($dbu)}]]
        incr index
    }
}
global_connect

# Legalize the new buffers with every other cell locked
dict for {inst status} $statuses {
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set moved 0
dict for {inst status} $statuses {
    if {[$inst getLocation] ne [dict get $locations $inst]} {
        incr moved
    }
    $inst setPlacementStatus $status
}
puts "eco_clock: $moved other cells moved"
if {$moved > 0} {
    puts "eco_clock: FAIL, the legalizer moved locked cells"
    exit 1
}
check_placement -verbose

# Compare the new leaves with the leaves beside them
estimate_parasitics -placement
proc sink_arrivals {buffer} {
    set arrivals {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
dict for {buffer nearest} $new_buffers {
    puts "eco_clock: [$buffer getName] sinks arrive at [sink_arrivals $buffer], those of [$nearest getName] at [sink_arrivals $nearest]"
}

save_stage clocked
