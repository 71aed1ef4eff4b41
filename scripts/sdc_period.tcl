# Clock period of a constraint file

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh sdc_period.tcl FILE.sdc CLOCK PERIOD_NS"
    exit 2
}
lassign $argv sdc_path clock period_ns

proc fail {message} {
    puts "sdc_period: FAIL, $message"
    exit 1
}

if {![string is double -strict $period_ns] || $period_ns <= 0} {
    fail "'$period_ns' is no period in ns"
}
if {[catch {open $sdc_path} channel]} {
    fail "can't read $sdc_path"
}
set text [read $channel]
close $channel

# Evaluate the file in a safe interpreter in which create_clock and set_units record their arguments,
# and every other command that the file calls returns nothing
set sdc [interp create -safe]
$sdc eval {
    set ::clock_calls {}
    set ::time_unit {}
    proc create_clock {args} {
        lappend ::clock_calls $args
    }
    proc set_units {args} {
        set index [lsearch -exact $args -time]
        if {$index >= 0} {
            set ::time_unit [lindex $args [expr {$index + 1}]]
        }
    }
    proc unknown {args} {
        return {}
    }
}
if {[catch {$sdc eval [list info script $sdc_path]; $sdc eval $text} message]} {
    fail "$sdc_path stops with an error when evaluated: $message"
}
set clock_calls [$sdc eval {set ::clock_calls}]
set time_unit [$sdc eval {set ::time_unit}]
interp delete $sdc

# Find the clock among the create_clock calls
set periods {}
foreach call $clock_calls {
    set index [lsearch -exact $call -name]
    if {$index < 0} {
        fail "a create_clock in $sdc_path has no -name: create_clock $call"
    }
    if {[lindex $call [expr {$index + 1}]] ne $clock} continue
    set index [lsearch -exact $call -period]
    if {$index < 0} {
        fail "create_clock of $clock in $sdc_path has no -period"
    }
    lappend periods [lindex $call [expr {$index + 1}]]
}
if {[llength $periods] != 1} {
    fail "$sdc_path creates $clock [llength $periods] times"
}
set period [lindex $periods 0]
if {![string is double -strict $period]} {
    fail "$clock in $sdc_path has the period '$period', which is no number"
}

# Take the time unit of the file, or else the ps of the ASAP7 libraries
set scales {ps 0.001 1ps 0.001 ns 1.0 1ns 1.0}
if {$time_unit eq ""} {
    set time_unit ps
} elseif {![dict exists $scales $time_unit]} {
    fail "$sdc_path sets the time unit '$time_unit', which this script does not read"
}
set found_ns [expr {$period * [dict get $scales $time_unit]}]
if {abs($found_ns - $period_ns) > 1e-6} {
    fail "$clock in $sdc_path has a period of [format %g $found_ns] ns ($period $time_unit), not $period_ns ns"
}
puts "sdc_period: PASS, $clock in $sdc_path has a period of $period_ns ns ($period $time_unit)"
