# Clock tree report

set corners {slow typical fast}
source flow/corners.tcl
set ::clock_tree_built 1
set stage $::env(CLOCK_STAGE)
load_stage $stage
set_propagated_clock [all_clocks]

# Extract a routed stage, estimate the others
if {$stage in {routed final}} {
    set spef [file join $build $stage.spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# Return the early and late rising arrival of the clock at a pin
proc rise_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_report: no rising arrival of $clock at [get_full_name $pin] in $corner"
    }
    return [list $early $late]
}

# Return the largest slew at a pin
proc worst_slew {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $values]} {
        error "clock_report: no slew at [get_full_name $pin] in $corner"
    }
    return [tcl::mathfunc::max {*}$values]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set report [file join $reports clock_$stage.txt]
set channel [open $report w]
puts $channel "# Clock trees of the $stage stage, in ps: latency is the late rising arrival at the clock pins"
puts $channel [format "%-8s %-9s %-8s %6s %8s %8s %8s %7s %9s" corner clock sinks count min mean max skew max_slew]

# Measure every clock at every corner
foreach corner $corners {
    foreach clock {clk_core clk_link} {
        set groups {flops {} gates {} memories {}}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {$master ni $::env(MACROS)} {
                dict lappend groups flops $pin
            }
        }
        foreach cell [get_cells -hierarchical *] {
            set master [get_property $cell ref_name]
            if {$master in $::env(MACROS)} {
                set group memories
            } elseif {[string match ICG* $master]} {
                set group gates
            } else {
                continue
            }
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
                    dict lappend groups $group $pin
                }
            }
        }
        if {![llength [dict get $groups flops]]} {
            error "clock_report: $clock reaches no flip-flop"
        }
        dict for {group pins} $groups {
            if {![llength $pins]} continue
            set latencies {}
            set slews {}
            foreach pin $pins {
                lappend latencies [lindex [rise_arrival $pin $corner $clock] 1]
                lappend slews [worst_slew $pin $corner]
            }
            set low [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set line [format "%-8s %-9s %-8s %6d %8.1f %8.1f %8.1f %7.1f %9.1f" $corner $clock $group [llength $pins] \
                $low [mean $latencies] $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
            puts $channel $line
            puts "clock_report: $line"
        }
    }
}

# Add the timer's own skew, which counts uncertainty and reconvergence
puts $channel ""
foreach corner $corners {
    with_output_to_variable text [list report_clock_skew -corner $corner -digits 1]
    puts $channel "# report_clock_skew at $corner"
    puts $channel $text
}
close $channel
puts "clock_report: written to $report"
