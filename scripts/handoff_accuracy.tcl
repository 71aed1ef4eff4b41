# Accuracy of the timing model at the link ports and step_strobe

if {[llength $argv] < 5 || ([llength $argv] - 1) % 4 != 0} {
    puts stderr "usage: tclsh handoff_accuracy.tcl OUT.txt {CORNER FLAT.txt MODEL.txt BLOCK.txt}..."
    exit 2
}
set runs [lassign $argv out_path]
set groups {
    "link inputs" {^link_rx_valid$ {^link_rx_flit\[} ^link_tx_credit$}
    "link outputs" {^link_rx_credit$ ^link_tx_valid$ {^link_tx_flit\[}}
    "step_strobe" {^step_strobe$}
}

# Read a port slack file as {port {setup hold memory}}
proc read_slacks {path} {
    set channel [open $path]
    set lines [lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
    set slacks {}
    foreach line $lines {
        dict set slacks [lindex $line 0] [lrange $line 2 4]
    }
    return $slacks
}

proc group_ports {slacks patterns} {
    set found {}
    foreach name [dict keys $slacks] {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# Return {difference port reference other} of the largest difference of one check over the ports
proc largest {reference other ports index} {
    set best {}
    foreach name $ports {
        set expected [lindex [dict get $reference $name] $index]
        if {$expected eq "none"} continue
        if {![dict exists $other $name] || [lindex [dict get $other $name] $index] eq "none"} {
            error "handoff_accuracy: $name has no slack to compare"
        }
        set found [lindex [dict get $other $name] $index]
        set difference [expr {$found - $expected}]
        if {![llength $best] || abs($difference) > abs([lindex $best 0])} {
            set best [list $difference $name $expected $found]
        }
    }
    return $best
}

proc figure {best memories} {
    if {![llength $best]} {
        return "none"
    }
    lassign $best difference name expected found
    set mark [expr {$memories ? " (estimate)" : ""}]
    return [format "%+.1f%s at %s" $difference $mark $name]
}

set lines {}
lappend lines "Timing model against flat timing of the routed netlist with its SPEF, func mode, hand-off constraints"
lappend lines "Difference = model slack - flat slack, in ps; a positive one is optimistic."
lappend lines ""
lappend lines [format "%-8s %-13s %5s %-32s %-32s %10s %10s" corner group ports setup hold flat_setup flat_hold]
set block_lines {}
set total 0
foreach {corner flat_path model_path block_path} $runs {
    set flat [read_slacks $flat_path]
    set model [read_slacks $model_path]
    set block [read_slacks $block_path]
    foreach {group patterns} $groups {
        set ports [group_ports $flat $patterns]
        if {![llength $ports]} {
            puts stderr "handoff_accuracy: no port of $group in $flat_path"
            exit 1
        }
        set memories 0
        foreach name $ports {
            if {[lindex [dict get $flat $name] 2] eq "yes"} {
                set memories 1
            }
        }
        set setup [largest $flat $model $ports 0]
        set hold [largest $flat $model $ports 1]
        set flat_setup [tcl::mathfunc::min {*}[lsearch -all -inline -not [lmap name $ports {lindex [dict get $flat $name] 0}] none]]
        set flat_hold [tcl::mathfunc::min {*}[lsearch -all -inline -not [lmap name $ports {lindex [dict get $flat $name] 1}] none]]
        lappend lines [format "%-8s %-13s %5d %-32s %-32s %10.1f %10.1f" $corner $group [llength $ports] \
            [figure $setup $memories] [figure $hold $memories] $flat_setup $flat_hold]
        incr total [llength $ports]

        # Compare the hand-off constraints with the block's own on the same flat design
        set block_setup [largest $block $flat $ports 0]
        set block_hold [largest $block $flat $ports 1]
        lappend block_lines [format "%-8s %-13s %-32s %-32s" $corner $group [figure $block_setup $memories] [figure $block_hold $memories]]
    }
}
lappend lines ""
lappend lines "Hand-off constraints against the block's own, flat, difference = hand-off slack - own slack, in ps"
lappend lines [format "%-8s %-13s %-32s %-32s" corner group setup hold]
lappend lines {*}$block_lines

set channel [open $out_path w]
puts $channel [join $lines "\n"]
close $channel
puts "handoff_accuracy: $total port figures compared, written to $out_path"
