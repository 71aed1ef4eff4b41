# Memory clock gates

# Return the instance that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Find the gate in front of every memory clock pin, from the pin back through buffers to a clock gate cell.
# Return a list of gate and pin pairs (dbInst, dbITerm), and stop unless there are exactly $count gates,
# each in front of one pin.
proc memory_gates {count} {
    set block [ord::get_db_block]
    set pairs {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            set ports [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
            if {![llength $ports] || ![get_property [lindex $ports 0] is_clock]} continue

            # Walk back over buffers
            set driver [net_driver [$iterm getNet]]
            while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
                set input [[$driver findITerm A] getNet]
                set driver [expr {$input eq "NULL" ? "NULL" : [net_driver $input]}]
            }
            if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
                lappend problems "$pin_name has no clock gate in front of it"
                continue
            }
            lappend pairs $driver $iterm
        }
    }

    set gates [lsort -unique [lmap {gate pin} $pairs {$gate getName}]]
    if {[llength $gates] != [llength $pairs] / 2} {
        lappend problems "[llength $gates] gates serve [expr {[llength $pairs] / 2}] memory clock pins, so a gate is shared"
    }
    if {[llength $gates] != $count} {
        lappend problems "[llength $gates] memory clock gates found, not $count"
    }
    if {[llength $problems]} {
        foreach problem $problems {
            puts "memory_gates: $problem"
        }
        error "memory_gates: [llength $problems] problems with the memory clock gates"
    }
    return $pairs
}

# Return the early and late rising arrival of a clock at a pin in one scene
proc rise_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin in $scene"
    }
    return [list $early $late]
}

# Return the late rising arrivals of a clock at the flip-flops' clock pins in one scene
proc register_arrivals {scene clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $::env(MACROS) || [string match ICG* $master]} continue
        lappend arrivals [lindex [rise_arrival [get_full_name $pin] $scene $clock] 1]
    }
    if {![llength $arrivals]} {
        error "$clock reaches no flip-flop"
    }
    return $arrivals
}
