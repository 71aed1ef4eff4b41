# Constraints as gatesyn read them

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tools/synth_sdc_check.tcl SYNTH_LOG SDC"
    exit 2
}
lassign $argv log sdc
set sdc_path [file normalize $sdc]
puts "synth_sdc_check: $sdc in $log"

# Split the file into its top-level commands
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set commands {}
set text ""
set number 0
foreach line $lines {
    incr number
    if {$text eq ""} {
        if {[regexp {^\s*(#.*)?$} $line]} continue
        set first $number
    }
    append text $line "\n"
    if {[info complete $text]} {
        lappend commands [list $first $number [string trim $text]]
        set text ""
    }
}
if {$text ne ""} {
    puts "synth_sdc_check: FAIL, the command at line $first of $sdc never closes"
    exit 1
}

# Note the files that the constraints source, whose messages count as theirs
set sourced {}
foreach command $commands {
    if {[regexp {^source\s+(\S+)$} [lindex $command 2] -> path]} {
        lappend sourced [file normalize $path]
    }
}

# Take the log's messages on these files, and the markers that the generated file prints
set channel [open $log]
set log_lines [split [read $channel] "\n"]
close $channel
set begun 0
set ended 0
set messages {}
set foreign {}
set hidden 0
set others {}
set in_section 0
foreach line $log_lines {
    if {[regexp {^safe\| begin constraints (\S+)$} $line -> path] && [file normalize $path] eq $sdc_path} {
        incr begun
        continue
    }
    if {[regexp {^safe\| end constraints (\S+)$} $line -> path] && [file normalize $path] eq $sdc_path} {
        incr ended
        continue
    }
    if {[regexp {^(ERROR|Warning|Note): \[([A-Z]+-[0-9]+)\] (.+?):([0-9]+): (.*)$} $line -> kind code file at detail]} {
        set path [file normalize $file]
        if {$path eq $sdc_path} {
            lappend messages [list $at "$kind $code: $detail"]
            set in_section 1
        } elseif {$path in $sourced} {
            lappend foreign "$file:$at: $kind $code: $detail"
            set in_section 1
        } else {
            set in_section 0
            if {[string match SDC-* $code]} {
                lappend others $line
            }
        }
        continue
    }

    # Count what the log held back after the first twenty of a code
    if {[regexp {^Note: \[(SDC|TCL)-[0-9]+\] ([0-9]+) more like these} $line -> code count]} {
        if {$in_section} {
            incr hidden $count
        }
        continue
    }
    if {[regexp {^(Warning|Note): \[SDC-[0-9]+\]} $line]} {
        lappend others $line
    }
    set in_section 0
}


# List the commands that gatesyn passes over without a word
set silent {set_wire_load_min_block_size set_max_area set_operating_conditions set_voltage set_pvt
    set_hierarchy_separator set_min_pulse_width set_min_capacitance set_max_dynamic_power set_max_leakage_power
    set_power_activity set_ideal_latency set_ideal_transition suppress_msg unsuppress_msg suppress_message
    set_level_shifter_strategy set_level_shifter_threshold create_voltage_area set_port_fanout_number
    set_fanout_load define_corners unset_disable_inferred_clock_gating}

# Judge each command by the messages on its lines
set failures 0
set quiet 0
array set counts {}
puts [format "%6s  %-24s %s" line command result]
foreach command $commands {
    lassign $command first last text
    set name [lindex [regexp -inline {^\S+} $text] 0]
    incr counts($name)
    set found {}
    foreach message $messages {
        lassign $message at detail
        if {$at >= $first && $at <= $last} {
            lappend found $detail
        }
    }
    if {[llength $found]} {
        incr failures
        set result "FAIL [join $found {; }]"
    } elseif {$name in $silent} {
        incr failures
        set result "FAIL passed over by synthesis without a message"
    } elseif {!$begun} {
        set result "not seen"
    } elseif {[regexp {\s-net_delay\M} $text] && ![regexp {\s-cell_delay\M} $text]} {
        incr quiet
        set result "read, a net derate, which synthesis does not apply"
    } elseif {[regexp {\s-(hold|min|early)\M} $text] && ![regexp {\s-(setup|max|late)\M} $text]} {
        incr quiet
        set result "read, hold or early values only, which synthesis does not time"
    } else {
        set result read
    }
    puts [format "%6d  %-24s %s" $first $name $result]
}

# Catch messages on lines outside every command
set placed {}
foreach command $commands {
    for {set at [lindex $command 0]} {$at <= [lindex $command 1]} {incr at} {
        dict set placed $at 1
    }
}
foreach message $messages {
    lassign $message at detail
    if {![dict exists $placed $at]} {
        incr failures
        puts "synth_sdc_check: FAIL $sdc:$at: $detail"
    }
}
foreach message $foreign {
    incr failures
    puts "synth_sdc_check: FAIL $message"
}
if {$hidden > 0} {
    incr failures $hidden
    puts "synth_sdc_check: FAIL, the log held back $hidden more messages on these constraints, so lines shown as read may have failed too"
}
if {!$begun} {
    incr failures
    puts "synth_sdc_check: FAIL, no constraints section for $sdc in $log (synthesis read another file, or none)"
} elseif {!$ended} {
    incr failures
    puts "synth_sdc_check: FAIL, reading of $sdc stopped before its end"
}
if {$begun > 1} {
    puts "synth_sdc_check: note, $sdc was read $begun times"
}

# Report the counts by command and the other messages on constraints
set summary {}
foreach name [lsort [array names counts]] {
    lappend summary "$name $counts($name)"
}
puts "synth_sdc_check: commands by name: [join $summary {, }]"
foreach line $others {
    puts "synth_sdc_check: other message, $line"
}
set total [llength $commands]
if {$failures > 0} {
    puts "synth_sdc_check: FAIL, $failures failures in the $total commands of $sdc"
    exit 1
}
puts "synth_sdc_check: PASS, $total commands of $sdc read with no warning ($quiet of them hold, early or net values that synthesis does not use)"
