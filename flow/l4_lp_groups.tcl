# Worst path of each group at the slow corner, memory gate enables included

source flow/setup.tcl
source flow/l4_lp_gates.tcl
set stage $::env(GROUP_STAGE)
set spef [file join $build $stage.spef]

# Load the wires before the constraints, so that the port budgets count from the propagated clock arrival
if {$stage in {placed stitched global_place}} {
    load_stage $stage
    estimate_parasitics -placement
    set wires "placement estimate"
} else {
    set ::clock_tree_built 1
    read_db [file join $build $stage.odb]
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    if {[file exists $spef]} {
        read_spef $spef
        set wires "extracted"
    } elseif {$stage eq "cts"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set wires "placement estimate"
    } else {
        estimate_parasitics -global_routing
        set wires "global routes"
    }
    finish_setup
    set_propagated_clock [all_clocks]
}

set report [file join $reports groups_$stage.txt]
set paths_report [file join $reports groups_${stage}_paths.txt]
file delete $paths_report
set channel [open $report w]
puts $channel "# $stage, slow corner, func mode, wires from $wires"

# Report the worst path of one group, and fail on a group that matches nothing
proc group {name args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "groups: no path for $name"
    }
    set path [lindex $paths 0]
    set line [format "%-44s %7.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $::channel $line
    puts "groups: $line"
    with_output_to_variable text [list report_checks {*}$args -path_delay max -group_path_count 1 \
        -fields {slew cap fanout} -digits 1]
    set out [open $::paths_report a]
    puts $out "=== $name"
    puts $out $text
    close $out
}

set registers [all_registers]
set recip [get_cells {u_lane_xbar.u_recip.*}]
set broadcast [get_cells {u_lane_xbar.broadcast* u_lane_xbar.recip*}]
set sequencer [get_cells {u_sched_seq.*}]
set crossbar [get_cells {u_lane_xbar.*}]
set curve [get_cells {u_curve_search.*}]
set link_inputs [get_ports {link_rx_valid link_rx_flit[*] link_tx_credit}]
set link_outputs [get_ports {link_rx_credit link_tx_valid link_tx_flit[*]}]

# Reciprocal and its broadcast
group "reciprocal" -from $recip -to $registers
group "broadcast to lanes" -from $broadcast -to [get_cells {g_lane*}]

# Inside each FMA lane
foreach lane {0 1 2 3} {
    set cells [get_cells "g_lane\\\[$lane\\\].u_lane.*"]
    group "inside lane $lane" -from $cells -to $cells
}

# Schedule word fan-out
group "schedule to lanes" -from $sequencer -to [get_cells {g_lane*}]
group "schedule to crossbar" -from $sequencer -to $crossbar

# Curve loop
group "into curve search" -from $registers -to $curve
group "curve search out" -from $curve -to $registers

# Strobe and link ports
group "strobe" -from [get_ports step_strobe]
group "link inputs" -from $link_inputs
group "link outputs" -to $link_outputs

# Enable of each memory clock gate, named by the memory pin that it clocks
set gates [memory_gates $::env(L4_LP_MEMORY_GATES)]
set enables {}
foreach {gate pin} $gates {
    set memory [string map {\\ {}} [[$pin getInst] getName]]
    regsub {\.u_macro$} $memory {} memory
    lappend enables [list "$memory/[[$pin getMTerm] getName]" [$gate getName]/ENA]
}
foreach enable [lsort -dictionary -index 0 $enables] {
    lassign $enable name pin
    group "gate $name" -to [get_pins $pin]
}

# Worst of all, and the failing endpoints by unit
group "worst of clk_core" -path_group clk_core
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    regsub {^(g_lane\[\d+\]|u_[a-z_]+)\..*$} $name {\1} unit
    if {$unit eq $name} {
        set unit "(top)"
    }
    dict incr failing $unit
}
puts $channel [format "failing endpoints %d, tns %.1f ps" [tcl::mathop::+ 0 {*}[dict values $failing]] [total_negative_slack -max]]
dict for {unit count} $failing {
    puts $channel [format "  %-22s %6d" $unit $count]
}
close $channel
puts "groups: $report"
