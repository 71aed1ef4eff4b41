# Floorplan

source flow/setup.tcl
load_netlist $::env(SYNTH_NETLIST)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the cell area, counting each flip-flop as the scan flip-flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Estimate the taps: two end caps per row, and one tap every two distances, since alternate rows are offset
set tap [$db findMaster $::env(TAP_CELL)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set width [expr {sqrt($core_area * $aspect)}]
    set rows [expr {$width / $aspect / $row_height}]
    set taps [expr {$rows * ($width / (2.0 * $::env(TAP_DISTANCE)) + 2)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# Snap the core to the site, row and track grids
set x_step 0.432
set y_step 2.16
set core_width [expr {round(sqrt($core_area * $aspect) / $x_step) * $x_step}]
set core_height [expr {round($core_area / $core_width / $y_step) * $y_step}]
puts [format "floorplan: %s%% of the synthesized cells gives a core of %.3f x %.3f um" \
    $::env(CORE_UTILIZATION) $core_width $core_height]

# Take the frozen outline where it is set, since routing adds cells that synthesis does not count
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
    puts "floorplan: frozen outline"
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.0f" $cell_area $macro_area $taps]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Make the die, core, rows and tracks
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Record the sizes for the checks
set summary [open [file join $reports floorplan.txt] w]
puts $summary [format "cell_area_um2 %.3f" $cell_area]
puts $summary [format "macro_area_um2 %.3f" $macro_area]
puts $summary [format "core_width_um %.3f" $core_width]
puts $summary [format "core_height_um %.3f" $core_height]
close $summary

save_stage floorplan
