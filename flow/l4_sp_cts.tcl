# Clock trees of the spare-cell tile

source flow/l4_lp_cts.tcl

# Keep the spare flip-flops from resizing and removal, now that the tree and its hold repair have wired them
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_spares.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept == 0} {
    error "cts: no spare flip-flop to keep"
}
puts "cts: $kept spare flip-flops kept"

save_stage cts
