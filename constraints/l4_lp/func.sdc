# Functional mode of the four-lane tile with power recovery
# Release 2.0's clocks, budgets and test controls, unchanged: the memory clock gates follow scan_en like every other gate.
source [file join [file dirname [info script]] ../func.sdc]
