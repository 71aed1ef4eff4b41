# Synthesis with gatesyn

# Read the settings that make passes as name value pairs
array set setting $argv
foreach name {top files sdc sdc_dir libs dont_use extra_dont_use resets netlist reports stages threads} {
    if {![info exists setting($name)]} {
        puts stderr "synth.tcl: missing setting $name"
        exit 1
    }
}
file mkdir $setting(reports)
set_thread_count $setting(threads)

# Load the slow corner, the first library setting the time unit
foreach lib $setting(libs) {
    read_liberty $lib
}

# Bar every cell off the approved list, and those the later stages can't convert
set channel [open $setting(dont_use)]
set barred [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $barred] == 0} {
    puts stderr "synth.tcl: empty dont_use list $setting(dont_use)"
    exit 1
}
set_dont_use -quiet [concat $barred $setting(extra_dont_use)]

# Keep registers as written, in their own polarity, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $setting(resets)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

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
read_sdc -read_dir $setting(sdc_dir) $setting(sdc)

# Keep every clock gate of the RTL, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Keep the spare cells and their tie nets, which drive nothing or only each other
set spare_cells [get_cells -quiet -hierarchical -filter {ref_name =~ *_ASAP7_75t_* && ref_name !~ ICG*}]
if {[llength $spare_cells] > 0} {
    set tie_nets [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ TIE*}] -filter {direction == output}]]
    puts "synth: [llength $spare_cells] spare cells and [llength $tie_nets] tie nets kept"
    set_dont_touch $spare_cells
    set_dont_touch $tie_nets
}

# Build
synthesize -stages $setting(stages)
write_netlist $setting(netlist)

# Report
set reports $setting(reports)
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_wns > $reports/synth_timing.txt
report_tns >> $reports/synth_timing.txt
report_checks -path_count 5 -group_path_count 3 >> $reports/synth_timing.txt
write_register_record $reports/synth_registers.tsv
