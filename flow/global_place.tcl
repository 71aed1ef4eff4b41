# Global placement

source flow/setup.tcl
load_stage scan

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage global_place
