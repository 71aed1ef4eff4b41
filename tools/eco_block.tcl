# ECO block synthesis with gatesyn

# Read the settings that make passes as name value pairs
array set setting $argv
foreach name {top files sdc libs dont_use extra_dont_use resets keep netlist reports threads} {
    if {![info exists setting($name)]} {
        puts stderr "eco_block.tcl: missing setting $name"
        exit 1
    }
}
file mkdir $setting(reports)
set_thread_count $setting(threads)

# Load the slow corner, the first library setting the time unit
foreach lib $setting(libs) {
    read_liberty $lib
}

# Bar the cells that the whole synthesis bars
set channel [open $setting(dont_use)]
set barred [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $barred] == 0} {
    puts stderr "eco_block.tcl: empty dont_use list $setting(dont_use)"
    exit 1
}
set_dont_use -quiet [concat $barred $setting(extra_dont_use)]

# Keep registers in their own polarity, as the whole synthesis does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $setting(resets)] > 0} {
    set_reset_inputs $setting(resets)
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep the named modules with the ports of the text, so that their pins name the nets
if {[llength $setting(keep)] > 0} {
    set_keep_hierarchy -ports {*}$setting(keep)
}

# Read the design
set channel [open $setting(files)]
set sources {}
set includes {}
foreach line [split [string trim [read $channel]] "\n"] {
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes -include $folder
    } else {
        lappend sources $line
    }
}
close $channel
read_rtl -top $setting(top) {*}$includes {*}$sources
link_design $setting(top)
if {[info exists setting(sdc_dir)]} {
    read_sdc -read_dir $setting(sdc_dir) $setting(sdc)
} else {
    read_sdc $setting(sdc)
}

# Keep every clock gate of the RTL, also one whose enable is constant
set clock_gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
puts "eco_block: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# Build
synthesize
write_netlist $setting(netlist)

# Report
set reports $setting(reports)
report_cell_usage -flat > $reports/cells.txt
report_wns > $reports/timing.txt
report_tns >> $reports/timing.txt
report_checks -path_count 3 >> $reports/timing.txt
write_register_record $reports/registers.tsv
