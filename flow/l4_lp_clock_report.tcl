# Memory clocks against the registers, one corner a session

set corner $::env(CLOCK_CORNER)
set corners [list $corner]
source flow/corners.tcl
source flow/l4_lp_gates.tcl
set ::clock_tree_built 1
set stage $::env(CLOCK_STAGE)
load_stage $stage
set_propagated_clock [all_clocks]

# Read the final extraction, estimate the earlier stages
switch $stage {
    cts {
        estimate_parasitics -placement
        set wires "placement estimate"
    }
    global_route {
        estimate_parasitics -global_routing
        set wires "global routes"
    }
    final {
        read_spef -corner $corner [file join $build final.spef]
        set wires "extracted"
    }
    default {
        error "l4_lp_clock_report: stage $stage is not cts, global_route or final"
    }
}

# Return the largest slew at a pin
proc worst_slew {pin} {
    with_output_to_variable text [list report_slews -corner $::corner -digits 3 $pin]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $values]} {
        error "l4_lp_clock_report: no slew at $pin in $::corner"
    }
    return [tcl::mathfunc::max {*}$values]
}

# Count the hold buffers of a netlist file
proc hold_buffers_in {netlist} {
    set count 0
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*\S+\s+hold\d+\s*\(} $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

set report [file join $reports l4_lp_clock_${stage}_$corner.txt]
set channel [open $report w]
set failures {}
proc note {line} {
    puts $::channel $line
    puts "l4_lp_clock_report: $line"
}

# Spread of the registers
set arrivals [register_arrivals $corner clk_core]
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
note [format "%s at %s, wires from %s, late rising arrival of clk_core in ps" $stage $corner $wires]
note [format "registers %d, arrival %.1f to %.1f, mean %.1f" [llength $arrivals] $low $high $mean]

# Each memory pin with its gate
set limit $::env(L4_LP_CLOCK_SLEW_PS)
set memory_arrivals {}
set memory_slews {}
puts $channel [format "%-48s %8s %8s %8s %8s %8s  %s" memory_pin gate_ps pin_ps slew_ps gate_slew buf_slew place]
foreach {gate pin} [memory_gates $::env(L4_LP_MEMORY_GATES)] {
    set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set gate_pin [$gate getName]/CLK
    set arrival [lindex [rise_arrival $pin_name $corner clk_core] 1]
    set gate_arrival [lindex [rise_arrival $gate_pin $corner clk_core] 1]
    set slew [worst_slew $pin_name]
    set gate_slew [worst_slew $gate_pin]
    set buffer_slew [worst_slew [[net_driver [$pin getNet]] getName]/A]
    lappend memory_arrivals $arrival
    lappend memory_slews $slew
    set place [expr {$arrival < $low ? "before" : $arrival > $high ? "after" : "inside"}]
    puts $channel [format "%-48s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" [string map {\\ {}} $pin_name] $gate_arrival \
        $arrival $slew $gate_slew $buffer_slew $place]

    # Judge arrival at SS and FF, slew at TT
    if {$corner in {slow fast} && $place ne "inside"} {
        lappend failures [format "%s arrives at %.1f ps, %s the registers' %.1f to %.1f ps" $pin_name $arrival \
            $place $low $high]
    }
    if {$corner eq "typical"} {
        foreach {name value} [list $pin_name $slew $gate_pin $gate_slew] {
            if {$value >= $limit} {
                lappend failures [format "%s has %.1f ps of slew, not under %s ps" $name $value $limit]
            }
        }
    }
}
note [format "memory pins %d, arrival %.1f to %.1f, mean %.1f, slew up to %.1f" [llength $memory_arrivals] \
    [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals] \
    [expr {[tcl::mathop::+ {*}$memory_arrivals] / double([llength $memory_arrivals])}] \
    [tcl::mathfunc::max {*}$memory_slews]]

# Compare the hold buffers with the reference's same stage
set own 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr own
    }
}
set reference [file join $::env(L4_LP_REFERENCE_BUILD) $stage.v]
if {[file exists $reference]} {
    set theirs [hold_buffers_in $reference]
    note [format "hold buffers %d, against %d in %s (%+d)" $own $theirs $reference [expr {$own - $theirs}]]
} else {
    note "hold buffers $own, no $reference to compare with"
}

foreach failure $failures {
    note "FAIL $failure"
}
note [expr {[llength $failures] ? "FAIL, [llength $failures] failures" : "PASS"}]
close $channel
exit [expr {[llength $failures] > 0}]
