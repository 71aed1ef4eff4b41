# Scan chain stitching

source flow/setup.tcl
load_stage global_place 0

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Return the port or output pin that drives a net
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none {}}
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a net back through buffers, inverters and clock gates to its port, counting the inversions
proc net_root {net {through_gates 0}} {
    set inversions 0
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind what
        if {$kind eq "port"} {
            return [list $what $inversions]
        }
        if {$kind ne "pin"} {
            break
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
            set net [[signal_input $inst] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[signal_input $inst] getNet]
            incr inversions
        } else {
            return [list "$master [$inst getName]" $inversions]
        }
    }
    return [list undriven $inversions]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Position on a Hilbert curve over a grid of 2^order squares a side
proc hilbert_index {order x y} {
    set size [expr {1 << $order}]
    set index 0
    for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Return the synchronizer and stage of a flip-flop, since sync_bit keeps its stages in a register named chain
proc synchronizer_stage {inst} {
    if {[regexp {^(.*)\.chain\\?\[([0-9]+)\\?\]} [$inst getName] -> owner stage]} {
        return [list $owner $stage]
    }
    return {}
}

proc synchronizer_of {inst} {
    return [lindex [synchronizer_stage $inst] 0]
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Put the stages of each synchronizer together in stage order, where its first stage stood
proc order_synchronizers {insts} {
    set stages {}
    foreach inst $insts {
        lassign [synchronizer_stage $inst] owner stage
        if {$owner ne ""} {
            dict set stages $owner $stage $inst
        }
    }
    set ordered {}
    foreach inst $insts {
        set owner [synchronizer_of $inst]
        if {$owner eq ""} {
            lappend ordered $inst
        } elseif {[dict exists $stages $owner]} {
            foreach stage [lsort -integer [dict keys [dict get $stages $owner]]] {
                lappend ordered [dict get $stages $owner $stage]
            }
            dict unset stages $owner
        }
    }
    return $ordered
}

# Chains of each clock domain, numbered in the order given
set chain_count 0
set domain_chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
    set indexes {}
    for {set i 0} {$i < $count} {incr i} {
        lappend indexes $chain_count
        incr chain_count
    }
    dict set domain_chains $clock $indexes
}
if {[$block findBTerm scan_en] eq "NULL"} {
    error "scan_stitch: port scan_en is missing"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $port] eq "NULL"} {
            error "scan_stitch: port $port is missing for $chain_count chains"
        }
    }
}

# Sort the scan flip-flops by clock domain, and check every scan enable
set failures {}
set domain_flops {}
set enable_pins 0
set gates 0
set clock_roots {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
        incr gates
        lassign [net_root [[$inst findITerm SE] getNet]] root inversions
        if {$root ne "scan_en" || $inversions % 2} {
            lappend failures "clock gate [plain_name $inst] has its test enable from $root, not scan_en"
        }
        incr enable_pins
        continue
    }
    if {![string match SDFH* $master_name]} {
        if {[$master isSequential] && ![$master isBlock]} {
            lappend failures "sequential cell [plain_name $inst] ($master_name) has no scan input"
        }
        continue
    }
    lassign [net_root [[$inst findITerm SE] getNet]] root inversions
    if {$root ne "scan_en" || $inversions % 2} {
        lappend failures "flip-flop [plain_name $inst] has SE from $root, not scan_en"
    }
    incr enable_pins

    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [$clock_net getName]
    if {![dict exists $clock_roots $clock_name]} {
        lassign [net_root $clock_net 1] root inversions
        dict set clock_roots $clock_name [expr {$inversions ? "inverted $root" : $root}]
    }
    set clock [dict get $clock_roots $clock_name]
    if {![dict exists $domain_chains $clock]} {
        lappend failures "flip-flop [plain_name $inst] is clocked from $clock, which has no chains"
        continue
    }
    dict lappend domain_flops $clock $inst
}
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "scan_stitch: FAIL $failure"
    }
    error "scan_stitch: [llength $failures] failures before stitching"
}
puts "scan_stitch: $enable_pins scan enables traced to scan_en, $gates of them on clock gates"

