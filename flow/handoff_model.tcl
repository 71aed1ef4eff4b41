# Timing model of the block at one corner and mode

set corner $::env(HANDOFF_CORNER)
# The hand-off constraints take their budgets at the corner that handoff_corner names
set ::handoff_corner $corner
set mode $::env(HANDOFF_MODE)
set corners [list $corner]
source flow/corners.tcl
source flow/handoff_ports.tcl

# Load the routed block with its extracted wires and the model's constraints
read_db [file join $::env(HANDOFF_SOURCE) final.odb]
finish_setup
set_propagated_clock [all_clocks]
read_spef -corner $corner [file join $::env(HANDOFF_SOURCE) final.spef]

# Write the model from constraints without input drivers, since the model would count the clock's driver into every arc
write_timing_model -corner $corner -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)
puts "handoff_model: $::env(HANDOFF_LIB) written"

# Time every port flat with the input drivers of the hand-off constraints added
set channel [open $::env(HANDOFF_SDC)]
foreach line [split [read $channel] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
        eval $line
    }
}
close $channel
write_port_slacks $::env(HANDOFF_FLAT) $corner
