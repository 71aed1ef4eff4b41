# Placed timing report

source flow/setup.tcl
load_stage placed
estimate_parasitics -placement

set report [file join $reports timing.txt]
set summary [file join $reports timing_summary.txt]

# Report the worst path of each clock and the totals
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report

set channel [open $summary w]
foreach clock {clk_core clk_link} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $channel "$clock none"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $channel [format "%s %.1f %s %s" $clock $slack $start $end]
}
puts $channel [format "tns %.1f" [total_negative_slack -max]]
close $channel
puts "report: timing in $report, summary in $summary"
