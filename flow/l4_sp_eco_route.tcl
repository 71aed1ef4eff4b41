# Routing of the fix's changed nets in a scratch database, where every other net is special and holds

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(L4_SP_ECO_SCRATCH)

# Keep the new wires on M2 to M4, whose vias are V1 to V3
set_routing_layers -signal M2-M7
global_route -guide_file $::env(L4_SP_ECO_SCRATCH_OUT).guides -congestion_report_file $::env(L4_SP_ECO_SCRATCH_OUT).congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(L4_SP_ECO_SCRATCH_OUT).drc.rpt \
    -droute_end_iter $::env(L4_SP_ECO_ROUTE_ITERATIONS) -no_timing -verbose 1

write_def $::env(L4_SP_ECO_SCRATCH_OUT).def
