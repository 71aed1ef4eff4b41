# Equivalence job of the ECO netlist for eqcheck

if {[llength $argv] != 6} {
    puts stderr "usage: tclsh eco_equiv.tcl WORK_DIR REFERENCE NETLIST HINT_DIRS PHYSICAL_LIST LIBS"
    exit 2
}
lassign $argv work reference netlist hint_dirs physical_list libs

# Copy the inputs one folder below the work folder, where eqcheck wants them
set inputs [file join $work in]
file delete -force $inputs
file mkdir $inputs
file copy $reference [file join $inputs ref.v]
set hints {}
foreach folder $hint_dirs {
    set copy [file join $inputs stages[llength $hints]]
    file copy $folder $copy
    lappend hints '[file join in [file tail $copy]]'
}

# Copy the netlist without the cells that have no function, and with scan_out made an internal wire
set channel [open $physical_list]
set physical [split [string trim [read $channel]] "\n"]
close $channel
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\M} $header "" header]} {
    puts stderr "eco_equiv: no scan_out port in [file tail $netlist]"
    exit 1
}
set text $header[string range $text [expr {$header_end + 1}] end]
if {![regsub -line {^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text]} {
    puts stderr "eco_equiv: no scan_out declaration in [file tail $netlist]"
    exit 1
}
set copy [open [file join $inputs net.v] w]
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s*\(\s*\)\s*;\s*$} $line -> master] && $master in $physical} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $copy
puts "eco_equiv: $dropped physical cells left out of [file tail $netlist]"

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
puts $job "hints: \[[join $hints {, }]\]"
puts $job "budget_wall_s: 900"
puts $job "threads: 8"
puts $job "report_json: 'report.json'"
close $job
