# Corner order of the timing models of one mode
#
# Each model must be written in a session that has only its own corner loaded: with several corners
# loaded, a fast model can carry the slow corner's clock-to-output and insertion delay, which hides
# hold misses at the chip top. This check reads the SS, TT and FF models of one mode and requires,
# for every output's clock-to-output arcs and every clock's insertion delay, that the smallest delay
# falls from SS to TT to FF. It fails on a model that can't be read, an arc that is missing from one
# of them, or a delay out of order.

if {[llength $argv] != 5} {
    puts stderr "usage: tclsh handoff_corner_order.tcl OUT.txt MODE SLOW.lib TYPICAL.lib FAST.lib"
    exit 2
}
lassign $argv out_path mode slow_path typical_path fast_path

# Return a dict {pin,kind smallest-delay} of a model, where kind is output (clock-to-output arcs)
# or insertion (the clock tree path arcs of a clock pin)
proc read_delays {path} {
    if {[catch {open $path} channel]} {
        puts "handoff_corner_order: FAIL, can't read $path"
        exit 1
    }
    set delays {}
    set pin ""
    set kind ""
    set table ""
    set values ""
    set line_number 0
    foreach line [split [read $channel] "\n"] {
        incr line_number
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
            set pin $name
            set kind ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set kind ""
        } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line -> type]} {
            switch -glob -- $type {
                rising_edge - falling_edge { set kind output }
                *_clock_tree_path { set kind insertion }
                default { set kind "" }
            }
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} {
            set values ""
        } elseif {$table ne "" && [regexp {values\(} $line]} {
            set values $line
        } elseif {$table ne "" && $values ne ""} {
            append values $line
        }
        if {$table ne "" && $values ne "" && [string match "*);*" $values]} {
            if {$kind ne "" && $pin ne ""} {
                regsub -all {values\(|\);|[\\"]} $values "" numbers
                set numbers [string map {, " "} $numbers]
                if {[llength $numbers] == 0} {
                    puts "handoff_corner_order: FAIL, empty table at $path line $line_number"
                    exit 1
                }
                foreach number $numbers {
                    if {![string is double -strict $number]} {
                        puts "handoff_corner_order: FAIL, unparsed value '$number' at $path line $line_number"
                        exit 1
                    }
                }
                set smallest [tcl::mathfunc::min {*}$numbers]
                set key "$pin,$kind"
                if {![dict exists $delays $key] || $smallest < [dict get $delays $key]} {
                    dict set delays $key $smallest
                }
            }
            set table ""
            set values ""
        }
    }
    close $channel
    if {[dict size $delays] == 0} {
        puts "handoff_corner_order: FAIL, no clock-to-output or insertion arc in $path"
        exit 1
    }
    return $delays
}

set slow [read_delays $slow_path]
set typical [read_delays $typical_path]
set fast [read_delays $fast_path]

set failures {}
set counts {output 0 insertion 0}
set closest ""
set closest_ratio 0.0
foreach key [lsort [dict keys $slow]] {
    lassign [split $key ,] pin kind
    if {![dict exists $typical $key] || ![dict exists $fast $key]} {
        lappend failures "$pin ($kind) has no arc in every model"
        continue
    }
    set ss [dict get $slow $key]
    set tt [dict get $typical $key]
    set ff [dict get $fast $key]
    dict incr counts $kind
    if {!($ff < $tt && $tt < $ss)} {
        lappend failures "$pin ($kind) SS $ss TT $tt FF $ff ps"
        continue
    }
    set ratio [expr {$ff / $ss}]
    if {$ratio > $closest_ratio} {
        set closest_ratio $ratio
        set closest "$pin ($kind) SS $ss TT $tt FF $ff ps"
    }
}
foreach {name model} [list typical $typical fast $fast] {
    foreach key [dict keys $model] {
        if {![dict exists $slow $key]} {
            lappend failures "[lindex [split $key ,] 0] has an arc in the $name model only"
        }
    }
}

set channel [open $out_path w]
puts $channel "Corner order of the $mode models: smallest clock-to-output and insertion delay, SS > TT > FF"
puts $channel "outputs [dict get $counts output], clock insertion arcs [dict get $counts insertion]"
if {$closest ne ""} {
    puts $channel [format "closest: %s, FF/SS %.2f" $closest $closest_ratio]
}
foreach failure $failures {
    puts $channel "out of order: $failure"
}
close $channel

if {[llength $failures] > 0} {
    puts "handoff_corner_order: FAIL, $mode: [llength $failures] arcs out of order or missing, first: [lindex $failures 0]"
    exit 1
}
puts "handoff_corner_order: PASS, $mode: [dict get $counts output] outputs and [dict get $counts insertion] clock insertion arcs fall from SS to TT to FF; closest [format %.2f $closest_ratio] FF/SS at $closest"
