# Abstract read back into the placer

set work $::env(HANDOFF_WORK)
set failures {}

# Read the technology and the abstract alone, in a session of their own
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
    error "handoff_place_check: the abstract has no macro $::env(DESIGN_NAME)"
}

# Place one copy of the block in a slot with room around it
set slot [file join $work slot.v]
set channel [open $slot w]
puts $channel "module block_slot ();\n  $::env(DESIGN_NAME) u_block ();\nendmodule"
close $channel
read_verilog $slot
link_design block_slot
set block [ord::get_db_block]
set units [$block getDefUnits]
$block setDieArea [odb::new_Rect 0 0 [expr {400 * $units}] [expr {300 * $units}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Put the origin on the 0.048 um grid of M4 and M5, so that the block's pins stay on the chip's tracks
place_inst -name u_block -location {40.032 40.032} -status FIRM
set inst [$block findInst u_block]
set origin [$inst getLocation]
puts "handoff_place_check: u_block placed at [expr {[lindex $origin 0] / double($units)}] [expr {[lindex $origin 1] / double($units)}] um, [$inst getPlacementStatus]"

# Read the die and the ports of the signed-off database
set channel [open $::env(HANDOFF_PORTS)]
set ports {}
foreach line [split [string trim [read $channel]] "\n"] {
    if {[lindex $line 0] eq "die"} {
        lassign $line -> width height
    } else {
        dict set ports [lindex $line 1] [lrange $line 2 end]
    }
}
close $channel

# Compare the size
set lef_width [expr {[$master getWidth] / double($units)}]
set lef_height [expr {[$master getHeight] / double($units)}]
if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
    lappend failures "size $lef_width x $lef_height, die $width x $height"
}
if {[$master getType] ne "BLOCK"} {
    lappend failures "class [$master getType], not BLOCK"
}

# Return the shapes of a pin as {layer x0 y0 x1 y1} in um, from the block's own origin
proc pin_shapes {iterm units} {
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend shapes [list [$layer getName] \
                [format %.3f [expr {[$box xMin] / double($units)}]] [format %.3f [expr {[$box yMin] / double($units)}]] \
                [format %.3f [expr {[$box xMax] / double($units)}]] [format %.3f [expr {[$box yMax] / double($units)}]]]
        }
    }
    return $shapes
}

# Check every port: present on the placed copy, of the same direction and use, on the same layers and places
set signal_pins 0
foreach name [dict keys $ports] {
    lassign [dict get $ports $name] direction type shapes
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        lappend failures "port $name is missing"
        continue
    }
    set mterm [$iterm getMTerm]
    set expected_type [expr {$name in $::env(HANDOFF_CLOCKS) ? "CLOCK" : $type}]
    if {[$mterm getSigType] ne $expected_type} {
        lappend failures "port $name is [$mterm getSigType], not $expected_type"
    }
    if {[$mterm getIoType] ne $direction} {
        lappend failures "port $name is [$mterm getIoType], not $direction"
    }
    set found [lsort [pin_shapes $iterm $units]]
    if {$found ne [lsort $shapes]} {
        lappend failures "port $name has shapes {$found}, the database {[lsort $shapes]}"
    }
    if {$type eq "SIGNAL"} {
        incr signal_pins
    }
}
foreach mterm [$master getMTerms] {
    if {![dict exists $ports [$mterm getName]]} {
        lappend failures "pin [$mterm getName] is no port of the database"
    }
}

# Check that the block's M1 to M7 are closed over the whole die, and M8 and M9 are left to the chip
set closed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend closed [$layer getName]
    }
}
foreach layer $::env(HANDOFF_OBSTRUCTED) {
    if {$layer ni $closed} {
        lappend failures "layer $layer is not closed over the die"
    }
}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $::env(HANDOFF_OBSTRUCTED)} {
        lappend failures "layer [$layer getName] is obstructed"
    }
}

# Check the placed copy's outline
set box [$inst getBBox]
if {[$box dx] != [$master getWidth] || [$box dy] != [$master getHeight]} {
    lappend failures "the placed copy is [$box dx] x [$box dy] units"
}

# Route pairs of pins on different edges to each other, around the block, to show that the router reaches them
if {![llength $failures]} {
    set pairs 0
    foreach {first second} $::env(HANDOFF_ROUTE_PAIRS) {
        set net [odb::dbNet_create $block "pair_$pairs"]
        foreach name [list $first $second] {
            [$inst findITerm $name] connect $net
        }
        incr pairs
    }
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
    global_route
    set drc_report [file join $work place_check_drc.rpt]
    detailed_route -output_drc $drc_report
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations} {
        lappend failures "$violations router violations on the $pairs routed pairs (see $drc_report)"
    }
    foreach net [$block getNets] {
        if {[string match pair_* [$net getName]] && [$net getWire] eq "NULL"} {
            lappend failures "net [$net getName] has no wire"
        }
    }
    puts "handoff_place_check: $pairs pairs of pins routed, $violations violations"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "handoff_place_check: $failure"
    }
    puts "handoff_place_check: FAIL, [llength $failures] faults in $::env(HANDOFF_LEF)"
    exit 1
}
puts "handoff_place_check: PASS, $::env(DESIGN_NAME) ${lef_width} x ${lef_height} um placed, [dict size $ports] ports\
    ($signal_pins signals) on their layers and places, $::env(HANDOFF_OBSTRUCTED) closed, $pairs pairs routed clean"
