# Clock trees of the spare-cell tile

source flow/l4_lp_cts.tcl

# Give every memory gate a feed buffer and choose its tap on the tree and its drive so that the memory pins fall
# nearest the middle of the registers' spread at both corners. A level of the tree is about 32 ps at SS, more than
# the spread left beside the islands, so the feed's drive and flavour set the rest, and the feed also keeps the
# gate's clock pin off a long upper net. The hold repair above has left the registers as they are.
set spreads {}
foreach corner $corners {
    set arrivals [register_arrivals $corner clk_core]
    dict set spreads $corner [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set feed_masters {}
foreach drive {2 3 4} {
    foreach flavour {SL L R} {
        lappend feed_masters BUFx${drive}_ASAP7_75t_$flavour
    }
}

# Taps of each gate: the net of its nearest leaf buffer and the two nets above it
set taps {}
foreach entry $hung {
    lassign $entry gate pin leaf index
    set feed [$block findInst memory_feed_buffer_$index]
    if {$feed eq "NULL"} {
        set feed [odb::dbInst_create $block $feed_master memory_feed_buffer_$index]
        set feed_net [odb::dbNet_create $block memory_feed_$index]
        $feed_net setSigType CLOCK
        [$feed findITerm Y] connect $feed_net
        $gate setDoNotTouch 0
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $feed_net
        $gate setDoNotTouch 1
    }
    set net [[$leaf findITerm A] getNet]
    set where $gate
    set levels {}
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
        lappend levels [list $net $where]
        set where [net_driver $net]
        if {$where eq "NULL" || ![string match BUF* [[$where getMaster] getName]]} break
        set net [[$where findITerm A] getNet]
    }
    dict set taps $index $levels
}

proc hang_feed {feed net where} {
    $feed setDoNotTouch 0
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $net
    place_at $feed $where
    $feed setDoNotTouch 1
}

# Try each level for every gate at once, since the feeds barely load the tree, and each drive in turn. The feed
# stands beside the tap's buffer and drives the wire to the gate, since a tree net drawn out to the gate would
# make its registers late. The extracted wires bring the memory pins about 2 ps earlier against the registers
# than the placement estimate does, so the aim is 2 ps after the middle of the spread.
set choices {}
foreach {level side} {0 gate 1 tap 2 tap} {
    foreach entry $hung {
        lassign $entry gate pin leaf index
        set levels [dict get $taps $index]
        if {$level < [llength $levels]} {
            lassign [lindex $levels $level] net where
            hang_feed [$block findInst memory_feed_buffer_$index] $net [expr {$side eq "tap" ? $where : $gate}]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    foreach entry $hung {
        lassign $entry gate pin leaf index
        if {$level >= [llength [dict get $taps $index]]} continue
        set feed [$block findInst memory_feed_buffer_$index]
        set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
        foreach master $feed_masters {
            $feed setDoNotTouch 0
            $feed swapMaster [[ord::get_db] findMaster $master]
            $feed setDoNotTouch 1
            set score 0.0
            foreach corner $corners {
                lassign [dict get $spreads $corner] low high
                set arrival [lindex [rise_arrival $pin_name $corner clk_core] 1]
                set score [expr {max($score, abs($arrival - ($low + $high) / 2.0 - 2.0) / (($high - $low) / 2.0))}]
            }
            # Take the lowest tap that lands within three quarters of the half spread of the middle, since each level up is a longer
            # clock wire across the west band
            if {![dict exists $choices $index]} {
                dict set choices $index [list $level $side $master $score]
                continue
            }
            lassign [dict get $choices $index] kept_level kept_side kept_master kept_score
            if {($kept_score > 0.75 || $level == $kept_level) && $score < $kept_score} {
                dict set choices $index [list $level $side $master $score]
            }
        }
    }
}
foreach entry $hung {
    lassign $entry gate pin leaf index
    lassign [dict get $choices $index] level side master score
    set feed [$block findInst memory_feed_buffer_$index]
    lassign [lindex [dict get $taps $index] $level] net where
    hang_feed $feed $net [expr {$side eq "tap" ? $where : $gate}]
    $feed setDoNotTouch 0
    $feed swapMaster [[ord::get_db] findMaster $master]
    $feed setDoNotTouch 1
    puts [format "cts: %s fed from %s through %s beside the %s, %s, %.2f of the half spread from the middle" \
        [$gate getName] [[[$feed findITerm A] getNet] getName] [$feed getName] $side $master $score]
}
global_connect
detailed_placement
estimate_parasitics -placement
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

# Keep the spare flip-flops from resizing and removal, now that the tree and its hold repair have wired them
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_spares.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept == 0} {
    error "cts: no spare flip-flop to keep"
}
puts "cts: $kept spare flip-flops kept"

save_stage cts
