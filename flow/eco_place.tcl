# ECO placement

source flow/setup.tcl
load_stage netlist 0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Return the pins of a net as sorted "instance pin" pairs, ports as "PIN name"
proc net_pins {net} {
    set pins [lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return [lsort $pins]
}

# Read the cells and the pins of every net of the release layout from its DEF
set channel [open $::env(ECO_BASE_DEF)]
set text [read $channel]
close $channel
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
set base_cells [dict create]
foreach {-> name master status x y orient} [regexp -all -inline -line \
        {^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} \
        [string range $text $start $end]] {
    if {[lsearch -exact $::env(FILL_CELLS) $master] >= 0} continue
    dict set base_cells $name [list $master $x $y [string map {FN MY FS MX FW MXR90 FE MYR90 N R0 S R180 W R90 E R270} $orient]]
}
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set base_nets [dict create]
foreach record [lrange [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01] 1 end] {
    set header [string range $record 0 [string first "+" $record]]
    set name [lindex [split $header] 0]
    set pins [lsort [lmap {-> inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $header] {list $inst $pin}]]
    dict set base_nets $name $pins
}
unset text
puts "eco_place: release layout has [dict size $base_cells] cells without fill and [dict size $base_nets] nets"

# Check the cells of the release layout, which the netlist stage may remove but never move
set removed {}
set moved {}
foreach {name entry} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    lassign $entry master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
puts "eco_place: [llength $removed] cells of the release layout removed, [llength $moved] moved"
if {[llength $moved] > 0} {
    puts "eco_place: FAIL, moved before placement: [lrange $moved 0 9]"
    exit 1
}

# Find the new cells, which the netlist stage leaves unplaced, and check that their names mark them as new logic
set new_cells {}
set misnamed {}
foreach inst [$block getInsts] {
    set named 0
    foreach pattern $::env(ECO_CELL_PATTERNS) {
        if {[string match $pattern [$inst getName]]} {
            set named 1
        }
    }
    if {![$inst isPlaced]} {
        lappend new_cells $inst
    }
    if {$named == [$inst isPlaced]} {
        lappend misnamed [$inst getName]
    }
}
if {![llength $new_cells]} {
    error "eco_place: the netlist has no unplaced cell"
}
if {[llength $misnamed]} {
    error "eco_place: [llength $misnamed] cells are placed and named as new logic, or unplaced and not, such as [lrange $misnamed 0 4]"
}

# Replace each new DFFHQN by the SDFH of its drive and flavor, as the release swap did.
# SI and SE stay open until the stitching stage joins them to the chains and the scan enable tree.
set swapped 0
set placed_cells {}
foreach inst $new_cells {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        if {[$master isSequential]} {
            error "eco_place: new sequential cell [$inst getName] ([$master getName]) has no scan twin"
        }
        lappend placed_cells $inst
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    lappend placed_cells $scan_flop
    incr swapped
}
set new_cells $placed_cells
global_connect
puts "eco_place: [llength $new_cells] new cells, $swapped flip-flops swapped for scan flip-flops"

# Take the wires off every net whose pins differ from the release layout, so that routing starts them afresh.
# Clock nets keep theirs: the clock stage takes the new flip-flops off them again, and a clock wire
# routed anew would move the clock of every sink below it.
set new_nets 0
set changed_nets 0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $base_nets $name]} {
        incr new_nets
    } elseif {[net_pins $net] eq [dict get $base_nets $name]} {
        continue
    } elseif {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
        continue
    } else {
        incr changed_nets
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_place: $new_nets new nets, [expr {$changed_nets + $clock_nets}] nets of the release layout with changed pins,\
    $clock_nets of them clocks, which keep their wires"

# Take out the fill, which the final stage lays again
remove_fillers

# Lock every cell of the release layout, keeping its status to restore
set statuses {}
set locations {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    dict set locations $inst [$inst getLocation]
    $inst setPlacementStatus LOCKED
}

# Find the neighbours of each new cell, leaving out clocks and nets of high fanout
set fanout_limit 40
set anchors {}
set links {}
foreach inst $new_cells {
    dict set anchors $inst {}
    dict set links $inst {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $fanout_limit} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $statuses $neighbour]} {
                lassign [$other getAvgXY] found x y
                dict lappend anchors $inst [list $x $y]
            } else {
                dict lappend links $inst $neighbour
            }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            dict lappend anchors $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

# Put each new cell at the centroid of its neighbours, the new ones at their latest centroid
set targets {}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set points [dict get $anchors $inst]
        foreach neighbour [dict get $links $inst] {
            if {[dict exists $targets $neighbour]} {
                lappend points [dict get $targets $neighbour]
            }
        }
        if {![llength $points]} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        dict set targets $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}
set unanchored [expr {[llength $new_cells] - [dict size $targets]}]
if {$unanchored > 0} {
    error "eco_place: $unanchored new cells have no placed neighbour"
}

# Set each new cell down there, inside the core, for the legalizer to take to free sites
set core [$block getCoreArea]
foreach inst $new_cells {
    lassign [dict get $targets $inst] x y
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Legalize the new cells around the locked ones
detailed_placement

# Check that no locked cell moved, then restore the statuses
set moved 0
dict for {inst status} $statuses {
    if {[$inst getLocation] ne [dict get $locations $inst]} {
        incr moved
    }
    $inst setPlacementStatus $status
}
puts "eco_place: $moved cells of the release layout moved"
if {$moved > 0} {
    puts "eco_place: FAIL, the legalizer moved locked cells"
    exit 1
}
check_placement -verbose

# Report how far each new cell went from its centroid
set report [open [file join $reports eco_place.txt] w]
puts $report [format "%-60s %-24s %9s %9s %8s" cell master x_um y_um moved_um]
set distances {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
    lassign [dict get $targets $inst] target_x target_y
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
    lappend distances $distance
    puts $report [format "%-60s %-24s %9.3f %9.3f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance]
}
close $report
set distances [lsort -real $distances]
puts [format "eco_place: new cells legalized %.2f um from their centroids on average, %.2f um at most" \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [lindex $distances end]]

save_stage placed
