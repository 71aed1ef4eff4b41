# Constraint, macro and supply checks

source flow/setup.tcl
set stage $::env(CHECK_STAGE)
load_stage $stage

set block [ord::get_db_block]
set failures {}

# Check for unconstrained endpoints and ports without delays
set setup_report [file join $reports check_setup.txt]
check_setup -verbose > $setup_report
set channel [open $setup_report]
set setup_text [read $channel]
close $channel
if {[regexp -line {^Warning:.*} $setup_text warning]} {
    lappend failures "constraints: $warning (see $setup_report)"
}
puts "checks: constraints read, check_setup [expr {[regexp {Warning} $setup_text] ? {warns} : {is clean}}]"

# Check that every macro is fixed inside the core, on the M4 track pitch, and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set pitch [expr {round(0.048 * [$block getDefUnits])}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box yMin] % $pitch != 0} {
        lappend failures "macro $name is off the M4 track pitch"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
puts "checks: [llength $macros] macros looked at"

# Check that every supply pin is on its net and that each grid is in one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    lappend failures "$open_pins supply pins are on no net"
}
# Before legalization the cells are off their rails, so only the grid itself is checked.
set grid_options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file [file join $reports grid_$net.rpt]} message]} {
        lappend failures "supply $net: $message"
    }
}
puts "checks: supplies looked at, $open_pins supply pins open"

foreach failure $failures {
    puts "checks: FAIL $failure"
}
puts "checks: [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