# Order each domain along a Hilbert curve over the die
set die [$block getDieArea]
set die_size [expr {max([$die dx], [$die dy])}]
set order 12
set cells [expr {1 << $order}]
set chains {}
foreach {clock indexes} $domain_chains {
    if {![dict exists $domain_flops $clock]} {
        error "scan_stitch: no flip-flop is clocked from $clock"
    }
    set keyed {}
    foreach inst [dict get $domain_flops $clock] {
        lassign [center $inst] x y
        set grid_x [expr {min($cells - 1, ($x - [$die xMin]) * $cells / $die_size)}]
        set grid_y [expr {min($cells - 1, ($y - [$die yMin]) * $cells / $die_size)}]
        lappend keyed [list [hilbert_index $order $grid_x $grid_y] [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }

    # Keep each synchronizer in one piece, so that a stage feeds only the next one in shift too
    set ordered [order_synchronizers $ordered]

    # Cut the curve into runs of nearly equal length, never inside a synchronizer
    set total [llength $ordered]
    set count [llength $indexes]
    set runs {}
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set end [expr {($i + 1) * $total / $count}]
        while {$end < $total && [synchronizer_of [lindex $ordered $end]] ne ""
               && [synchronizer_of [lindex $ordered $end]] eq [synchronizer_of [lindex $ordered [expr {$end - 1}]]]} {
            incr end
        }
        lappend runs [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }

    # Give each run the free chain whose scan pins are nearest its ends, closest pairs first
    set options {}
    for {set run_index 0} {$run_index < $count} {incr run_index} {
        set run [lindex $runs $run_index]
        set first [center [lindex $run 0]]
        set last [center [lindex $run end]]
        foreach chain $indexes {
            set scan_in [port_center $block "scan_in\[$chain\]"]
            set scan_out [port_center $block "scan_out\[$chain\]"]
            lappend options [list [expr {[distance $scan_in $first] + [distance $last $scan_out]}] $run_index $chain 0]
            lappend options [list [expr {[distance $scan_in $last] + [distance $first $scan_out]}] $run_index $chain 1]
        }
    }
    set taken_runs {}
    set taken_chains {}
    foreach option [lsort -integer -index 0 $options] {
        lassign $option cost run_index chain reversed
        if {$run_index in $taken_runs || $chain in $taken_chains} continue
        lappend taken_runs $run_index
        lappend taken_chains $chain
        set run [lindex $runs $run_index]
        if {$reversed} {
            set run [order_synchronizers [lreverse $run]]
        }
        dict set chains $chain [list $clock $run]
    }
}

# Keep synchronizer stages off the chain ends, so that scan_out never hangs on a synchronizer
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock run
    if {[synchronizer_of [lindex $run end]] eq ""} continue
    set position [expr {[llength $run] - 1}]
    while {$position >= 0 && [synchronizer_of [lindex $run $position]] ne ""} {
        incr position -1
    }
    if {$position < 0} {
        error "scan_stitch: chain $chain holds only synchronizer stages"
    }
    set moved [lindex $run $position]
    set run [linsert [lreplace $run $position $position] end $moved]
    puts "scan_stitch: chain $chain ends on [plain_name $moved] instead of a synchronizer stage"
    dict set chains $chain [list $clock $run]
}

# Check that every synchronizer stage but the last shifts into the next stage
set last_stage {}
dict for {clock insts} $domain_flops {
    foreach inst $insts {
        lassign [synchronizer_stage $inst] owner stage
        if {$owner eq ""} continue
        if {![dict exists $last_stage $owner] || $stage > [dict get $last_stage $owner]} {
            dict set last_stage $owner $stage
        }
    }
}
foreach chain [lsort -integer [dict keys $chains]] {
    set run [lindex [dict get $chains $chain] 1]
    foreach inst [lrange $run 0 end-1] next [lrange $run 1 end] {
        lassign [synchronizer_stage $inst] owner stage
        if {$owner eq "" || $stage == [dict get $last_stage $owner]} continue
        if {[synchronizer_stage $next] ne [list $owner [expr {$stage + 1}]]} {
            error "scan_stitch: chain $chain shifts [plain_name $inst] into [plain_name $next], not into the next stage"
        }
    }
}
puts "scan_stitch: [dict size $last_stage] synchronizers kept whole"

# Return the net on an output pin, making one when the pin is open
proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Stitch scan_in to the first SI, each QN to the next SI, and the last QN to scan_out
set ties {}
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock run
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set position 0
    foreach inst $run {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $block [$inst findITerm QN] "scan_chain${chain}_$position"]
        incr position
    }

    # Take scan_out off its tie, keeping the port buffer that synthesis put there
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    lassign [net_driver $port_net] kind driver
    set driver_master [expr {$kind eq "pin" ? [[[$driver getInst] getMaster] getName] : ""}]
    if {[regexp {^(BUF|HB[0-9])} $driver_master]} {
        set buffer_input [signal_input [$driver getInst]]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
    } elseif {[string match TIE* $driver_master]} {
        set tie_net $port_net
        $scan_out disconnect
        $scan_out connect $net
    } else {
        error "scan_stitch: scan_out\[$chain\] is driven by $kind $driver_master, not by a tie"
    }
    lappend ties $tie_net
}

