# Global route

source flow/corners.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
add_shift_mode
set block [ord::get_db_block]

# Keep M5 off the memories' pin edges, so that the router reaches each pin along its own M4 track.
# Where an M5 track ran over a pin column, the router fed many pins from that one track and left shorts there.
set dbu [$block getDefUnits]
set keepout [expr {round($::env(PIN_EDGE_KEEPOUT) * $dbu)}]
set m5 [[$block getTech] findLayer M5]
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
    odb::dbObstruction_create $block $m5 [expr {$edge - $keepout}] [$box yMin] [expr {$edge + $keepout}] [$box yMax]
    incr strips
}
puts "global_route: M5 kept off $strips pin edges"

# Cut the capacity of each layer as the congestion map asks
foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# Route, and stop on any overflow, with the congestion report and a DEF left for the picture.
# The router fails only on overflow of real tracks; the report also lists edges over the adjusted capacity, which fail here too.
set congestion [file join $reports congestion.rpt]
proc route_or_stop {args} {
    file delete -force $::congestion
    if {[catch {global_route -congestion_report_file $::congestion {*}$args} message]} {
        stop_on_overflow $message
    }
    if {[file exists $::congestion]} {
        set channel [open $::congestion]
        set places [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        if {$places > 0} {
            stop_on_overflow "$places gcell edges over the adjusted capacity"
        }
    }
}
proc stop_on_overflow {message} {
    write_def [file join $::build global_route_overflow.def]
    puts "global_route: FAIL, $message"
    puts "global_route: congested places in $::congestion"
    exit 1
}
route_or_stop -congestion_iterations $::env(ROUTE_ITERATIONS) -verbose
puts "global_route: no overflow"

# Repair on the global routes, rerouting what the repair moved
estimate_parasitics -global_routing
report_corners global_route_before_repair
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
route_or_stop -end_incremental
puts "global_route: no overflow after repair"

# Repair antennas where the rules find any
set antennas [check_antennas -report_file [file join $reports antennas_global_route.txt]]
puts "global_route: $antennas antenna violations"
if {$antennas > 0} {
    repair_antennas
    check_antennas -report_file [file join $reports antennas_repaired.txt]
}

check_placement -verbose
estimate_parasitics -global_routing
report_corners global_route

save_stage global_route
