# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Load congestion or router markers, if a report is given
set markers ""
if {[info exists ::env(PICTURE_MARKERS)] && $::env(PICTURE_MARKERS) ne ""} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Markers $::env(PICTURE_MARKERS)]
}

# Draw cells, macros, signal wires and markers, without the supply grid and fill
proc draw {} {
    if {$::markers ne ""} {
        gui::select_marker_category $::markers
    }
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible false
    }
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] $::env(PICTURE_PNG)
}
gui::show draw false

# Stop when the picture was not written, since save_image only warns
if {![file exists $::env(PICTURE_PNG)]} {
    puts stderr "picture: $::env(PICTURE_PNG) was not written"
    exit 1
}
puts "picture: $::env(PICTURE_PNG), [file size $::env(PICTURE_PNG)] bytes"
