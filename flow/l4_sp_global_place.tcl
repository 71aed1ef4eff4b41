# Global placement around the fixed spare islands

source flow/setup.tcl
load_stage spares

# Aim the routability swelling at 90% of the routing capacity, in place of 100%.
# At 100% the placer left the top 1% of its routing estimate at 104%, and single M3, M4 and M5 gcell edges between
# the lanes and the crossbar stayed a track over the adjusted capacity in global routing.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -routability_target_rc_metric 0.9

save_stage global_place
