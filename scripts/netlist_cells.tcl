# Netlist instance reader

# Count the instances of each master in a structural Verilog netlist, modules of the netlist aside
proc netlist_masters {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
    set modules [dict create]
    foreach {-> name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $text] {
        dict set modules $name 1
    }
    set counts [dict create]
    foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
        if {$master in $keywords || [dict exists $modules $master]} continue
        dict incr counts $master
    }
    return $counts
}

# Read a list of names, one a line
proc read_names {path} {
    set channel [open $path]
    set names [dict create]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    close $channel
    return $names
}
