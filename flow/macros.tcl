# Macro placement and taps

source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set channel $::env(PIN_CHANNEL)
set gap $::env(STACK_GAP)

# Find the instances of one memory, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Round a core coordinate to the M5 track pitch in x or the M4 track pitch in y
proc snap {value {mode round}} {
    set steps [expr {$value / 0.048}]
    switch $mode {
        floor { set steps [expr {floor($steps + 1e-6)}] }
        ceil { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [format %.3f [expr {$steps * 0.048}]]
}

# Place one memory at core coordinates and fix it, where R0 puts its pins west and MY east
proc place_memory {name x y orient} {
    set location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]]
    place_macro -macro_name $name -location $location -orientation $orient
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %s %s at %.3f %.3f" $name $orient \
        [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}

set history [macros_of fakeregfile_64x64]
set factor [macros_of fakeregfile_128x64]
set schedule [macros_of fakeram_256x128]
set curve [macros_of fakeram_256x64]
if {[llength $history] != 4 || [llength $factor] != 4 || [llength $schedule] != 1 || [llength $curve] != 2} {
    puts stderr "macros: expected 4 history banks, 4 factor banks, 1 schedule and 2 curve memories"
    exit 1
}
set bank_width 8.36
set history_height 28.0
set factor_height 33.6
set ram_width 16.72
set schedule_height 84.0
set curve_height 42.0

# History banks: two columns of two in the north-west corner, pins east
set west_column 0.0
set east_column [snap [expr {$bank_width + $channel}] ceil]
set top_row [snap [expr {$core_height - $history_height}] floor]
set bottom_row [snap [expr {$top_row - $gap - $history_height}] floor]
place_memory [lindex $history 0] $west_column $top_row MY
place_memory [lindex $history 1] $east_column $top_row MY
place_memory [lindex $history 2] $west_column $bottom_row MY
place_memory [lindex $history 3] $east_column $bottom_row MY

# Factor banks: back-to-back pairs at the middle of the south and north core edges, west pins west and east pins east.
# The pairs stand at the edges, so that nets crossing the core from east to west keep every layer between them.
set centre_x [expr {$core_width / 2}]
set centre_y [expr {$core_height / 2}]
set factor_west [snap [expr {$centre_x - $bank_width}]]
set factor_east [snap [expr {$factor_west + $bank_width}] ceil]
set factor_low 0.0
set factor_high [snap [expr {$core_height - $factor_height}] floor]
place_memory [lindex $factor 0] $factor_west $factor_low R0
place_memory [lindex $factor 1] $factor_east $factor_low MY
place_memory [lindex $factor 2] $factor_west $factor_high R0
place_memory [lindex $factor 3] $factor_east $factor_high MY

# Schedule memory: at the east edge, pins west
set schedule_x [snap [expr {$core_width - $ram_width}] floor]
set schedule_y [snap [expr {($core_height - $schedule_height) / 2}]]
place_memory [lindex $schedule 0] $schedule_x $schedule_y R0

# Curve memories: stacked midway between the history banks' pin channel and the factor block, pins east
set free_west [expr {$east_column + $bank_width + $channel}]
set curve_x [snap [expr {($free_west + $factor_west - $ram_width) / 2}]]
set curve_low [snap [expr {$centre_y - $gap / 2 - $curve_height}]]
set curve_high [snap [expr {$curve_low + $curve_height + $gap}] ceil]
place_memory [lindex $curve 0] $curve_x $curve_low MY
place_memory [lindex $curve 1] $curve_x $curve_high MY

# Cut the rows around the halos, drop pieces too short for a tap, and place the taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO) \
    -row_min_width $::env(MIN_ROW_WIDTH)

save_stage macros
