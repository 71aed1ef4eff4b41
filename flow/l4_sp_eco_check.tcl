# Routing rules on the fixed layout, with nothing routed

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(L4_SP_ECO_DEF)
detailed_route -check_only -output_drc $::env(L4_SP_ECO_DRC_REPORT) -verbose 1
