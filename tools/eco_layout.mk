# ECO layout hooks

# Repair on extracted wires after the ECO's detailed route, with laypnr's own routed repair
export ECO_ROUTED_REPAIR_TCL = tools/eco_routed_repair.tcl

# Check of the ECO's wiring for opens and dead ends, with laypnr's own wiring check
export ECO_WIRING_CHECK_TCL = tools/eco_wiring_check.tcl
