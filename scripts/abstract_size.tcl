# Size of a block's abstract

if {[llength $argv] != 5} {
    puts stderr "usage: tclsh abstract_size.tcl ABSTRACT.lef MACRO WIDTH HEIGHT TOLERANCE"
    exit 2
}
lassign $argv lef_path macro width height tolerance
foreach value [list $width $height $tolerance] {
    if {![string is double -strict $value] || $value < 0} {
        puts "abstract_size: FAIL, '$value' is no size in um"
        exit 1
    }
}

# Read the abstract
if {[catch {open $lef_path} channel]} {
    puts "abstract_size: FAIL, can't read $lef_path"
    exit 1
}
set lines [split [read $channel] "\n"]
close $channel

# Collect the SIZE lines of the macro
set inside 0
set found 0
set sizes {}
set line_number 0
foreach line $lines {
    incr line_number
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set inside [expr {$name eq $macro}]
        incr found $inside
    } elseif {$inside && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
        set inside 0
    } elseif {$inside && [regexp {^\s*SIZE\M} $line]} {
        if {![regexp {^\s*SIZE\s+([0-9.eE+-]+)\s+BY\s+([0-9.eE+-]+)\s*;\s*$} $line -> lef_width lef_height]
            || ![string is double -strict $lef_width] || ![string is double -strict $lef_height]} {
            puts "abstract_size: FAIL, unparsed SIZE line at $lef_path line $line_number: [string trim $line]"
            exit 1
        }
        lappend sizes [list $lef_width $lef_height]
    }
}
if {$found != 1} {
    puts "abstract_size: FAIL, $lef_path holds $found macros named $macro"
    exit 1
}
if {[llength $sizes] != 1} {
    puts "abstract_size: FAIL, macro $macro in $lef_path has [llength $sizes] SIZE lines"
    exit 1
}

# Compare with the die, allowing the tolerance plus float noise
lassign [lindex $sizes 0] lef_width lef_height
set slack [expr {$tolerance + 1e-9}]
if {abs($lef_width - $width) > $slack || abs($lef_height - $height) > $slack} {
    puts "abstract_size: FAIL, $macro in $lef_path is $lef_width x $lef_height um, not the die of $width x $height um (within $tolerance um)"
    exit 1
}
puts "abstract_size: PASS, $macro in $lef_path is $lef_width x $lef_height um, the die of $width x $height um (within $tolerance um)"
