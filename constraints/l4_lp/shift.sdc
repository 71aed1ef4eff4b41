# Scan shift mode of the four-lane tile with power recovery
# Shift runs at 100 MHz in every release, so this level keeps the release constraints.
source [file join [file dirname [info script]] ../shift.sdc]
