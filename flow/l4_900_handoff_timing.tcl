# Setup slack of a database at the grade's period

set corner slow
set corners [list $corner]
source flow/corners.tcl
set database [file join $::env(HANDOFF_SOURCE) final.odb]
set spef [file join $::env(HANDOFF_SOURCE) final.spef]

# Load the database and its own wires before the constraints, so that at_mean_arrival picks its
# register from the extracted clock arrivals, as in the hand-off's latency sessions
set ::clock_tree_built 1
read_db $database
read_spef -corner $corner $spef
finish_setup
set_propagated_clock [all_clocks]

# Find the worst functional setup path of clk_core
set paths [find_timing_paths -path_group clk_core -path_delay max -corner $corner -group_path_count 1]
if {![llength $paths]} {
    puts "l4_900_handoff_timing: FAIL, no setup path of clk_core in $database with $::env(SDC_FILE)"
    exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set endpoints [format "%s to %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
set period [get_property [get_clocks clk_core] period]

# Record the result beside the views' work files
set channel [open [file join $::env(HANDOFF_WORK) setup_$corner.txt] w]
puts $channel [format "%s %s clk_core period %.1f ps, setup slack %.1f ps, %s" $database $corner $period $slack $endpoints]
close $channel

# Fail on a negative slack
set result [format "clk_core (period %.1f ps) has a worst setup slack of %.1f ps at SS in %s with %s and its own SPEF, %s" \
    $period $slack $database $::env(SDC_FILE) $endpoints]
if {$slack < 0} {
    puts "l4_900_handoff_timing: FAIL, $result"
    exit 1
}
puts "l4_900_handoff_timing: PASS, $result"
