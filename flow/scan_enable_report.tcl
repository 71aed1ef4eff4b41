# Scan enable tree report

set corner $::env(SCAN_ENABLE_CORNER)
set corners [list $corner]
source flow/corners.tcl
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
add_shift_mode
set scene shift_$corner
read_spef -corner $scene [file join $build final.spef]
set port [get_ports scan_en]

# Walk the enable tree through its buffers, hold delay cells and inverters, collecting its pins and endpoints
set block [ord::get_db_block]
set tree_pins {}
set scan_pins 0
set gate_pins 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lappend tree_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
            incr gate_pins
        } elseif {[string match SDF* $master]} {
            incr scan_pins
        } else {
            error "scan_enable_report: scan_en reaches [$inst getName] ($master)"
        }
    }
}

# Return the paths from the enable, worst first, or stop
proc enable_paths {delay count} {
    set paths [find_timing_paths -from $::port -path_delay $delay -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack -scenes $::scene]
    if {![llength $paths]} {
        error "scan_enable_report: no $delay path from scan_en in $::corner"
    }
    return $paths
}
set late_paths [enable_paths max 100000]
set setup [lindex $late_paths 0]
set hold [lindex [enable_paths min 1] 0]
if {[llength $late_paths] != $scan_pins + $gate_pins} {
    error "scan_enable_report: [llength $late_paths] timed endpoints for [expr {$scan_pins + $gate_pins}] enable pins"
}

# Find the latest arrival over every endpoint
set latest -inf
foreach path $late_paths {
    set arrival [get_property $path arrival]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name [get_property $path endpoint]]
    }
}

# Find the largest slew in the tree
set worst_slew 0.0
set slew_pin ""
foreach pin $tree_pins {
    with_output_to_variable text [list report_slews -corner $scene -digits 1 $pin]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $values]} {
        error "scan_enable_report: no slew at [get_full_name $pin]"
    }
    foreach value $values {
        if {$value > $worst_slew} {
            set worst_slew $value
            set slew_pin [get_full_name $pin]
        }
    }
}

# Write the summary
set path [file join $reports scan_enable_$corner.txt]
set channel [open $path w]
puts $channel "corner $corner"
puts $channel "endpoints [expr {$scan_pins + $gate_pins}] (scan flip-flops $scan_pins, clock gates $gate_pins), tree pins [llength $tree_pins]"
puts $channel [format "latest_arrival_ps %.1f at %s" $latest $latest_pin]
puts $channel [format "setup_slack_ps %.1f at %s" [get_property $setup slack] [get_full_name [get_property $setup endpoint]]]
puts $channel [format "hold_slack_ps %.1f at %s" [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
puts $channel [format "max_slew_ps %.1f at %s" $worst_slew $slew_pin]
close $channel
report_checks -from $port -path_delay max -scenes $scene -digits 1 -format full_clock_expanded >> $path
report_checks -from $port -path_delay min -scenes $scene -digits 1 -format full_clock_expanded >> $path
puts "scan_enable_report: [exec cat $path]"
