# Scan shift mode of the 900 MHz grade

# Shift runs at 100 MHz in every release, so the grade keeps the release constraints.
source [file join [file dirname [info script]] ../shift.sdc]
