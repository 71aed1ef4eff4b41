# Floorplan and scan target check

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh check_floorplan.tcl LAYOUT.def FLOORPLAN_SUMMARY ?legal?"
    exit 2
}
lassign $argv def_path summary_path legal
set legal [expr {$legal eq "legal"}]
foreach name {LEF_FILES MACROS CORE_UTILIZATION CORE_ASPECT MACRO_HALO PIN_CHANNEL STACK_GAP LINK_REGION
              MIN_ROW_WIDTH SIGNAL_LAYERS CLOCK_LAYERS SUPPLY_PIN_LAYERS PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL} {
    if {![info exists ::env($name)]} {
        puts stderr "check_floorplan: setting $name is missing, so run the check through make"
        exit 1
    }
}

set failures 0
proc result {ok text} {
    if {$ok} {
        puts "check_floorplan: pass  [string trim $text]"
    } else {
        puts "check_floorplan: FAIL  [string trim $text]"
        incr ::failures
    }
}

# Read the cell sizes from the LEF views
set sizes [dict create]
foreach lef $::env(LEF_FILES) {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set macro ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set sizes $macro [list $width $height]
            set macro ""
        }
    }
}

# Read the layout
set channel [open $def_path]
set def [read $channel]
close $channel
regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $def -> dbu
regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def -> die_x0 die_y0 die_x1 die_y1

proc section {def name} {
    set start [string first "\n$name " $def]
    set end [string first "\nEND $name" $def $start]
    if {$start < 0 || $end < 0} {
        puts stderr "check_floorplan: no $name section"
        exit 1
    }
    set body [string range $def [string first ";" $def $start]+1 $end-1]
    return [split $body ";"]
}

set cells {}
set macros {}
foreach entry [section $def COMPONENTS] {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $entry -> name master]} continue
    if {![regexp {\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> status x y orient]} {
        lappend cells [list $name $master UNPLACED 0 0 N]
        continue
    }
    set record [list $name $master $status $x $y $orient]
    if {$master in $::env(MACROS)} {
        lappend macros $record
    } else {
        lappend cells $record
    }
}

set rows {}
foreach {-> x y count step} [regexp -all -inline {\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)} $def] {
    lappend rows [list $x $y [expr {$count * $step}]]
}

set pins {}
foreach entry [section $def PINS] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    if {[regexp {\+\s+USE\s+(POWER|GROUND)} $entry]} continue
    set layer ""
    regexp {\+\s+LAYER\s+(\S+)} $entry -> layer
    if {[regexp {\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> x y]} {
        lappend pins [list [string map {\\ {}} $name] $layer $x $y]
    } else {
        lappend pins [list [string map {\\ {}} $name] $layer "" ""]
    }
}

# Work out the core from the rows
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows {expr {[lindex $row 0] + [lindex $row 2]}}]]
set row_height [expr {round([lindex [dict get $sizes TAPCELL_ASAP7_75t_L] 1] * $dbu)}]
set core_y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] + $row_height}]

# Read the derived core size
set channel [open $summary_path]
set summary [dict create {*}[read $channel]]
close $channel
set core_width [dict get $summary core_width_um]
set core_height [dict get $summary core_height_um]

