# Clock trees with gated memory clocks

source flow/corners.tcl
source flow/l4_lp_gates.tcl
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

# Find the memory clock gates and take them off the clock net.
# The tree builder balances the branch behind a gate against the free ones, and only coarsely, so each gate is
# hung on the register tree once the tree is built.
set gates [memory_gates $::env(L4_LP_MEMORY_GATES)]
foreach {gate pin} $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {[net_driver [$pin getNet]] ne $gate || [llength [$output getITerms]] != 2} {
        error "cts: [$gate getName] must drive [[$pin getInst] getName] alone before the tree is built"
    }
    [$gate findITerm CLK] disconnect
}
puts "cts: [expr {[llength $gates] / 2}] memory clock gates taken off the tree"

# Build the trees
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_ARGS)

# Find the buffers below a clock net that drive flip-flop clock pins
proc leaf_buffers {net} {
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
        set driver [net_driver $net]
        if {$is_leaf && $driver ne "NULL"} {
            lappend leaves $driver
        }
    }
    return $leaves
}

# Place a cell on top of another one, for the legalizer to set beside it
proc place_at {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Hang each gate beside the leaf buffer nearest its memory pin, fed from that buffer's input net, which gains a load
# and no wire, with a kept buffer beside it that drives the wide wire to the memory.
# The gate and its buffer take the SLVT flavour: from the leaf buffer's input net they take about 20 ps more than
# a leaf buffer and its wire, and the fast flavour takes about 11 ps of that off.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set root [[$block findBTerm clk_core] getNet]
set leaves [leaf_buffers $root]
create_ndr -name memory_clock -width *2 -spacing *2
set hung {}
set index 0
foreach {gate pin} $gates {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest NULL
    set best_distance inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set nearest $leaf
            set best_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "cts: clk_core has no leaf buffer"
    }

    # Put the buffer between the gate and the memory, on a new net with the wide rule
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block memory_clock_$index]
    $clock_net setSigType CLOCK
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $pin disconnect
    $pin connect $clock_net
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $clock_net
    assign_ndr -ndr memory_clock -net memory_clock_$index

    # Feed the gate
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
    place_at $gate $nearest
    place_at $buffer $nearest
    lappend hung [list $gate $pin $nearest $index]
    puts [format "cts: %s for %s/%s fed from %s, %.1f um from the nearest leaf buffer" [$gate getName] \
        [[$pin getInst] getName] [[$pin getMTerm] getName] [[[$nearest findITerm A] getNet] getName] \
        [expr {$best_distance / double($dbu)}]]
    incr index
}

global_connect
detailed_placement

# Read the constraints again, now that the port budgets can count from the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
set_propagated_clock [all_clocks]
add_shift_mode

# Feed the gates of memories that arrive after the registers' spread at SS or FF from one level further up, each
# through a small buffer beside the upper buffer, and repeat until none is late that can still be raised.
# A gate's clock pin takes 2.1 fF, and eight gates on the history banks' upper net delayed the registers below it
# by 17 ps, so the upper net gets the small buffer's 0.5 fF and the gate stays where it stood.
set feed_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set raised {}
proc raise_late_gates {} {
    global hung corners raised block feed_master
    while 1 {
        estimate_parasitics -placement
        set late {}
        foreach corner $corners {
            set latest [tcl::mathfunc::max {*}[register_arrivals $corner clk_core]]
            foreach entry $hung {
                lassign $entry gate pin leaf index
                set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
                set arrival [lindex [rise_arrival $pin_name $corner clk_core] 1]
                if {$arrival <= $latest || $entry in $late} continue
                puts [format "cts: %s arrives at %.1f ps at %s, after the registers' %.1f ps" $pin_name $arrival \
                    $corner $latest]
                lappend late $entry
            }
        }

        set moved 0
        foreach entry $late {
            lassign $entry gate pin leaf index
            set upper [net_driver [[$leaf findITerm A] getNet]]
            if {$index in $raised || $upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} {
                puts "cts: [$gate getName] can't be fed from further up"
                continue
            }
            set feed [odb::dbInst_create $block $feed_master memory_feed_buffer_$index]
            set feed_net [odb::dbNet_create $block memory_feed_$index]
            $feed_net setSigType CLOCK
            [$feed findITerm A] connect [[$upper findITerm A] getNet]
            [$feed findITerm Y] connect $feed_net
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $feed_net
            place_at $feed $upper
            set_dont_touch [get_cells [$feed getName]]
            lappend raised $index
            incr moved
            puts "cts: [$gate getName] fed from [[[$upper findITerm A] getNet] getName] through [$feed getName]"
        }
        if {$moved == 0} {
            return
        }
        global_connect
        detailed_placement
    }
}
raise_late_gates
set_dont_touch [get_cells memory_clock_buffer_*]

# Repair setup at the slow corner, which moves the tree's arrivals too, and look at the memories again before the
# hold repair, which depends on their arrival
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
raise_late_gates
puts "cts: [llength $raised] memory clock gates fed from one level further up"
set_dont_touch [get_cells [lmap {gate pin} $gates {$gate getName}]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Show where the memories arrive against the registers
foreach corner $corners {
    set arrivals [register_arrivals $corner clk_core]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    foreach entry $hung {
        lassign $entry gate pin leaf index
        set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
        set arrival [lindex [rise_arrival $pin_name $corner clk_core] 1]
        set place [expr {$arrival < $low ? "before" : $arrival > $high ? "after" : "inside"}]
        puts [format "cts: %-6s %-52s %7.1f ps, %s the registers' %.1f to %.1f ps" $corner $pin_name $arrival \
            $place $low $high]
    }
}
report_clock_skew -digits 1
report_corners cts

save_stage cts
