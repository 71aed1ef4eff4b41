# Timing corners

# Read the libraries by corner here, so that the common setup reads none of its own.
if {![info exists corners]} {
    set corners {slow fast}
}
set corner_libraries {slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([dict get $corner_libraries $corner]) {
        read_liberty -corner $corner $lib
    }
}
set ::env(LIB_FILES) {}
source flow/setup.tcl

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
