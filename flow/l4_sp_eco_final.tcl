# Database, parasitics and timing of the fixed layout

source flow/corners.tcl
set ::clock_tree_built 1
read_db $::env(L4_SP_ECO_EDITED)

# Write the spliced wiring of the fix's nets into the edited database
source $::env(L4_SP_ECO_WIRES)
finish_setup
set_propagated_clock [all_clocks]

# Save before extraction, which drops the router's patches
write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog [file join $build final.v]

# Time the fixed design on extracted wires
set spef [file join $build final.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_corners final
report_checks -path_delay max -group_path_count 1 -corner slow -digits 1 > [file join $reports final_timing.txt]
report_checks -path_delay min -group_path_count 1 -corner fast -digits 1 >> [file join $reports final_timing.txt]

# Worst setup and hold slack through each spare cell of the edit table
set used {}
set channel [open $::env(L4_SP_ECO_EDITS)]
while {[gets $channel line] >= 0} {
    set instance [lindex [string trim [lindex [split $line "#"] 0]] 0]
    if {[string match "u_spares.*" $instance] && $instance ni $used} {
        lappend used $instance
    }
}
close $channel
set report [open [file join $reports final_spare_paths.txt] w]
puts $report [format "%-30s %-8s %9s %9s  %s" spare corner setup_ps hold_ps endpoint]
foreach instance [lsort $used] {
    set pins [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
    foreach corner $corners {
        set late [find_timing_paths -through $pins -path_delay max -corner $corner]
        set early [find_timing_paths -through $pins -path_delay min -corner $corner]
        set setup [expr {[llength $late] ? [format %.1f [get_property [lindex $late 0] slack]] : "none"}]
        set hold [expr {[llength $early] ? [format %.1f [get_property [lindex $early 0] slack]] : "none"}]
        set endpoint [expr {[llength $late] ? [get_full_name [get_property [lindex $late 0] endpoint]] : ""}]
        set line [format "%-30s %-8s %9s %9s  %s" [string range $instance 9 end] $corner $setup $hold $endpoint]
        puts $report $line
        puts "spare path: $line"
    }
}
close $report
