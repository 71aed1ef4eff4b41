# Power of a signed-off layout on a given activity

foreach name {SIGNOFF_DIR ACTIVITY OUT_PREFIX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "l4_lp_power: FAIL: $name is not set"
        puts "usage: SIGNOFF_DIR=DIR ACTIVITY=signoff|NETS.tsv OUT_PREFIX=PREFIX openroad -exit l4_lp_power.tcl"
        exit 2
    }
}
set signoff_dir $::env(SIGNOFF_DIR)
set activity $::env(ACTIVITY)
set out_prefix $::env(OUT_PREFIX)
proc fail {message} {
    puts "l4_lp_power: FAIL: $message"
    exit 1
}

# Take the sign-off's own power inputs
set power_script [file join $signoff_dir power power.tcl]
set odb [file join $signoff_dir layout final.odb]
set spef [file join $signoff_dir parasitics SS.spef]
set ports_sdc [file join $signoff_dir power ports.sdc]
foreach input [list $power_script $odb $spef $ports_sdc] {
    if {![file exists $input]} { fail "no $input" }
}
if {$activity ne "signoff" && ![file exists $activity]} { fail "no $activity" }
set channel [open $power_script]
set libs {}
while {[gets $channel line] >= 0} {
    if {[regexp {^set ::so::libs (\[list .*\])$} $line -> list_text]} {
        set libs [subst $list_text]
    }
}
close $channel
if {[llength $libs] == 0} { fail "no Liberty list in $power_script" }
puts "l4_lp_power: [llength $libs] Liberty files, $odb, $spef"

# Read the layout and its parasitics
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc

# Annotate the activity
if {$activity eq "signoff"} {
    set annotate [file join $signoff_dir activity activity.tcl]
    if {![file exists $annotate]} { fail "no $annotate" }
    puts "l4_lp_power: activity of the sign-off, $annotate"
    namespace eval ::so {}
    source $annotate
} else {
    puts "l4_lp_power: activity of $activity"
    set channel [open $activity]
    set rows 0
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string match "net\t*" $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 6} { close $channel; fail "$activity: cannot read '$line'" }
        set net_activity([lindex $fields 0]) [lrange $fields 1 2]
        incr rows
    }
    close $channel
    if {$rows == 0} { fail "$activity holds no net" }
    foreach pin [get_pins -hierarchical *] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        set name [string map {\\ {}} [get_full_name $net]]
        if {[info exists net_activity($name)]} { sta::set_power_pin_activity $pin {*}$net_activity($name) }
    }
    foreach port [get_ports *] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {[info exists net_activity($name)]} { sta::set_power_input_port_activity $port {*}$net_activity($name) }
    }
}

# Count the pins that the power is computed from
set annotated 0
set pins 0
set clock_pins {}
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
        if {[regexp {^(CLK|clk|rclk|wclk)$} [get_property $pin lib_pin_name]]} {
            lappend clock_pins $pin
        }
    }
}
if {$pins == 0} { fail "no pins with Liberty views" }
set share [expr {100.0 * $annotated / $pins}]
puts [format "l4_lp_power: %d of %d pins annotated (%.2f%%), %d clock pins" $annotated $pins $share [llength $clock_pins]]
if {$share < 95.0} { fail "fewer than 95% of the pins annotated" }

# Write each instance's power
set scene [sta::cmd_scene]
set table [open $out_prefix.instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst $scene]
    set internal([get_full_name $inst]) [lindex $power 0]
    set total [expr {$total + [lindex $power 3]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
puts [format "l4_lp_power: %.3f mW over all instances, in %s.instances.tsv" [expr {$total * 1e3}] $out_prefix]

# Stop the clock pins in two rounds, the write clocks of the register files last, and take
# the drop of each instance's internal power. Each round recomputes the whole design's power,
# so the pins of one instance never share a round.
set table [open $out_prefix.clock_pins.tsv w]
puts $table "instance\tpin\tcell\tdensity\tclock_pin_w"
foreach round {first write} {
    set stopped {}
    foreach pin $clock_pins {
        set is_write [expr {[get_property $pin lib_pin_name] eq "wclk"}]
        if {$is_write != ($round eq "write")} continue
        lappend stopped $pin {*}[lrange [get_property $pin activity] 0 1]
    }
    # Read every activity before setting any, since each setting makes the next reading propagate again.
    foreach {pin density duty} $stopped {
        sta::set_power_pin_activity $pin 0 $duty
    }
    foreach {pin density duty} $stopped {
        set inst [$pin instance]
        set name [get_full_name $inst]
        set now [lindex [sta::instance_power $inst $scene] 0]
        puts $table [join [list [string map {\\ {}} $name] [get_property $pin lib_pin_name] [get_property $inst ref_name] $density [expr {$internal($name) - $now}]] \t]
        set internal($name) $now
    }
    puts "l4_lp_power: [expr {[llength $stopped] / 3}] clock pins stopped in the $round round"
}
close $table
puts "l4_lp_power: PASS"
