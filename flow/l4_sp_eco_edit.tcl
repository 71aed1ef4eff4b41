# Edits of the fix on release 2.3's routed database

read_db $::env(L4_SP_ECO_START)
set block [ord::get_db_block]

# Read the edit table
set edits {}
set channel [open $::env(L4_SP_ECO_EDITS)]
while {[gets $channel line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 4} {
        error "edit: not instance pin leaves joins: $line"
    }
    lappend edits $line
}
close $channel
puts "edit: [llength $edits] edits in $::env(L4_SP_ECO_EDITS)"

# Find the table's instances and nets, and those of them that hold dont_touch
set instances {}
set nets {}
foreach edit $edits {
    lassign $edit inst_name pin leaves joins
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "edit: no instance $inst_name"
    }
    dict set instances $inst_name $inst
    foreach net_name [list $leaves $joins] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "edit: no net $net_name"
        }
        dict set nets $net_name $net
    }
}
set held_instances {}
dict for {name inst} $instances {
    if {[$inst isDoNotTouch]} {
        lappend held_instances $name
    }
}
set held_nets {}
dict for {name net} $nets {
    if {[$net isDoNotTouch]} {
        lappend held_nets $name
    }
}
puts "edit: dont_touch on [llength $held_instances] of [dict size $instances] instances and\
    [llength $held_nets] of [dict size $nets] nets of the table"

# Try the first edit while dont_touch holds, and undo it where the database takes it
lassign [lindex $edits 0] inst_name pin leaves joins
set iterm [[dict get $instances $inst_name] findITerm $pin]
set held [expr {[[dict get $instances $inst_name] isDoNotTouch] ? "held" : "not held"}]
if {[catch {$iterm disconnect; $iterm connect [dict get $nets $joins]} message]} {
    puts "edit: with dont_touch $held, $inst_name $pin is refused: $message"
} else {
    puts "edit: with dont_touch $held, $inst_name $pin is not refused by this database"
    $iterm disconnect
    $iterm connect [dict get $nets $leaves]
}

# Lift dont_touch on exactly the table's instances and nets
foreach name $held_instances {
    [dict get $instances $name] setDoNotTouch 0
}
foreach name $held_nets {
    [dict get $nets $name] setDoNotTouch 0
}

# Move each pin from the net that it leaves to the net that it joins
foreach edit $edits {
    lassign $edit inst_name pin leaves joins
    set iterm [[dict get $instances $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edit: $inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $leaves} {
        error "edit: $inst_name $pin is not on $leaves"
    }
    $iterm disconnect
    $iterm connect [dict get $nets $joins]
    puts "edit: $inst_name $pin $leaves -> $joins"
}

# Set dont_touch again where it was
foreach name $held_instances {
    [dict get $instances $name] setDoNotTouch 1
}
foreach name $held_nets {
    [dict get $nets $name] setDoNotTouch 1
}
set unheld 0
foreach name $held_instances {
    if {![[dict get $instances $name] isDoNotTouch]} {
        incr unheld
    }
}
foreach name $held_nets {
    if {![[dict get $nets $name] isDoNotTouch]} {
        incr unheld
    }
}
if {$unheld} {
    error "edit: $unheld instances or nets lost dont_touch"
}
puts "edit: dont_touch set again on [llength $held_instances] instances and [llength $held_nets] nets"

# Save the edited database, with a DEF and a netlist
set out $::env(L4_SP_ECO_OUT)
write_db $out.odb
write_def $out.def
write_verilog $out.v
puts "edit: saved $out"
