# Pin placement

source flow/setup.tcl
load_stage macros

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Keep the link band below the history banks, their halo and a channel
lassign $::env(LINK_REGION) low_share high_share
set band_low [expr {$core_y + $low_share * $core_height}]
set band_high [expr {$core_y + $high_share * $core_height}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set bank_low [expr {double([[$inst getBBox] yMin]) / $dbu - $::env(MACRO_HALO) - $::env(PIN_CHANNEL)}]
    set band_high [expr {min($band_high, $bank_low)}]
}
puts [format "pins: link band from %.2f to %.2f um" $band_low $band_high]

# Group the ports by edge
set west {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match link_* $name] || $name eq "clk_link"} {
        lappend west $name
    } else {
        lappend south $name
    }
}

# Place the link ports west and the rest south
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $band_low $band_high]
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

# Fix the pins for the later stages
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

save_stage pins
