# Abstract of the block for the chip

if {[llength $argv] != 5} {
    puts stderr "usage: tclsh handoff_lef.tcl RAW.lef PORTS.txt OUT.lef \"CLOCK PORTS\" \"OBSTRUCTED LAYERS\""
    exit 2
}
lassign $argv raw_path ports_path out_path clock_ports layers

# Read the die and the supply ports of the database
set supplies {}
set channel [open $ports_path]
foreach line [split [string trim [read $channel]] "\n"] {
    if {[lindex $line 0] eq "die"} {
        lassign $line -> width height
    } elseif {[lindex $line 3] in {POWER GROUND}} {
        dict set supplies [lindex $line 1] [list [lindex $line 3] [lindex $line 4]]
    }
}
close $channel
if {![dict size $supplies]} {
    puts stderr "handoff_lef: $ports_path lists no supply port"
    exit 1
}

set channel [open $raw_path]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# Write a supply pin from the database's shapes
proc supply_pin {name} {
    global supplies
    lassign [dict get $supplies $name] type shapes
    set out [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $type ;" "    PORT"]
    foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
        lappend out "      LAYER $layer ;"
        foreach shape $shapes {
            if {[lindex $shape 0] eq $layer} {
                lappend out "        RECT  [join [lrange $shape 1 4] { }] ;"
            }
        }
    }
    lappend out "    END" "  END $name"
    return $out
}

# Copy the macro, marking clock pins, replacing the supply pins and closing only the listed layers
set out {}
set macro ""
set pin ""
set written {}
set skip 0
foreach line $lines {
    if {$skip} {
        if {[string trim $line] eq [string trim "END [expr {$pin eq "OBS" ? "" : $pin}]"]} {
            set skip 0
            set pin ""
        }
        continue
    }
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        if {[dict exists $supplies $pin]} {
            lappend out {*}[supply_pin $pin]
            lappend written $pin
            set skip 1
            continue
        }
    } elseif {[regexp {^\s*USE\s+SIGNAL\s*;} $line] && $pin in $clock_ports} {
        set line "    USE CLOCK ;"
    } elseif {[regexp {^\s*SIZE\s} $line]} {
        lappend out $line "  SYMMETRY X Y ;"
        continue
    } elseif {[regexp {^\s*SYMMETRY\s} $line]} {
        continue
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set skip 1
        set pin OBS
        continue
    } elseif {[regexp {^END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
        foreach name [dict keys $supplies] {
            if {$name ni $written} {
                lappend out {*}[supply_pin $name]
            }
        }
        lappend out "  OBS"
        foreach layer $layers {
            lappend out "    LAYER $layer ;" [format "      RECT  0 0 %s %s ;" $width $height]
        }
        lappend out "  END"
    }
    lappend out $line
}

# Check the result: the die, every supply with its use, and no pin lost
set text [join $out "\n"]
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> lef_width lef_height] ||
    abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
    puts stderr "handoff_lef: the abstract's size differs from the die, $width x $height"
    exit 1
}
set raw_pins [llength [regexp -all -inline -line {^\s*PIN\s+\S+} [join $lines "\n"]]]
set pins [llength [regexp -all -inline -line {^\s*PIN\s+\S+} $text]]
if {$pins < $raw_pins} {
    puts stderr "handoff_lef: $raw_pins pins in $raw_path, $pins written"
    exit 1
}
set channel [open $out_path w]
puts $channel $text
close $channel
puts "handoff_lef: $out_path with $pins pins, [llength $clock_ports] of them clocks, supplies on\
    [lsort -unique [concat {*}[lmap {name info} $supplies {lmap shape [lindex $info 1] {lindex $shape 0}}]]], obstructions on $layers"
