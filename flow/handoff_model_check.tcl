# Timing model read back into the timer

set corner $::env(HANDOFF_CORNER)
# The hand-off constraints take their budgets at the corner that handoff_corner names
set ::handoff_corner $corner
set mode $::env(HANDOFF_MODE)
set corners [list $corner]
source flow/corners.tcl
source flow/handoff_ports.tcl
set work $::env(HANDOFF_WORK)
set failures {}

# Read the model beside the corner's cell libraries, which the constraints' input drivers need
read_liberty -corner $corner $::env(HANDOFF_LIB)
set cells [get_lib_cells -quiet */$::env(DESIGN_NAME)]
if {[llength $cells] != 1} {
    error "handoff_model_check: $::env(HANDOFF_LIB) holds [llength $cells] cells named $::env(DESIGN_NAME)"
}
set pins {}
foreach pin [get_lib_pins -of_objects $cells] {
    lappend pins [get_name $pin]
}

# Read the signal ports of the signed-off database, and check that the model has each
set ports {}
set channel [open $::env(HANDOFF_PORTS)]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line kind name direction type
    if {$kind eq "port" && $type ne "POWER" && $type ne "GROUND"} {
        dict set ports $name [string tolower $direction]
    }
}
close $channel
foreach name [dict keys $ports] {
    if {$name ni $pins} {
        lappend failures "port $name is missing from the model"
    }
}

# Write a slot with one instance of the block, each bus as one port
set buses {}
set directions {}
foreach name [dict keys $ports] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set directions $base [dict get $ports $name]
    } else {
        dict set buses $name {}
        dict set directions $name [dict get $ports $name]
    }
}
set declarations {}
set connections {}
dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections ".$base\($base\)"
}
set slot [file join $work slot_${mode}_$corner.v]
set channel [open $slot w]
puts $channel "module block_slot ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $::env(DESIGN_NAME) u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# Time the slot against the mode's hand-off constraints
if {![llength $failures]} {
    read_verilog $slot
    link_design block_slot
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_port_slacks $::env(HANDOFF_MODEL) $corner

    # Every port that flat timing times must be timed on the model, setup and hold alike
    set channel [open $::env(HANDOFF_FLAT)]
    set flat [lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
    set channel [open $::env(HANDOFF_MODEL)]
    set model {}
    foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
        dict set model [lindex $line 0] [lrange $line 2 3]
    }
    close $channel
    set budgets 0
    foreach line $flat {
        lassign $line name direction setup hold
        if {$setup eq "none" && $hold eq "none"} continue
        incr budgets
        if {![dict exists $model $name]} {
            lappend failures "port $name is not timed on the model"
            continue
        }
        lassign [dict get $model $name] model_setup model_hold
        foreach {check flat_slack model_slack} [list setup $setup $model_setup hold $hold $model_hold] {
            if {$flat_slack ne "none" && $model_slack eq "none"} {
                lappend failures "port $name has no $check path on the model"
            }
        }
        puts "handoff_model_check: $name setup $model_setup (flat $setup) hold $model_hold (flat $hold)"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "handoff_model_check: $failure"
    }
    puts "handoff_model_check: FAIL, [llength $failures] faults in $::env(HANDOFF_LIB)"
    exit 1
}
puts "handoff_model_check: PASS, $::env(HANDOFF_LIB) read with [llength $pins] pins, $budgets ports with budgets timed in $mode at $corner"