# Remove tie cells that drive nothing now
set removed 0
foreach tie_net [lsort -unique $ties] {
    if {[llength [$tie_net getBTerms]] > 0} continue
    set loads 0
    set tie_cells {}
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tie_cells [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    foreach inst $tie_cells {
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $tie_net
}
puts "scan_stitch: $removed tie cells removed"

# Walk every chain back from scan_out to scan_in through the database
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock run
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [net_driver $net] kind driver
    if {$kind eq "pin" && [regexp {^(BUF|HB[0-9])} [[[$driver getInst] getMaster] getName]]} {
        set net [[signal_input [$driver getInst]] getNet]
    }
    foreach inst [lreverse $run] {
        if {[[$inst findITerm QN] getNet] ne $net} {
            error "scan_stitch: chain $chain is broken at [plain_name $inst]"
        }
        set net [[$inst findITerm SI] getNet]
    }
    if {[lindex [net_driver $net] 1] ne "scan_in\[$chain\]"} {
        error "scan_stitch: chain $chain does not start at scan_in\[$chain\]"
    }
}

# Check the balance inside each domain
foreach {clock indexes} $domain_chains {
    set lengths [lmap chain $indexes {llength [lindex [dict get $chains $chain] 1]}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "scan_stitch: $clock [llength $indexes] chains of $shortest to $longest flip-flops"
    if {$longest > 1.1 * $shortest} {
        error "scan_stitch: chains on $clock differ by more than 10%"
    }
}

# Write the chain order
set report [file join $reports scan_chains.txt]
set channel [open $report w]
puts $channel "# Scan chains of $::env(DESIGN_NAME), written by flow/scan_stitch.tcl"
puts $channel "# chain clock length scan_in scan_out wire_um"
set total_wire 0.0
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock run
    set previous [port_center $block "scan_in\[$chain\]"]
    set wire 0
    foreach inst $run {
        set here [center $inst]
        incr wire [distance $previous $here]
        set previous $here
    }
    incr wire [distance $previous [port_center $block "scan_out\[$chain\]"]]
    set wire_um [expr {double($wire) / $dbu}]
    set total_wire [expr {$total_wire + $wire_um}]
    puts $channel [format "chain %d %s %d scan_in\[%d\] scan_out\[%d\] %.1f" $chain $clock [llength $run] $chain $chain $wire_um]
    puts [format "scan_stitch: chain %2d %s %4d flip-flops, %.0f um" $chain $clock [llength $run] $wire_um]
}
puts $channel "# chain position flip-flop"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach inst [lindex [dict get $chains $chain] 1] {
        puts $channel "flop $chain $position [plain_name $inst]"
        incr position
    }
}
close $channel
puts [format "scan_stitch: %.0f um of scan wire, chains in %s" $total_wire $report]

save_stage stitched
