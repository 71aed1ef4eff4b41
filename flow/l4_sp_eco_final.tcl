# Database, parasitics and timing of the fixed layout

source flow/corners.tcl
set ::clock_tree_built 1
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(L4_SP_ECO_DEF)
finish_setup
set_propagated_clock [all_clocks]

# Save before extraction, which drops the router's patches
write_db [file join $build final.odb]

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
