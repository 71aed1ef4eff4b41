# Timing of the named risk paths

source flow/setup.tcl
set stage $::env(RISK_STAGE)
load_stage $stage
if {$stage in {placed stitched global_place}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

set report [file join $reports risk_$stage.txt]
set channel [open $report w]

# Report the worst path of one group, and fail on a group that matches nothing
proc risk {name from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "risk_report: no path for $name"
    }
    set path [lindex $paths 0]
    set line [format "%-24s %7.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $::channel $line
    puts "risk: $line"
    report_checks -from $from -to $to -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 \
        >> [file join $::reports risk_${::stage}_paths.txt]
}

file delete [file join $reports risk_${stage}_paths.txt]
set lanes [get_cells {g_lane*}]
set crossbar [get_cells {u_lane_xbar.*}]
set recip [get_cells {u_lane_xbar.u_recip.*}]
set broadcast [get_cells {u_lane_xbar.broadcast* u_lane_xbar.recip*}]
set sequencer [get_cells {u_sched_seq.*}]
set curve [get_cells {u_curve_search.*}]
set everything [all_registers]

# Reciprocal and its broadcast to the lanes
risk "reciprocal"          $recip $everything
risk "broadcast to lanes"  $broadcast $lanes

# Schedule word fan-out to the lanes, and to the crossbar that addresses the factor banks
risk "schedule to lanes"   $sequencer $lanes
risk "schedule to crossbar"  $sequencer $crossbar

# Curve loop, from the write bus to the restamp
risk "into curve search"   $everything $curve
risk "curve search out"    $curve $everything

close $channel
puts "risk_report: $report"
