# Hand-off constraints with plain port budgets

if {[llength $argv] < 5} {
    puts stderr "usage: tclsh handoff_sdc.tcl MODE.sdc DEFAULT_CORNER OUT.sdc MODEL.sdc LATENCY_FILE..."
    exit 2
}
set latency_files [lassign $argv source default_corner out_path model_path]

# Read the arrivals as {corner {clock {pin early late}}}
set arrivals {}
foreach path $latency_files {
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line mode corner clock pin early late
        dict set arrivals $corner $clock [list $pin $early $late]
    }
    close $channel
}
if {![dict exists $arrivals $default_corner]} {
    puts stderr "handoff_sdc: no arrivals at $default_corner among $latency_files"
    exit 1
}
set corners [dict keys $arrivals]

proc read_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split [string trimright $text "\n"] "\n"]
}

# Write the note that takes the place of at_mean_arrival, and the choice of corner
proc arrival_note {} {
    global arrivals default_corner corners
    set names {slow SS typical TT fast FF}
    set note [list \
        "# Port budgets from the clock ports, in ps. The block's own constraints count each budget from the clock" \
        "# arrival at the register nearest the mean arrival of its clock. That arrival is added here to input delays" \
        "# and taken from output delays, late for -max inputs and -min outputs and early for the other two, so each" \
        "# budget holds exactly at the corner that handoff_corner names ([join $corners {, }]; default $default_corner)." \
        "# Set handoff_corner before this file is read, and time one corner a session."]
    lappend note "# Early and late arrival at the register nearest the mean clock arrival, at each corner:"
    foreach clock [lsort [dict keys [dict get $arrivals $default_corner]]] {
        foreach corner $corners {
            if {![dict exists $arrivals $corner $clock]} continue
            lassign [dict get $arrivals $corner $clock] pin early late
            lappend note "#   $clock [string map $names $corner] $early to $late at $pin"
        }
    }
    lappend note "if {!\[info exists ::handoff_corner\]} {" "    set ::handoff_corner $default_corner" "}"
    lappend note "if {\$::handoff_corner ni {$corners}} {" \
        "    error \"handoff_corner must be one of $corners, not \$::handoff_corner\"" "}"
    return $note
}

# Turn one budget of at_mean_arrival into plain numbers, one line a corner
proc budget_lines {command clock_variable rest} {
    global clocks arrivals corners variables
    if {![dict exists $clocks $clock_variable]} {
        error "handoff_sdc: \$$clock_variable is not a clock of at_mean_arrival"
    }
    set clock [dict get $clocks $clock_variable]
    if {![regexp {^(?:(-max|-min)\s+)?(\[expr \{[^\}]*\}\]|\S+)\s+(.+)$} $rest -> side value objects]} {
        error "handoff_sdc: cannot read the budget '$rest'"
    }
    set calculator [interp create -safe]
    dict for {name number} $variables {
        $calculator eval [list set $name $number]
    }
    set delay [$calculator eval [list subst $value]]
    interp delete $calculator
    if {![string is double -strict $delay]} {
        error "handoff_sdc: budget '$value' is no number"
    }
    set sides [expr {$side eq "" ? {-max -min} : [list $side]}]
    set lines [list "switch \$::handoff_corner \{"]
    foreach corner $corners {
        lassign [dict get $arrivals $corner $clock] pin early late
        set body {}
        foreach side $sides {
            if {$command eq "set_input_delay"} {
                set shift [expr {$side eq "-max" ? $late : $early}]
                set number [expr {$delay + $shift}]
            } else {
                set shift [expr {$side eq "-max" ? $early : $late}]
                set number [expr {$delay - $shift}]
            }
            lappend body [format "%s -clock %s %s %.3f %s" $command $clock $side $number $objects]
        }
        lappend lines "    $corner \{"
        foreach line $body {
            lappend lines "        $line"
        }
        lappend lines "    \}"
    }
    lappend lines "\}"
    return $lines
}

# Expand one constraint file, inlining the files that it sources
proc expand {path} {
    global clocks variables
    set out {}
    foreach line [read_lines $path] {
        if {[regexp {^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            lappend out {*}[expand [file join [file dirname $path] $name]]
        } elseif {[regexp {^source\s+\S*/signoff/\S+$} $line]} {
            if {[string match "#*" [lindex $out end]]} {
                set out [lrange $out 0 end-1]
            }
            lappend out {*}[arrival_note]
        } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $line -> name clock]} {
            dict set clocks $name $clock
        } elseif {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.+)$} $line -> command name rest]} {
            lappend out {*}[budget_lines $command $name $rest]
        } else {
            if {[regexp {^set\s+(\w+)\s+([-0-9.]+)$} $line -> name number]} {
                dict set variables $name $number
            }
            lappend out $line
        }
    }
    return $out
}

set clocks {}
set variables {}
set lines [expand $source]

# Check that no call of at_mean_arrival is left
set text [join $lines "\n"]
foreach word {at_mean_arrival mean_clock_arrival signoff "\{*\}\$"} {
    if {[string first $word $text] >= 0} {
        puts stderr "handoff_sdc: '$word' is left in the constraints of $source"
        exit 1
    }
}
if {![dict size $clocks]} {
    puts stderr "handoff_sdc: $source uses no clock of at_mean_arrival"
    exit 1
}

# Write the hand-off file and the model's copy without the input drivers
set lines [linsert $lines 1 "# Hand-off constraints of the block, written by scripts/handoff_sdc.tcl from $source"]
set channel [open $out_path w]
puts $channel [join $lines "\n"]
close $channel
set channel [open $model_path w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell\s}] "\n"]
close $channel
set budgets [llength [lsearch -all -regexp $lines {^\s*set_(input|output)_delay\s}]]
puts "handoff_sdc: $out_path with $budgets budgets at each of $corners (default $default_corner), and $model_path without input drivers"
