# ECO routing and repair

source flow/corners.tcl
set ::clock_tree_built 1
load_stage clocked
set_propagated_clock [all_clocks]
add_shift_mode
set block [ord::get_db_block]

proc is_new_logic {inst} {
    foreach pattern $::env(ECO_CELL_PATTERNS) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc bare_nets {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Hold every cell but the new logic: dont_touch and locked, so that repair only adds cells or sizes new ones
set statuses {}
set held {}
foreach inst [$block getInsts] {
    dict set statuses $inst [list [$inst getPlacementStatus] [$inst getLocation]]
    if {[is_new_logic $inst]} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

# Hold the nets that kept their wires too, so that repair buffers only nets that are routed anew
set held_nets {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco_route: [bare_nets] nets to route, [llength $held] cells and [llength $held_nets] nets held for the repair"

# Route the changed nets globally, around the wires that stay
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners eco_global_route_before_repair

# Repair the new paths on the global routes, rerouting what the repair adds
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]
estimate_parasitics -global_routing
report_corners eco_global_route

# Route in detail; the router keeps the sound wires and routes the rest
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
puts "eco_route: [bare_nets] nets to route in detail"
detailed_route -output_drc [file join $reports eco_route_violations.txt] -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Repair timing on the extracted wires, where the tool layer gives a script for it
if {[info exists ::env(ECO_ROUTED_REPAIR_TCL)] && $::env(ECO_ROUTED_REPAIR_TCL) ne ""} {
    source $::env(ECO_ROUTED_REPAIR_TCL)
}

# Check that no held cell moved, then give every cell its status back
set moved 0
dict for {inst entry} $statuses {
    lassign $entry status location
    if {[$inst getLocation] ne $location && ![is_new_logic $inst]} {
        incr moved
    }
    $inst setPlacementStatus $status
}
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
puts "eco_route: $moved held cells moved"
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $statuses $inst]} {
        dict incr added [[$inst getMaster] getName]
    }
}
puts "eco_route: repair added [tcl::mathop::+ 0 {*}[dict values $added]] cells: $added"
if {$moved > 0} {
    puts "eco_route: FAIL, repair or legalization moved held cells"
    exit 1
}
check_placement -verbose

# Check the final wires afresh, and stop on any violation
set violations_report [file join $reports eco_route_check.txt]
drt::check_drc -output_file $violations_report
if {![file exists $violations_report]} {
    puts "eco_route: FAIL, the check wrote no report"
    exit 1
}
set channel [open $violations_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco_route: $violations violations"
if {$violations > 0} {
    write_def [file join $build routed_violations.def]
    puts "eco_route: FAIL, see $violations_report"
    exit 1
}

# Check the wiring for opens, where the tool layer gives a script for it
if {[info exists ::env(ECO_WIRING_CHECK_TCL)] && $::env(ECO_WIRING_CHECK_TCL) ne ""} {
    source $::env(ECO_WIRING_CHECK_TCL)
}

# Check antennas on the routed wires
set antennas [check_antennas -report_file [file join $reports eco_antennas.txt]]
puts "eco_route: $antennas antenna violations"
if {$antennas > 0} {
    exit 1
}

report_corners eco_routed

save_stage routed
