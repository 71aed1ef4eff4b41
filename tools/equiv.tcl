# Equivalence job for eqcheck

if {[llength $argv] != 6} {
    puts stderr "usage: tclsh equiv.tcl WORK_DIR REFERENCE NETLIST STAGES_DIR PHYSICAL_LIST LIBS"
    exit 2
}
lassign $argv work reference netlist stages physical_list libs

# Copy the inputs one folder below the work folder, where eqcheck wants them
set inputs [file join $work in]
file delete -force $inputs
file mkdir $inputs
file copy $reference [file join $inputs ref.v]
file copy $stages [file join $inputs stages]

# Drop the taps and other cells without function from a copy of the netlist
set channel [open $physical_list]
set physical [split [string trim [read $channel]] "\n"]
close $channel
set source [open $netlist]
set copy [open [file join $inputs net.v] w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s*\(\s*\)\s*;\s*$} $line -> master] && $master in $physical} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
puts "equiv: $dropped physical cells left out of [file tail $netlist]"

# Write the job: both clocks and resets, scan held off, x of the RTL free to take any value
set quoted [lmap lib $libs {format '%s' $lib}]
set job [open [file join $work job.yaml] w]
puts $job "input_paths: \[in/ref.v, in/net.v\]"
puts $job "verilog_design1_top: '$::env(DESIGN_NAME)'"
puts $job "verilog_design2_top: '$::env(DESIGN_NAME)'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_link'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {rst_core_n: 0, rst_link_n: 0}"
puts $job "reset_cycles: 8"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 300"
puts $job "threads: 8"
puts $job "report_json: 'report.json'"
close $job
