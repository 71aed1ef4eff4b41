# Clock arrival behind the port budgets

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set corners [list $corner]
source flow/corners.tcl

# Load the signed-off database and its wires before the mode's own constraints, so that at_mean_arrival
# picks its register from the extracted clock arrivals
set ::clock_tree_built 1
read_db [file join $::env(HANDOFF_SOURCE) final.odb]
read_spef -corner $corner [file join $::env(HANDOFF_SOURCE) final.spef]
finish_setup
set_propagated_clock [all_clocks]

# Record the register that each clock's budgets are counted from, with its early and late arrival
set path [file join $::env(HANDOFF_WORK) latency_${mode}_$corner.txt]
set channel [open $path w]
foreach clock {clk_core clk_link} {
    set found [at_mean_arrival $clock]
    set index [lsearch -exact $found -reference_pin]
    if {$index < 0} {
        error "handoff_latency: $clock has no reference register in $mode at $corner"
    }
    set pin [lindex $found [expr {$index + 1}]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff_latency: no rising arrival of $clock at [get_full_name $pin]"
    }
    set line [format "%s %s %s %s %.3f %.3f" $mode $corner $clock [get_full_name $pin] $early $late]
    puts $channel $line
    puts "handoff_latency: $line"
}
close $channel

# Time every port with the block's own constraints, to compare with the plain budgets
source flow/handoff_ports.tcl
write_port_slacks [file join $::env(HANDOFF_WORK) ports_${mode}_$corner.txt] $corner
