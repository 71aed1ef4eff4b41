# Repair and detailed placement

source flow/setup.tcl
load_stage stitched

# Repair slew, capacitance and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)

# Legalize
detailed_placement
check_placement -verbose

save_stage placed
