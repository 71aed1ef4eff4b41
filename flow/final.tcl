# Fill and final database

source flow/corners.tcl
set ::clock_tree_built 1
load_stage routed
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage final

# Time the routed design on extracted wires
set spef [file join $build final.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_corners final
report_checks -path_delay max -group_path_count 1 -corner slow -digits 1 > [file join $reports final_timing.txt]
report_checks -path_delay min -group_path_count 1 -corner fast -digits 1 >> [file join $reports final_timing.txt]
