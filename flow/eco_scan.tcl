# ECO scan chain stitching

source flow/setup.tcl
load_stage placed 0

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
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

proc is_buffer {inst} {
    return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

# Follow a net back through buffers, inverters and clock gates to its port, counting the inversions
proc net_root {net {through_gates 0}} {
    set inversions 0
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind what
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
        } elseif {[is_buffer $inst]} {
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

proc port_center {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Return the synchronizer of a flip-flop, since sync_bit keeps its stages in a register named chain
proc synchronizer_of {inst} {
    if {[regexp {^(.*)\.chain\\?\[([0-9]+)\\?\]} [$inst getName] -> owner stage]} {
        return $owner
    }
    return ""
}

# Return the pin that takes a chain's scan data at scan_out: the port buffer's input, or the port
proc scan_out_input {chain} {
    set bterm [$::block findBTerm "scan_out\[$chain\]"]
    lassign [driver_of [$bterm getNet]] kind driver
    if {$kind eq "pin" && [is_buffer [$driver getInst]]} {
        return [list iterm [signal_input [$driver getInst]]]
    }
    return [list bterm $bterm]
}

proc terminal_net {terminal} {
    return [[lindex $terminal 1] getNet]
}

# Walk a chain back from scan_out to scan_in, through hold buffers, and return its flip-flops in shift order
proc trace_chain {chain} {
    set net [terminal_net [scan_out_input $chain]]
    set run {}
    while 1 {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            if {$driver ne "scan_in\[$chain\]"} {
                error "eco_scan: chain $chain starts at $driver"
            }
            return $run
        }
        if {$kind ne "pin"} {
            error "eco_scan: chain $chain is open after [llength $run] flip-flops"
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[signal_input $inst] getNet]
        } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
            set run [linsert $run 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } else {
            error "eco_scan: chain $chain passes through [$inst getName]"
        }
    }
}

proc take_wire {net} {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Trace the chains of the release layout, and check them against its chain report
set domain_chains {}
set chain_count 0
foreach {clock count} $::env(SCAN_CHAINS) {
    for {set i 0} {$i < $count} {incr i} {
        dict lappend domain_chains $clock $chain_count
        incr chain_count
    }
}
set channel [open $::env(ECO_BASE_CHAINS)]
set base_report [read $channel]
close $channel
set chains {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set run [trace_chain $chain]
    set listed [regexp -all -inline -line "^flop $chain \\d+ (\\S+)\$" $base_report]
    set listed [lmap {-> name} $listed {set name}]
    if {[lmap inst $run {plain_name $inst}] ne $listed} {
        error "eco_scan: chain $chain differs from $::env(ECO_BASE_CHAINS)"
    }
    dict set chains $chain $run
    foreach inst $run {
        dict set on_chain $inst $chain
    }
}
puts "eco_scan: $chain_count chains traced, as the release chain report lists them"

# Find the scan flip-flops on no chain, and sort them by clock domain
set clock_roots {}
set domain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend scan_flops $inst
    if {[dict exists $on_chain $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_roots $clock_net]} {
        lassign [net_root $clock_net 1] root inversions
        dict set clock_roots $clock_net [expr {$inversions ? "inverted $root" : $root}]
    }
    set clock [dict get $clock_roots $clock_net]
    if {![dict exists $domain_chains $clock]} {
        error "eco_scan: new flip-flop [plain_name $inst] is clocked from $clock, which has no chains"
    }
    dict lappend domain_flops $clock $inst
}
puts "eco_scan: [tcl::mathop::+ 0 {*}[lmap {clock flops} $domain_flops {llength $flops}]] new scan flip-flops"

# Join each new SE to the scan enable net of the nearest flip-flop, as long as that net stays
# within the largest fanout of the release tree
set enable_fanout {}
foreach inst $scan_flops {
    if {![dict exists $on_chain $inst]} continue
    set net [[$inst findITerm SE] getNet]
    dict set enable_fanout $net [llength [$net getITerms]]
}
set fanout_limit [tcl::mathfunc::max {*}[dict values $enable_fanout]]
set enable_nets {}
dict for {clock flops} $domain_flops {
    foreach inst $flops {
        set here [center $inst]
        set best ""
        set best_distance inf
        dict for {other chain} $on_chain {
            set net [[$other findITerm SE] getNet]
            if {[dict get $enable_fanout $net] >= $fanout_limit} continue
            set gap [distance $here [center $other]]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        set enable [$inst findITerm SE]
        take_wire [$enable getNet]
        $enable disconnect
        $enable connect $best
        dict incr enable_fanout $best
        dict set enable_nets $best 1
    }
}
foreach net [dict keys $enable_nets] {
    lassign [net_root $net] root inversions
    if {$root ne "scan_en" || $inversions % 2} {
        error "eco_scan: scan enable net [$net getName] comes from $root"
    }
    take_wire $net
}
puts "eco_scan: new scan enables on [dict size $enable_nets] nets of the scan enable tree, none over $fanout_limit pins"

# Give each chain of a domain its share of the new flip-flops, so that lengths stay within one of each other
set quotas {}
dict for {clock indexes} $domain_chains {
    if {![dict exists $domain_flops $clock]} continue
    set old [lmap chain $indexes {llength [dict get $chains $chain]}]
    set total [expr {[tcl::mathop::+ {*}$old] + [llength [dict get $domain_flops $clock]]}]
    set count [llength $indexes]
    set longer [expr {$total % $count}]
    set rank 0
    foreach entry [lsort -integer -decreasing -index 1 [lmap chain $indexes length $old {list $chain $length}]] {
        lassign $entry chain length
        set target [expr {$total / $count + ($rank < $longer)}]
        if {$target < $length} {
            error "eco_scan: chain $chain holds $length flip-flops, over the $target that a balance needs"
        }
        dict set quotas $chain [expr {$target - $length}]
        incr rank
    }
}

# Return the stops of a chain, scan_in first and scan_out last, with the places where new flip-flops may
# go in. They go between two flip-flops of the chain, never between two stages of one synchronizer, and
# never next to a scan port, so that the port paths stay as the release layout timed them.
proc chain_stops {chain} {
    set run [dict get $::chains $chain]
    set points [list [port_center "scan_in\[$chain\]"]]
    foreach inst $run {
        lappend points [center $inst]
    }
    lappend points [port_center "scan_out\[$chain\]"]
    set open {}
    set open 0
    for {set i 1} {$i < [llength $run]} {incr i} {
        set before [synchronizer_of [lindex $run $i-1]]
        lappend open [expr {$before eq "" || $before ne [synchronizer_of [lindex $run $i]]}]
    }
    lappend open 0
    return [list $points $open]
}

# Price each new flip-flop in each chain of its domain at its cheapest place, and share them out, cheapest first
set members {}
dict for {clock flops} $domain_flops {
    set options {}
    foreach chain [dict get $domain_chains $clock] {
        lassign [chain_stops $chain] points open
        foreach inst $flops {
            set here [center $inst]
            set best inf
            for {set i 0} {$i < [llength $open]} {incr i} {
                if {![lindex $open $i]} continue
                set a [lindex $points $i]
                set b [lindex $points $i+1]
                set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
                set best [expr {min($best, $cost)}]
            }
            lappend options [list $best $chain $inst]
        }
    }
    set taken {}
    foreach option [lsort -real -index 0 $options] {
        lassign $option cost chain inst
        if {[dict exists $taken $inst] || [dict get $quotas $chain] == 0} continue
        dict set taken $inst 1
        dict incr quotas $chain -1
        dict lappend members $chain $inst
    }
}

# Order each chain's new flip-flops as a path, and put the path in where it adds least wire
set inserted {}
dict for {chain group} $members {
    lassign [chain_stops $chain] points open
    set path [list [lindex $group 0]]
    set left [lrange $group 1 end]
    while {[llength $left]} {
        set last [center [lindex $path end]]
        set next [lindex [lsort -integer -index 0 [lmap inst $left {list [distance $last [center $inst]] $inst}]] 0 1]
        lappend path $next
        set left [lsearch -all -inline -not -exact $left $next]
    }
    set first [center [lindex $path 0]]
    set last [center [lindex $path end]]
    set best [list inf 0 0]
    for {set i 0} {$i < [llength $open]} {incr i} {
        if {![lindex $open $i]} continue
        set a [lindex $points $i]
        set b [lindex $points $i+1]
        set forward [expr {[distance $a $first] + [distance $last $b] - [distance $a $b]}]
        set backward [expr {[distance $a $last] + [distance $first $b] - [distance $a $b]}]
        if {$forward < [lindex $best 0]} {
            set best [list $forward $i 0]
        }
        if {$backward < [lindex $best 0]} {
            set best [list $backward $i 1]
        }
    }
    lassign $best cost position reversed
    if {$reversed} {
        set path [lreverse $path]
    }
    foreach inst [lrange $path 0 end-1] next [lrange $path 1 end] {
        incr cost [distance [center $inst] [center $next]]
    }
    dict set inserted $chain [list $position $path $cost]
}

# Return the net on an output pin, making one when the pin is open
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Stitch each path in: its first SI takes the net that fed the flip-flop after it, and that flip-flop takes the last QN
set scan_nets 0
foreach chain [lsort -integer [dict keys $inserted]] {
    lassign [dict get $inserted $chain] position path cost
    set run [dict get $chains $chain]
    set stop [[lindex $run $position] findITerm SI]
    set net [$stop getNet]
    take_wire $net
    foreach inst $path {
        set scan_input [$inst findITerm SI]
        take_wire [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net [$inst findITerm QN] eco_scan_net_[incr scan_nets]]
        take_wire $net
    }
    $stop disconnect
    $stop connect $net
    dict set chains $chain [concat [lrange $run 0 $position-1] $path [lrange $run $position end]]
    puts [format "eco_scan: chain %2d takes %d flip-flops before flip-flop %d, %.1f um more scan wire" \
        $chain [llength $path] $position [expr {double($cost) / $dbu}]]
}

# Walk every chain again, and check the balance inside each domain
set spread_limit 1
dict for {clock indexes} $domain_chains {
    foreach chain $indexes {
        if {[lmap inst [trace_chain $chain] {$inst getName}] ne [lmap inst [dict get $chains $chain] {$inst getName}]} {
            error "eco_scan: chain $chain does not hold the flip-flops stitched into it"
        }
    }
    set lengths [lmap chain $indexes {llength [dict get $chains $chain]}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "eco_scan: $clock [llength $indexes] chains of $shortest to $longest flip-flops"
    if {$longest - $shortest > $spread_limit} {
        error "eco_scan: chains on $clock differ by more than $spread_limit"
    }
}
set unstitched [expr {[llength $scan_flops] - [tcl::mathop::+ {*}[lmap {chain run} $chains {llength $run}]]}]
if {$unstitched != 0} {
    error "eco_scan: $unstitched scan flip-flops are on no chain"
}

# Write the chain order in the format of the release report
set report [file join $reports scan_chains.txt]
set channel [open $report w]
puts $channel "# Scan chains of $::env(DESIGN_NAME), written by flow/eco_scan.tcl"
puts $channel "# chain clock length scan_in scan_out wire_um"
set total_wire 0.0
foreach chain [lsort -integer [dict keys $chains]] {
    set clock [lindex [lmap {name indexes} $domain_chains {if {$chain in $indexes} {set name} else continue}] 0]
    set run [dict get $chains $chain]
    set previous [port_center "scan_in\[$chain\]"]
    set wire 0
    foreach inst $run {
        set here [center $inst]
        incr wire [distance $previous $here]
        set previous $here
    }
    incr wire [distance $previous [port_center "scan_out\[$chain\]"]]
    set wire_um [expr {double($wire) / $dbu}]
    set total_wire [expr {$total_wire + $wire_um}]
    puts $channel [format "chain %d %s %d scan_in\[%d\] scan_out\[%d\] %.1f" $chain $clock [llength $run] $chain $chain $wire_um]
    puts [format "eco_scan: chain %2d %s %4d flip-flops, %.0f um" $chain $clock [llength $run] $wire_um]
}
puts $channel "# chain position flip-flop"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach inst [dict get $chains $chain] {
        puts $channel "flop $chain $position [plain_name $inst]"
        incr position
    }
}
close $channel
puts [format "eco_scan: %.0f um of scan wire, chains in %s" $total_wire $report]

save_stage stitched
