# Floorplan with kept spare cells

source flow/floorplan.tcl

# Keep the spare gates and their tie nets from here on, so that no repair resizes, buffers, moves or removes them.
# The spare flip-flops stay free until the tree's hold repair, since the scan stitch and the tree rewire them.
set spare_gates {}
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match u_spares.* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} continue
    lappend spare_gates [$inst getName]
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [[$iterm getNet] getName]
            }
        }
    }
}
if {[llength $spare_gates] == 0 || [llength $tie_nets] == 0} {
    error "floorplan: no spare gates or tie nets under u_spares"
}
foreach name $spare_gates {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $tie_nets {
    [$block findNet $name] setDoNotTouch 1
}
puts "floorplan: [llength $spare_gates] spare gates and [llength $tie_nets] tie nets kept"

save_stage floorplan
