# Timing corners

# Read the libraries by corner here, so that the common setup reads none of its own.
if {![info exists corners]} {
    set corners {slow fast}
}
set corner_libraries {slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES}
define_corners {*}$corners
set corner_files [dict create]
foreach corner $corners {
    dict set corner_files $corner $::env([dict get $corner_libraries $corner])
    foreach lib [dict get $corner_files $corner] {
        read_liberty -corner $corner $lib
    }
}
set ::env(LIB_FILES) {}
source flow/setup.tcl

# Time shift mode beside the functional one, so that hold repair also covers the scan enable and the chains
proc add_shift_mode {} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_mode shift
    set_propagated_clock [all_clocks]
    foreach corner $::corners {
        if {"shift_$corner" ni [lmap scene [get_scenes] {get_name $scene}]} {
            define_scene shift_$corner -mode shift -liberty [dict get $::corner_files $corner]
        }
    }
    set_mode func
}

# Write the worst setup and hold slack of each clock at each corner
proc report_corners {stage} {
    set path [file join $::reports ${stage}_slack.txt]
    set channel [open $path w]
    puts $channel [format "%-8s %-10s %-6s %9s" corner group check slack_ps]
    foreach corner $::corners {
        foreach group {clk_core clk_link} {
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths -path_group $group -path_delay $delay -corner $corner -group_path_count 1]
                set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
                set line [format "%-8s %-10s %-6s %9s" $corner $group $check $slack]
                puts $channel $line
                puts "$stage: $line"
            }
        }
    }
    puts $channel [format "tns_ps %.1f" [total_negative_slack -max]]
    close $channel
}
