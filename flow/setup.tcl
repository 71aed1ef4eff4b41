# Stage setup

set_thread_count $::env(THREADS)
set build $::env(FLOW_BUILD)
set reports [file join $build reports]
file mkdir $reports

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

proc load_netlist {netlist} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $::env(DESIGN_NAME)
    finish_setup
}

proc load_stage {name {constraints 1}} {
    read_db [file join $::build $name.odb]
    if {$constraints} {
        finish_setup
    }
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Read the constraints, wire values and approved cells
proc finish_setup {} {
    read_sdc -mode func $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the power grid check, so take the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    set channel [open $::env(DONT_USE_LIST)]
    set barred [split [string trim [read $channel]] "\n"]
    close $channel
    set cells [get_lib_cells -quiet $barred]
    if {[llength $cells] == 0} {
        error "no cell of $::env(DONT_USE_LIST) is loaded"
    }
    set_dont_use $cells
}

# Save the database, with a DEF and a netlist for the open tools and the checks
proc save_stage {name} {
    write_db [file join $::build $name.odb]
    write_def [file join $::build $name.def]
    write_verilog [file join $::build $name.v]
    puts "saved $name"
}
