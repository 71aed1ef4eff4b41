# Spare-cell islands

source flow/setup.tcl
load_stage scan 0

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cells of an island in its two rows, west to east
set lower_row {u_tie_lo u_flop_a u_flop_b u_inv_a u_inv_b u_buf}
set upper_row {u_tie_hi u_nand_a u_nand_b u_nor_a u_nor_b u_aoi u_oai u_xor u_ao}

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
    dict lappend rows [lindex [$row getOrigin] 1] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Boxes of everything placed so far: memories with their halos, taps and end caps
set placed {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? 2 * $dbu : 0}]
    lappend placed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc row_at {y x0 x1} {
    if {![dict exists $::rows $y]} {
        return NULL
    }
    foreach row [dict get $::rows $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} {
            return $row
        }
    }
    return NULL
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::placed {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

proc row_width {block island names} {
    set width 0
    foreach name $names {
        set inst [$block findInst u_spares.$island.$name]
        if {$inst eq "NULL"} {
            error "spares: no cell u_spares.$island.$name"
        }
        incr width [[$inst getMaster] getWidth]
    }
    return $width
}

# Place each island at the table's corner, or the nearest free sites along its rows
set channel [open $::env(SPARE_ISLANDS)]
set islands {}
foreach line [split [read $channel] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend islands $line
}
close $channel

set shifted 0
set cells 0
foreach line $islands {
    lassign $line island region x_um y_um clock_a clock_b
    set width [expr {max([row_width $block $island $lower_row], [row_width $block $island $upper_row])}]
    set y [expr {round($y_um * $dbu)}]
    set x_aim [expr {round($x_um * $dbu)}]
    set found 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 15 -15 20 -20 25 -25 30 -30 40 -40} {
        set x [expr {$x_aim + $step * $site_width}]
        set lower [row_at $y $x [expr {$x + $width}]]
        set upper [row_at [expr {$y + $row_height}] $x [expr {$x + $width}]]
        if {$lower eq "NULL" || $upper eq "NULL"} continue
        if {[overlaps $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]} continue
        set found 1
        break
    }
    if {!$found} {
        error "spares: no free sites for $island near $x_um $y_um"
    }
    if {$x != $x_aim} {
        puts [format "spares: %s moved %.3f um along its rows" $island [expr {double($x - $x_aim) / $dbu}]]
        incr shifted
    }
    foreach names [list $lower_row $upper_row] row [list $lower $upper] {
        set cell_x $x
        foreach name $names {
            set inst [$block findInst u_spares.$island.$name]
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x [lindex [$row getOrigin] 1]
            $inst setPlacementStatus FIRM
            incr cell_x [[$inst getMaster] getWidth]
            incr cells
        }
    }
    lappend placed [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]

    # Check the flip-flops' clocks against the table
    foreach flop {u_flop_a u_flop_b} clock [list $clock_a $clock_b] {
        set net [[[$block findInst u_spares.$island.$flop] findITerm CLK] getNet]
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {$clock ni $ports} {
            error "spares: $island $flop is clocked from [$net getName], not $clock"
        }
    }
}

# Every spare cell of the netlist must stand in an island of the table
set loose 0
foreach inst [$block getInsts] {
    if {[string match u_spares.* [$inst getName]] && ![$inst isFixed]} {
        puts "spares: [$inst getName] is in no island of the table"
        incr loose
    }
}
if {$loose} {
    error "spares: $loose spare cells left unplaced"
}
puts "spares: [llength $islands] islands, $cells cells placed and fixed, $shifted moved off taps"


save_stage spares
