# Clock trees

source flow/corners.tcl
load_stage placed
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Put a buffer between each port and the cells it meets, where synthesis left only a wire
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
        if {[regexp {^(BUF|INV)} [$master getName]]} continue
        set bare 1
    }
    if {!$bare} continue
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    puts "cts: buffered port [$bterm getName]"
    incr port_buffers
}

# Keep the port buffers through the repairs, since the setup repair's rebuffering took out those of the resets
if {$port_buffers > 0} {
    set_dont_touch [get_cells port_buffer_*]
}
detailed_placement

# Take the memories' clock pins off their nets
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![llength [get_property $pin clocks]]} continue
        lappend memory_clocks $iterm $net
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $memory_clocks] / 2}] memory clock pins taken off the tree"

# Build the trees
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_ARGS)

# Find the nets below a clock net that drive flip-flop clock pins
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {[string match {SDF*} $name] || [string match {DFF*} $name]} {
                set is_leaf 1
            } elseif {[string match {BUF*} $name]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Return the buffer that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Give each memory clock pin a buffer of its own beside the nearest leaf buffer, fed from the same net.
# Fed there, the buffer adds no wire to the tree, and it drives the long wire to the memory alone.
create_ndr -name memory_clock -width *2 -spacing *2
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set leaves_of [dict create]
set index 0
foreach {iterm root} $memory_clocks {
    set memory [$iterm getInst]
    set key [$root getName]
    if {![dict exists $leaves_of $key]} {
        dict set leaves_of $key [leaf_nets $root]
    }

    # Find the nearest leaf buffer
    lassign [$iterm getAvgXY] found pin_x pin_y
    set feed $root
    set location [list $pin_x $pin_y]
    set best_distance inf
    foreach leaf [dict get $leaves_of $key] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set feed [[$driver findITerm A] getNet]
            set location [list $x $y]
            set best_distance $distance
        }
    }

    # Add the buffer, and widen its wire to the memory
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block memory_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    assign_ndr -ndr memory_clock -net memory_clock_$index
    puts [format "cts: %s/%s fed from %s, %.1f um from the nearest leaf buffer" [$memory getName] \
        [[$iterm getMTerm] getName] [$feed getName] [expr {$best_distance / double($dbu)}]]
    incr index
}
global_connect
set_dont_touch [get_cells memory_clock_buffer_*]

# Read the constraints again, now that the port budgets can count from the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners cts

save_stage cts
