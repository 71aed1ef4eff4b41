# ECO routed timing repair

# Repair hold and setup on extracted wires, rerouting what changes; laypnr undoes a round that loses.
# Late long nets stay on their layers (-skip_layers), since moving them reroutes nets the ECO left alone.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
repair_routed_timing \
    -setup_margin $::env(SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -skip_layers \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
