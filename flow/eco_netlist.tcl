# ECO netlist on the release 1.0 database

source flow/setup.tcl
read_db $::env(ECO_BASE_DB)

set db [ord::get_db]
set block [ord::get_db_block]

# Names with brackets are kept escaped in the database, as the flow's own instances are
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [database_name $name]]
    }
    if {$net eq "NULL"} {
        error "eco_netlist: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        error "eco_netlist: no instance $name"
    }
    return $inst
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_netlist: no pin $pin on [$inst getName]"
    }
    return $iterm
}

# Apply the edits in their order: nets, then each cell with its pins, then the moved loads
set counts [dict create net 0 cell 0 connect 0 move 0]
set touched [dict create]
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    set kind [lindex $fields 0]
    switch $kind {
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} {
                error "eco_netlist: net $name exists already"
            }
            odb::dbNet_create $block $name
        }
        cell {
            lassign [lrange $fields 1 end] name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco_netlist: no master $master_name"
            }
            if {[$block findInst [database_name $name]] ne "NULL"} {
                error "eco_netlist: instance $name exists already"
            }
            odb::dbInst_create $block $master [database_name $name]
        }
        connect {
            lassign [lrange $fields 1 end] inst_name pin net_name
            set net [find_net $net_name]
            [find_pin [find_inst $inst_name] $pin] connect $net
            dict set touched [$net getName] 1
        }
        move {
            lassign [lrange $fields 1 end] inst_name pin old_name new_name
            set iterm [find_pin [find_inst $inst_name] $pin]
            set old [find_net $old_name]
            if {[$iterm getNet] ne $old} {
                error "eco_netlist: $inst_name/$pin is not on $old_name"
            }
            $iterm disconnect
            $iterm connect [find_net $new_name]
            dict set touched $old_name 1
            dict set touched $new_name 1
        }
        default {
            error "eco_netlist: unknown edit $line"
        }
    }
    dict incr counts $kind
}
close $channel
puts "eco_netlist: [dict get $counts net] nets and [dict get $counts cell] cells made,\
    [dict get $counts connect] pins connected, [dict get $counts move] loads moved"

# Connect the supplies of the new cells
global_connect

# List the nets whose pins changed, for the routing stages
set listing [open [file join $reports eco_netlist_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
    puts $listing $name
}
close $listing
puts "eco_netlist: [dict size $touched] nets with changed pins, the new ones included"

# Check that every new cell has all its signal pins connected
set open_pins 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            puts "eco_netlist: open pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "eco_netlist: $open_pins open pins on the new cells"
}

save_stage netlist
