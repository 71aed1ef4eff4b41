# Damaged copy of a hand-off view

if {[llength $argv] != 4 || [lindex $argv 0] ni {lef lib}} {
    puts stderr "usage: tclsh handoff_damage.tcl lef|lib PIN IN OUT"
    exit 2
}
lassign $argv kind pin in_path out_path
set channel [open $in_path]
set lines [split [read $channel] "\n"]
close $channel

# Drop the pin's group: PIN to END in a LEF, the pin group with its braces in a Liberty file
set out {}
set dropped 0
set depth -1
foreach line $lines {
    if {$depth >= 0} {
        if {$kind eq "lef"} {
            if {[string trim $line] eq "END $pin"} {
                set depth -1
            }
        } else {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth <= 0} {
                set depth -1
            }
        }
        continue
    }
    if {($kind eq "lef" && [string trim $line] eq "PIN $pin") ||
        ($kind eq "lib" && [regexp "^\\s*pin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $pin]\"?\\s*\\)" $line])} {
        incr dropped
        set depth [expr {$kind eq "lef" ? 1 : [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    lappend out $line
}
if {$dropped != 1} {
    puts stderr "handoff_damage: found $pin $dropped times in $in_path"
    exit 1
}
file mkdir [file dirname $out_path]
set channel [open $out_path w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "handoff_damage: $out_path is $in_path without $pin"