# Box of a placed cell in dbu
proc box {record} {
    lassign $record name master status x y orient
    lassign [dict get $::sizes $master] width height
    if {$orient in {E W FE FW}} {
        lassign [list $width $height] height width
    }
    return [list $x $y [expr {$x + round($width * $::dbu)}] [expr {$y + round($height * $::dbu)}]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Outline
set aspect [expr {double($core_width) / $core_height}]
result [expr {abs($aspect - $::env(CORE_ASPECT)) < 0.03}] [format "core aspect %.3f against %.2f" $aspect $::env(CORE_ASPECT)]
# The die is the outline that the chip top tiles and the abstract gives: 3:2 within 0.5%
set die_aspect [expr {double($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {abs($die_aspect / 1.5 - 1.0) <= 0.005}] \
    [format "die aspect %.4f (%s x %s um) against 1.5 within 0.5%%" $die_aspect [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]]]
result [expr {$core_x0 >= $die_x0 && $core_y0 >= $die_y0 && $core_x1 <= $die_x1 && $core_y1 <= $die_y1}] "rows lie inside the die"

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set unplaced 0
foreach record $cells {
    lassign $record name master status
    if {$status eq "UNPLACED"} {
        incr unplaced
    }
    if {![dict exists $sizes $master]} continue
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    lassign [dict get $sizes $master] width height
    set cell_area [expr {$cell_area + $width * $height}]
}
set macro_area 0.0
foreach record $macros {
    lassign [dict get $sizes [lindex $record 1]] width height
    set macro_area [expr {$macro_area + $width * $height}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target $::env(CORE_UTILIZATION)

# The target holds on the routed design. Before routing, the clock trees and repairs are still to add
# 2 to 3 points, so a placed design may lie up to 5 points below the target but not above it.
set nets_body [string range $def [string first "\nNETS " $def] end]
set routed [regexp {\+\s+ROUTED\s+M[1-7]\s} $nets_body]
if {$routed} {
    set low [expr {$target - 1.0}]
    set high [expr {$target + 1.0}]
    set stage routed
} else {
    set low [expr {$target - 5.0}]
    set high [expr {$target + 0.5}]
    set stage "not routed"
}
result [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um), %s, within %.1f%% to %.1f%%" \
        $utilization $cell_area $macro_area $core_width $core_height $stage $low $high]
result [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Macros: count, fixed, inside the core, no overlap
set by_master [dict create]
foreach record $macros {
    dict lappend by_master [lindex $record 1] $record
}
set expected {fakeram_256x64 2 fakeram_256x128 1 fakeregfile_64x64 4 fakeregfile_128x64 4}
dict for {master count} $expected {
    set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
    result [expr {$found == $count}] "$found of $count $master"
}
set loose {}
set outside {}
set off_track {}
foreach record $macros {
    lassign $record name master status x y orient
    lassign [box $record] x0 y0 x1 y1
    if {$status ni {FIXED FIRM}} {
        lappend loose $name
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend outside $name
    }
    if {$y0 % round(0.048 * $dbu) != 0} {
        lappend off_track $name
    }
}
result [expr {[llength $loose] == 0}] "macros fixed [join $loose {, }]"
result [expr {[llength $outside] == 0}] "macros inside the core [join $outside {, }]"
result [expr {[llength $off_track] == 0}] "macros on the M4 track pitch [join $off_track {, }]"
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        if {[overlap [box [lindex $macros $i]] [box [lindex $macros $j]]]} {
            result 0 "[lindex $macros $i 0] overlaps [lindex $macros $j 0]"
        }
    }
}

# Orientation and pin side: R0 faces west, MY east
proc facing {record} {
    return [expr {[lindex $record 5] eq "FN" ? "east" : ([lindex $record 5] eq "N" ? "west" : "other")}]
}
proc centre_x {record} {
    lassign [box $record] x0 y0 x1 y1
    return [expr {($x0 + $x1) / 2.0}]
}
proc centre_y {record} {
    lassign [box $record] x0 y0 x1 y1
    return [expr {($y0 + $y1) / 2.0}]
}
set mid_x [expr {($core_x0 + $core_x1) / 2.0}]
set mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set core_dx [expr {$core_x1 - $core_x0}]
set core_dy [expr {$core_y1 - $core_y0}]

if {[dict exists $by_master fakeregfile_64x64]} {
    set banks [dict get $by_master fakeregfile_64x64]
    foreach record $banks {
        result [expr {[facing $record] eq "east"}] "history bank [lindex $record 0] faces [facing $record]"
    }
    set west_edge [tcl::mathfunc::min {*}[lmap record $banks {lindex [box $record] 0}]]
    set top_edge [tcl::mathfunc::max {*}[lmap record $banks {lindex [box $record] 3}]]
    set halo_dbu [expr {$::env(MACRO_HALO) * $dbu}]
    result [expr {$west_edge - $core_x0 <= $halo_dbu && $core_y1 - $top_edge <= $halo_dbu}] "history banks in the north-west corner"
    set columns [lsort -real -unique [lmap record $banks {lindex [box $record] 0}]]
    result [expr {[llength $columns] == 2}] "history banks in [llength $columns] columns"
    if {[llength $columns] == 2} {
        set width [expr {round([lindex [dict get $sizes fakeregfile_64x64] 0] * $dbu)}]
        set channel_width [expr {[lindex $columns 1] - [lindex $columns 0] - $width}]
        result [expr {$channel_width >= $::env(PIN_CHANNEL) * $dbu}] "history channel [um $channel_width] um"
    }
}
if {[dict exists $by_master fakeregfile_128x64]} {
    set banks [dict get $by_master fakeregfile_128x64]
    set block_x [expr {[tcl::mathop::+ {*}[lmap record $banks {centre_x $record}]] / [llength $banks]}]
    set block_y [expr {[tcl::mathop::+ {*}[lmap record $banks {centre_y $record}]] / [llength $banks]}]
    result [expr {abs($block_x - $mid_x) < 0.05 * $core_dx && abs($block_y - $mid_y) < 0.05 * $core_dy}] "factor block is at the centre"
    foreach record $banks {
        set side [expr {[centre_x $record] < $block_x ? "west" : "east"}]
        result [expr {[facing $record] eq $side}] "factor bank [lindex $record 0] on the $side faces [facing $record]"
    }
    set rows_y [lsort -real -unique [lmap record $banks {lindex [box $record] 1}]]
    if {[llength $rows_y] == 2} {
        set height [expr {round([lindex [dict get $sizes fakeregfile_128x64] 1] * $dbu)}]
        set gap [expr {[lindex $rows_y 1] - [lindex $rows_y 0] - $height}]
        result [expr {$gap >= $::env(STACK_GAP) * $dbu}] "factor pairs stacked [um $gap] um apart"
    } else {
        result 0 "factor banks stand in [llength $rows_y] rows, not 2"
    }
}
if {[dict exists $by_master fakeram_256x128]} {
    set record [lindex [dict get $by_master fakeram_256x128] 0]
    lassign [box $record] x0 y0 x1 y1
    result [expr {[facing $record] eq "west" && $core_x1 - $x1 <= $::env(MACRO_HALO) * $dbu}] "schedule memory stands at the east edge facing [facing $record]"
}
if {[dict exists $by_master fakeram_256x64] && [llength [dict get $by_master fakeram_256x64]] == 2} {
    lassign [lsort -index 4 -integer [dict get $by_master fakeram_256x64]] lower upper
    set height [expr {round([lindex [dict get $sizes fakeram_256x64] 1] * $dbu)}]
    set gap [expr {[lindex $upper 4] - [lindex $lower 4] - $height}]
    result [expr {[lindex $upper 3] == [lindex $lower 3] && $gap >= $::env(STACK_GAP) * $dbu}] "curve memories stacked [um $gap] um apart"
}
if {[dict exists $by_master fakeram_256x64] && [dict exists $by_master fakeregfile_128x64]} {
    set factor_west [tcl::mathfunc::min {*}[lmap record [dict get $by_master fakeregfile_128x64] {lindex [box $record] 0}]]
    foreach record [dict get $by_master fakeram_256x64] {
        lassign [box $record] x0 y0 x1 y1
        result [expr {[facing $record] eq "east" && $x1 <= $factor_west}] "curve memory [lindex $record 0] stands west of the factor block facing [facing $record]"
    }
}

# Keep-outs: no row, and once legal no cell, in a halo, and a free channel on every pin side
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel_width [expr {round($::env(PIN_CHANNEL) * $dbu)}]
set row_boxes [lmap row $rows {
    lassign $row x y width
    list $x $y [expr {$x + $width}] [expr {$y + $row_height}]
}]
set cell_boxes {}
if {$legal} {
    foreach cell $cells {
        if {[lindex $cell 2] ne "UNPLACED" && [dict exists $sizes [lindex $cell 1]]} {
            lappend cell_boxes [box $cell]
        }
    }
}
set rows_in_halo 0
set cells_in_halo 0
set blocked {}
foreach record $macros {
    lassign [box $record] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
    foreach row $row_boxes {
        incr rows_in_halo [overlap $row $keepout]
    }
    foreach cell $cell_boxes {
        incr cells_in_halo [overlap $cell $keepout]
    }
    if {[facing $record] eq "west"} {
        set pin_side [list [expr {$x0 - $channel_width}] $y0 $x0 $y1]
    } else {
        set pin_side [list $x1 $y0 [expr {$x1 + $channel_width}] $y1]
    }
    foreach other $macros {
        if {$other ne $record && [overlap [box $other] $pin_side]} {
            lappend blocked "[lindex $other 0] before [lindex $record 0]"
        }
    }
}
result [expr {$rows_in_halo == 0}] "$rows_in_halo rows inside macro halos"
if {$legal} {
    result [expr {$cells_in_halo == 0}] "$cells_in_halo cells inside macro halos"
}
result [expr {[llength $blocked] == 0}] "pin channels of $::env(PIN_CHANNEL) um free [join $blocked {, }]"

# Rows: no piece under the least width, which would get no tap
set short 0
foreach row $rows {
    if {[lindex $row 2] < $::env(MIN_ROW_WIDTH) * $dbu} {
        incr short
    }
}
result [expr {$short == 0}] "$short row pieces under $::env(MIN_ROW_WIDTH) um"

# Pins: link ports on the west edge in the link band, the rest on the south edge
lassign $::env(LINK_REGION) low_share high_share
set band_low [expr {$core_y0 + $low_share * $core_dy}]
set band_high [expr {$core_y0 + $high_share * $core_dy}]
set misplaced {}
foreach pin $pins {
    lassign $pin name layer x y
    if {$x eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    if {[string match link_* $name] || $name eq "clk_link"} {
        if {abs($x - $die_x0) > $dbu || $y < $band_low || $y > $band_high || $layer ne $::env(PIN_LAYER_HORIZONTAL)} {
            lappend misplaced "$name at [um $x] [um $y] on $layer"
        }
    } elseif {abs($y - $die_y0) > $dbu || $layer ne $::env(PIN_LAYER_VERTICAL)} {
        lappend misplaced "$name at [um $x] [um $y] on $layer"
    }
}
result [expr {[llength $misplaced] == 0}] "[llength $pins] pins on their edges, link band [um $band_low] to [um $band_high] um [join [lrange $misplaced 0 4] {, }]"

# Routing layers
# Signal wires stay within M1 to M7; the flow keeps them off M1, which holds the cells' pins
result [expr {$::env(SIGNAL_LAYERS) in {M1-M7 M2-M7}}] "signal layers $::env(SIGNAL_LAYERS)"
result [expr {[lindex [split $::env(CLOCK_LAYERS) -] 1] eq "M7"}] "clock layers $::env(CLOCK_LAYERS)"
result [expr {$::env(SUPPLY_PIN_LAYERS) eq "M8 M9"}] "supply pins on $::env(SUPPLY_PIN_LAYERS)"
set nets [section $def NETS]
set high_wires 0
foreach entry $nets {
    incr high_wires [regexp -all {(?:ROUTED|NEW)\s+M[89]\s} $entry]
}
result [expr {$high_wires == 0}] "$high_wires signal wire segments above M7"

# Scan: every SDFH takes scan_en, and the chains once stitched
set pins_of [dict create]
set loads [dict create]
foreach entry $nets {
    if {![regexp {^\s*-\s+(\S+)} $entry -> net]} continue
    foreach {-> instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $entry] {
        set instance [string map {\\ {}} $instance]
        set pin [string map {\\ {}} $pin]
        dict set pins_of $instance $pin $net
        dict lappend loads $net [list $instance $pin]
    }
}
set masters [dict create]
foreach cell $cells {
    dict set masters [string map {\\ {}} [lindex $cell 0]] [lindex $cell 1]
}

# Nets that carry scan_en through buffers, hold delay cells or pairs of inverters, clock inverters among them
set enable_nets [dict create]
if {[dict exists $pins_of PIN scan_en]} {
    set queue [list [dict get $pins_of PIN scan_en] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {[dict exists $enable_nets $net] || ![dict exists $loads $net]} continue
        dict set enable_nets $net $inverted
        foreach load [dict get $loads $net] {
            lassign $load instance pin
            set master [expr {[dict exists $masters $instance] ? [dict get $masters $instance] : ""}]
            if {$pin ne "A" || ![dict exists $pins_of $instance Y]} continue
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [dict get $pins_of $instance Y] $inverted
            } elseif {[regexp {^(CK)?INV} $master]} {
                lappend queue [dict get $pins_of $instance Y] [expr {!$inverted}]
            }
        }
    }
}

set scan_flops {}
set plain_flops 0
set without_enable 0
dict for {name master} $masters {
    if {[string match DFFHQN* $master]} {
        incr plain_flops
    }
    if {![string match SDFH* $master]} continue
    lappend scan_flops $name
    set flop_pins [expr {[dict exists $pins_of $name] ? [dict get $pins_of $name] : {}}]
    if {![dict exists $flop_pins SE] || ![dict exists $enable_nets [dict get $flop_pins SE]] || [dict get $enable_nets [dict get $flop_pins SE]]} {
        incr without_enable
    }
}
result [expr {[llength $scan_flops] > 0 && $plain_flops == 0}] "[llength $scan_flops] scan flip-flops, $plain_flops DFFHQN left"
result [expr {$without_enable == 0}] "$without_enable scan flip-flops not on scan_en"

# Follow a net through buffers and inverters to the scan inputs and outputs it reaches
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current] || ![dict exists $::loads $current]} continue
        dict set seen $current 1
        foreach load [dict get $::loads $current] {
            lassign $load instance pin
            set master [expr {[dict exists $::masters $instance] ? [dict get $::masters $instance] : ""}]
            if {$instance eq "PIN" && [string match scan_out* $pin]} {
                lappend found [list PIN $pin]
            } elseif {$pin eq "SI" && [string match SDFH* $master]} {
                lappend found [list $instance SI]
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend queue [dict get $::pins_of $instance Y]
            }
        }
    }
    return $found
}

