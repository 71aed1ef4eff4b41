# Abstract, netlists and port list of the signed-off block

source flow/setup.tcl
read_db [file join $::env(HANDOFF_SOURCE) final.odb]
set block [ord::get_db_block]
set work $::env(HANDOFF_WORK)
set out $::env(HANDOFF_DIR)

# Write the abstract with every occupied layer closed, which the next step trims to M1 to M7
write_abstract_lef -bloat_occupied_layers [file join $work abstract_raw.lef]

# Write the netlist for timing without taps, fillers and decaps, and the one for LVS with them and the supplies
set channel [open $::env(PHYSICAL_CELLS)]
set physical [split [string trim [read $channel]] "\n"]
close $channel
set present {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getName] in $physical} {
            lappend present [$cell getName]
        }
    }
}
write_verilog -remove_cells $present [file join $out $::env(DESIGN_NAME).v]
write_verilog -include_pwr_gnd [file join $out $::env(DESIGN_NAME)_pg.v]
puts "handoff_views: netlists written, [llength $present] physical cell masters left out of the timing netlist"

# List the die and every port with its shapes, in um, for the read-back checks
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set channel [open [file join $work ports.txt] w]
puts $channel [format "die %.3f %.3f" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [format %.3f [expr {[$box xMin] / $units}]] [format %.3f [expr {[$box yMin] / $units}]] \
                [format %.3f [expr {[$box xMax] / $units}]] [format %.3f [expr {[$box yMax] / $units}]]]
        }
    }
    if {![llength $shapes]} {
        error "handoff_views: port [$bterm getName] has no pin shape"
    }
    puts $channel [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
    incr count
}
close $channel
puts "handoff_views: $count ports listed"
