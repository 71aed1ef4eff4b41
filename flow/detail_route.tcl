# Detailed route

source flow/corners.tcl
set ::clock_tree_built 1
load_stage global_route
set_propagated_clock [all_clocks]
add_shift_mode

# Route on the signal layers, with the threads of the setup
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc [file join $reports route_violations.txt] -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Repair timing on the extracted wires, where the tool layer gives a script for it
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
    source $::env(ROUTED_REPAIR_TCL)
}

# Remove the pin edge strips, which only steered the router
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Check the final wires afresh, and stop on any violation, with a DEF left for the picture
set violations_report [file join $reports route_check.txt]
drt::check_drc -output_file $violations_report
if {![file exists $violations_report]} {
    puts "detail_route: FAIL, the check wrote no report"
    exit 1
}
set channel [open $violations_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "detail_route: $violations violations"
if {$violations > 0} {
    write_def [file join $build routed_violations.def]
    puts "detail_route: FAIL, see $violations_report"
    exit 1
}

# Check antennas on the routed wires
set antennas [check_antennas -report_file [file join $reports antennas_routed.txt]]
puts "detail_route: $antennas antenna violations"
if {$antennas > 0} {
    exit 1
}

report_corners routed

save_stage routed
