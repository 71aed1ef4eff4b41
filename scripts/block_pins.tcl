# Pins of a block

set usage "usage: tclsh block_pins.tcl write FINAL.def OUT.txt MAKE_TARGET\n       tclsh block_pins.tcl compare REFERENCE.txt VIEW.lef|VIEW.def MACRO"
if {[llength $argv] != 4 || [lindex $argv 0] ni {write compare}} {
    puts stderr $usage
    exit 2
}

proc fail {message} {
    puts "block_pins: FAIL, $message"
    exit 1
}

proc read_file {path} {
    if {[catch {open $path} channel]} {
        fail "can't read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# Format one shape as a line: pin, layer and rectangle in um from the die origin
proc shape_line {pin layer x1 y1 x2 y2} {
    format "%s %s %.3f %.3f %.3f %.3f" $pin $layer \
        [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

# Read the PINS section of a DEF. Only FIXED or PLACED pins in orientation N are read, because those are
# the only ones that the pin stage writes, and any other statement fails rather than being skipped.
proc def_pins {path} {
    if {[catch {open $path} channel]} {
        fail "can't read $path"
    }
    set units ""
    set count ""
    set section {}
    while {[gets $channel line] >= 0} {
        if {$count eq ""} {
            regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
            regexp {^PINS\s+(\d+)\s*;} $line -> count
        } elseif {[regexp {^END\s+PINS} $line]} {
            break
        } else {
            lappend section $line
        }
    }
    close $channel
    if {$units eq ""} {
        fail "$path has no UNITS DISTANCE MICRONS line before its PINS section"
    }
    if {$count eq "" || ![regexp {^END\s+PINS} $line]} {
        fail "$path has no whole PINS section"
    }
    set statements [split [join $section "\n"] ";"]
    if {[string trim [lindex $statements end]] ne ""} {
        fail "unparsed text at the end of the PINS section of $path: [string range [string trim [lindex $statements end]] 0 80]"
    }
    set lines {}
    set pins 0
    foreach statement [lrange $statements 0 end-1] {
        set words [regexp -all -inline {\S+} $statement]
        if {[lindex $words 0] ne "-" || [llength $words] < 2} {
            fail "unparsed statement in the PINS section of $path: [string range [join $words] 0 80]"
        }
        set pin [lindex $words 1]
        set shapes {}
        set placed 0
        set index 2
        while {$index < [llength $words]} {
            if {[lindex $words $index] ne "+"} {
                fail "unparsed word '[lindex $words $index]' in pin $pin of $path"
            }
            set keyword [lindex $words [incr index]]
            switch -- $keyword {
                NET - DIRECTION - USE {
                    incr index 2
                }
                SPECIAL - PORT {
                    incr index
                }
                LAYER {
                    if {![regexp {^LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} \
                            [join [lrange $words $index [expr {$index + 9}]]] -> layer x1 y1 x2 y2]} {
                        fail "unparsed LAYER shape in pin $pin of $path: [join [lrange $words $index [expr {$index + 9}]]]"
                    }
                    lappend shapes [list $layer $x1 $y1 $x2 $y2]
                    incr index 10
                }
                FIXED - PLACED {
                    if {![regexp {^\S+ \( (-?\d+) (-?\d+) \) (\S+)$} \
                            [join [lrange $words $index [expr {$index + 5}]]] -> x y orientation]} {
                        fail "unparsed placement of pin $pin in $path"
                    }
                    if {$orientation ne "N"} {
                        fail "pin $pin of $path is placed in orientation $orientation, which this script does not read"
                    }
                    foreach shape $shapes {
                        lassign $shape layer x1 y1 x2 y2
                        lappend lines [shape_line $pin $layer \
                            [expr {($x + $x1) / double($units)}] [expr {($y + $y1) / double($units)}] \
                            [expr {($x + $x2) / double($units)}] [expr {($y + $y2) / double($units)}]]
                    }
                    set shapes {}
                    incr placed
                    incr index 6
                }
                default {
                    fail "pin $pin of $path has '+ $keyword', which this script does not read"
                }
            }
        }
        if {!$placed || [llength $shapes]} {
            fail "pin $pin of $path has a shape without a placement"
        }
        incr pins
    }
    if {$pins != $count} {
        fail "$path declares $count pins and holds $pins"
    }
    return $lines
}

# Read the pins of one macro of a LEF, whose rectangles are in um from the macro origin
proc lef_pins {path macro} {
    set lines {}
    set inside 0
    set found 0
    set pin ""
    set layer ""
    set line_number 0
    foreach line [split [read_file $path] "\n"] {
        incr line_number
        set words [regexp -all -inline {[^\s;]+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "MACRO"} {
            set inside [expr {[lindex $words 1] eq $macro}]
            incr found $inside
        } elseif {!$inside} {
            continue
        } elseif {$keyword eq "ORIGIN" && ([lindex $words 1] != 0 || [lindex $words 2] != 0)} {
            fail "$macro in $path has its origin at [lrange $words 1 2], not at the die's corner"
        } elseif {$keyword eq "PIN"} {
            set pin [lindex $words 1]
            set layer ""
        } elseif {$keyword eq "END" && [lindex $words 1] eq $macro} {
            set inside 0
        } elseif {$keyword eq "END" && [lindex $words 1] eq $pin && $pin ne ""} {
            set pin ""
        } elseif {$pin eq ""} {
            continue
        } elseif {$keyword eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$keyword eq "RECT"} {
            if {[llength $words] != 5 || $layer eq ""} {
                fail "unparsed RECT of pin $pin at $path line $line_number: [string trim $line]"
            }
            foreach value [lrange $words 1 4] {
                if {![string is double -strict $value]} {
                    fail "unparsed RECT of pin $pin at $path line $line_number: [string trim $line]"
                }
            }
            lappend lines [shape_line $pin $layer {*}[lrange $words 1 4]]
        } elseif {$keyword in {POLYGON VIA}} {
            fail "pin $pin at $path line $line_number has a $keyword, which this script does not read"
        }
    }
    if {$found != 1} {
        fail "$path holds $found macros named $macro"
    }
    return $lines
}

# Group shape lines by pin
proc by_pin {lines} {
    set pins {}
    foreach line $lines {
        dict lappend pins [lindex $line 0] [lrange $line 1 end]
    }
    dict for {pin shapes} $pins {
        dict set pins $pin [lsort $shapes]
    }
    return $pins
}

# Write the reference from a final DEF
if {[lindex $argv 0] eq "write"} {
    lassign $argv -> def_path out_path target
    set lines [lsort -dictionary [def_pins $def_path]]
    if {![llength $lines]} {
        fail "$def_path has no pin shape"
    }
    set digest [lindex [exec md5sum $def_path] 0]
    set channel [open $out_path w]
    puts $channel "# Generated by make $target with scripts/block_pins.tcl from $def_path (MD5 $digest)"
    puts $channel "# pin layer x_min y_min x_max y_max, in um from the die origin, one line a pin shape"
    puts $channel [join $lines "\n"]
    close $channel
    puts "block_pins: $out_path with [llength $lines] shapes of [dict size [by_pin $lines]] pins from $def_path"
    exit 0
}

# Compare the pins of a view with the reference
lassign $argv -> reference_path view_path macro
set reference_lines {}
foreach line [split [read_file $reference_path] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
        fail "unparsed line in $reference_path: $line"
    }
    lappend reference_lines $line
}
if {![llength $reference_lines]} {
    fail "$reference_path lists no pin"
}
switch -- [file extension $view_path] {
    .def {
        set view_lines [def_pins $view_path]
    }
    .lef {
        set view_lines [lef_pins $view_path $macro]
    }
    default {
        fail "$view_path is neither a DEF nor a LEF"
    }
}
set reference [by_pin $reference_lines]
set view [by_pin $view_lines]
puts "block_pins: comparing [dict size $view] pins of $view_path with [dict size $reference] of $reference_path"

set differences {}
foreach pin [lsort -dictionary -unique [concat [dict keys $reference] [dict keys $view]]] {
    if {![dict exists $view $pin]} {
        lappend differences "$pin is missing from $view_path"
    } elseif {![dict exists $reference $pin]} {
        lappend differences "$pin is not in the reference: [lindex [dict get $view $pin] 0]"
    } elseif {[dict get $reference $pin] ne [dict get $view $pin]} {
        set expected [dict get $reference $pin]
        set found [dict get $view $pin]
        if {[llength $expected] == 1 && [llength $found] == 1} {
            lappend differences "$pin is at [lindex $found 0], the reference at [lindex $expected 0]"
        } else {
            set extra 0
            foreach shape $found {
                if {$shape ni $expected} {
                    incr extra
                }
            }
            lappend differences "$pin has [llength $found] shapes, $extra of them not among the reference's [llength $expected]"
        }
    }
}
if {[llength $differences]} {
    foreach difference [lrange $differences 0 9] {
        puts "block_pins: $difference"
    }
    set count [llength $differences]
    fail "$view_path differs from $reference_path in the name, layer or place of $count [expr {$count == 1 ? "pin" : "pins"}],\
        first [lindex $differences 0]"
}
puts "block_pins: PASS, the [dict size $view] pins of $view_path equal $reference_path in name, layer and place ([llength $view_lines] shapes)"