# The chains count as stitched once a scan input drives anything
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port "scan_in\[$chain\]"
    if {[dict exists $pins_of PIN $port] && [llength [scan_loads [dict get $pins_of PIN $port]]]} {
        set stitched 1
    }
}
if {!$stitched} {
    puts "check_floorplan: note  chains are not stitched yet"
} else {
    set on_chain [dict create]
    set lengths {}
    set chain_faults {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port "scan_in\[$chain\]"
        if {![dict exists $pins_of PIN $port]} {
            lappend chain_faults "scan_in\[$chain\] drives nothing"
            continue
        }
        set net [dict get $pins_of PIN $port]
        set length 0
        set last ""
        while 1 {
            set next [scan_loads $net]
            set flops [lsearch -all -inline -index 1 $next SI]
            set ends [lsearch -all -inline -index 0 $next PIN]
            if {[llength $flops] == 1 && [llength $ends] == 0} {
                set flop [lindex $flops 0 0]
                if {[dict exists $on_chain $flop]} {
                    lappend chain_faults "chain $chain comes back to $flop"
                    break
                }
                dict set on_chain $flop $chain
                incr length
                set last $flop
                set net [dict get $pins_of $flop QN]
            } elseif {[llength $flops] == 0 && [llength $ends] == 1} {
                if {[lindex $ends 0 1] ne "scan_out\[$chain\]"} {
                    lappend chain_faults "chain $chain ends at [lindex $ends 0 1]"
                }
                break
            } else {
                lappend chain_faults "chain $chain forks or stops after $length flip-flops"
                break
            }
        }
        lappend lengths $length
        if {[string match {*.chain\[0\]*} $last]} {
            lappend chain_faults "chain $chain ends on the synchronizer stage $last"
        }
    }
    set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
    result [expr {[llength $chain_faults] == 0}] "16 chains traced [join [lrange $chain_faults 0 3] {, }]"
    result [expr {$missing == 0}] "$missing scan flip-flops on no chain"
    foreach {name first last} {clk_core 0 13 clk_link 14 15} {
        set group [lrange $lengths $first $last]
        if {[llength $group] == 0} continue
        set longest [tcl::mathfunc::max {*}$group]
        set shortest [tcl::mathfunc::min {*}$group]
        result [expr {$longest <= 1.1 * $shortest}] "$name chains from $shortest to $longest flip-flops"
    }
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
