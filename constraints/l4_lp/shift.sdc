# Scan shift mode of the four-lane tile with gated memory clocks

# Shift runs at 100 MHz in every release, so the level keeps the release constraints.
source [file join [file dirname [info script]] ../shift.sdc]
