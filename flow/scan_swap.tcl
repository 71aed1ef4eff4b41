# Scan flip-flop swap

# Leave the constraints out, since they would lose the flip-flops that are replaced.
source flow/setup.tcl
load_stage pdn 0

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net, which the RTL may leave unread
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# Replace each DFFHQN by the SDFH of its drive and flavor, under the same name
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        if {[[$inst getMaster] isSequential]} {
            lappend kept "[$inst getName] $master_name"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    # Feed SI from D until the chains are stitched, so that shift holds the functional value.
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "scan_swap: $swapped flip-flops swapped, [llength $kept] other sequential cells kept"
set listing [open [file join $reports scan_swap.txt] w]
puts $listing "swapped $swapped"
foreach line $kept {
    puts $listing "kept $line"
}
close $listing

save_stage scan
