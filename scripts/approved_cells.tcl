# Approved cell list

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh approved_cells.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv platform out_dir
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]

set flavors {RVT LVT SLVT}
set families {AO OA INVBUF SEQ SIMPLE}

# Read a Liberty file, plain or gzipped
proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding utf-8
    set text [read $channel]
    close $channel
    return $text
}

# Split a Liberty file into cells, each with its output functions and register kind
proc parse_cells {text} {
    set cells [dict create]
    set cell ""
    set depth 0
    set cell_depth -1
    set pin ""
    set pin_depth -1
    set in_ff 0
    set ff_depth -1
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[string index $line 0] eq "\"" || [string match {values*} $line] || [string match {index_*} $line]} {
            continue
        }

        # Open a cell, a pin or a register group
        if {[regexp {^cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            set cell_depth $depth
            dict set cells $cell [dict create functions {} async 0 latch 0 icg 0 ff 0]
        } elseif {$cell ne "" && [regexp {^pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
            set pin_depth $depth
        } elseif {$cell ne "" && [regexp {^ff\s*\(} $line]} {
            dict set cells $cell ff 1
            set in_ff 1
            set ff_depth $depth
        } elseif {$cell ne "" && [regexp {^latch\s*\(} $line]} {
            dict set cells $cell latch 1
        }

        # Record the attributes that decide the verdict
        if {$cell ne ""} {
            if {[regexp {^clock_gating_integrated_cell\s*:} $line]} {
                dict set cells $cell icg 1
            }
            if {$in_ff && [regexp {^(clear|preset)\s*:} $line]} {
                dict set cells $cell async 1
            }
            if {$pin ne "" && [regexp {^function\s*:\s*"([^"]*)"} $line -> function]} {
                dict with cells $cell {
                    lappend functions $pin $function
                }
            }
        }

        # Track the braces to know when a group ends
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        incr depth [expr {$opens - $closes}]
        if {$in_ff && $depth <= $ff_depth} {
            set in_ff 0
        }
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
        if {$cell ne "" && $depth <= $cell_depth} {
            set cell ""
        }
    }
    return $cells
}

# Turn a Liberty function into a Tcl expression over the array v
proc to_expr {function} {
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*+&|^']} $function]
    set result ""
    set previous ""
    foreach token $tokens {
        set operand_start [expr {[regexp {^[A-Za-z_01(!]} $token]}]
        set operand_end [expr {[regexp {^[A-Za-z_01)']} $previous]}]
        if {$operand_start && $operand_end} {
            append result " && "
        }
        switch -regexp -- $token {
            {^[*&]$} { append result " && " }
            {^[+|]$} { append result " || " }
            {^\^$} { append result " ^ " }
            {^!$} { append result "!" }
            {^'$} { set result "!($result)" }
            {^[()]$} { append result $token }
            {^[01]$} { append result $token }
            default { append result "\$v($token)" }
        }
        set previous $token
    }
    return $result
}

# Evaluate a function for one assignment of its inputs
proc evaluate {expression inputs values} {
    array set v {}
    foreach input $inputs value $values {
        set v($input) $value
    }
    return [expr $expression]
}

# Find the longest chain of series transistors in each network of an inverting gate.
# Returns {pull_up pull_down}, or {} if the output is not negative unate in every input.
proc stack_depths {function} {
    set expression [to_expr $function]
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*} $function]]
    set count [llength $inputs]
    if {$count == 0 || $count > 12} {
        return {}
    }

    # Check negative unateness on every input
    set size [expr {1 << $count}]
    set table {}
    for {set index 0} {$index < $size} {incr index} {
        set values {}
        for {set bit 0} {$bit < $count} {incr bit} {
            lappend values [expr {($index >> $bit) & 1}]
        }
        lappend table [evaluate $expression $inputs $values]
    }
    for {set index 0} {$index < $size} {incr index} {
        for {set bit 0} {$bit < $count} {incr bit} {
            set mask [expr {1 << $bit}]
            if {$index & $mask} continue
            if {[lindex $table [expr {$index | $mask}]] > [lindex $table $index]} {
                return {}
            }
        }
    }

    # Take pull-up paths as the least sets of inputs at 0 that force 1, and pull-down paths as those at 1 that force 0
    set all [expr {$size - 1}]
    set up_sets {}
    set down_sets {}
    for {set subset 0} {$subset < $size} {incr subset} {
        if {[lindex $table [expr {$all & ~$subset}]] == 1} {
            lappend up_sets $subset
        }
        if {[lindex $table $subset] == 0} {
            lappend down_sets $subset
        }
    }
    return [list [longest_minimal $up_sets] [longest_minimal $down_sets]]
}

# Size of the largest set that contains no other set of the list
proc longest_minimal {sets} {
    set longest 0
    foreach candidate $sets {
        set minimal 1
        foreach other $sets {
            if {$other != $candidate && ($other & $candidate) == $other} {
                set minimal 0
                break
            }
        }
        if {$minimal} {
            set bits 0
            for {set value $candidate} {$value} {set value [expr {$value >> 1}]} {
                incr bits [expr {$value & 1}]
            }
            set longest [expr {max($longest, $bits)}]
        }
    }
    return $longest
}

# Judge one cell, giving its verdict and reasons
proc judge {name info} {
    set reasons {}
    if {[regexp {xp[0-9]+_ASAP7} $name]} {
        lappend reasons "drive below x1"
    }
    if {[dict get $info ff] && [dict get $info async]} {
        lappend reasons "flip-flop with asynchronous set or reset"
    }
    if {[dict get $info latch] && ![dict get $info icg]} {
        lappend reasons "latch that is no integrated clock gate"
    }
    if {![dict get $info ff] && ![dict get $info latch]} {
        foreach {pin function} [dict get $info functions] {
            set depths [stack_depths $function]
            if {$depths eq ""} continue
            lassign $depths up down
            if {min($up, $down) >= 2 && max($up, $down) >= 3} {
                lappend reasons "AOI or OAI with $up series PMOS and $down series NMOS on $pin"
            }
        }
    }
    if {[llength $reasons]} {
        return [list banned [join $reasons "; "]]
    }
    return {approved ""}
}

file mkdir $out_dir
set verdicts [dict create]

# Judge the cells of the three flavors at the slow corner, whose names every corner shares
foreach flavor $flavors {
    foreach family $families {
        set matches [glob -nocomplain -directory $lib_dir "asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib*"]
        if {[llength $matches] != 1} {
            puts stderr "error: expected one SS library for $family $flavor in $lib_dir, found [llength $matches]"
            exit 1
        }
        set path [lindex $matches 0]
        set cells [parse_cells [read_text $path]]
        if {[dict size $cells] == 0} {
            puts stderr "error: no cells read from $path"
            exit 1
        }
        puts "approved_cells: [file tail $path]: [dict size $cells] cells"
        dict for {name info} $cells {
            dict set verdicts $name [concat [judge $name $info] [list "${family}_${flavor}"]]
        }
    }
}

# Bar every other cell of the kit, multi-bit views without layout among them
foreach path [lsort [glob -directory $lib_dir asap7sc7p5t_*.lib*]] {
    set text [read_text $path]
    foreach {-> name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
        if {[dict exists $verdicts $name]} continue
        if {[string match *FAKE* $path]} {
            set reason "multi-bit flip-flop without layout"
        } else {
            set reason "outside the RVT, LVT and SLVT families"
        }
        dict set verdicts $name [list banned $reason [file rootname [file tail $path]]]
    }
}

# Collect the physical cells from the LEF views
set physical {}
foreach path [glob -directory $lef_dir asap7sc7p5t_28_*_1x_*.lef] {
    set text [read_text $path]
    set macro ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*CLASS\s+(.*?)\s*;} $line -> class]} {
            if {$class in {{CORE WELLTAP} {CORE SPACER}}} {
                lappend physical $macro
            }
            set macro ""
        }
    }
}
set physical [lsort -unique $physical]
if {[llength $physical] == 0} {
    puts stderr "error: no tap, filler or decap cells found in $lef_dir"
    exit 1
}

# Write the lists
set approved {}
set banned {}
set rules [open [file join $out_dir cell_rules.tsv] w]
puts $rules "# generated by scripts/approved_cells.tcl"
puts $rules "cell\tverdict\tsource\treason"
foreach name [lsort [dict keys $verdicts]] {
    lassign [dict get $verdicts $name] verdict reason source
    puts $rules "$name\t$verdict\t$source\t$reason"
    if {$verdict eq "approved"} {
        lappend approved $name
    } else {
        lappend banned $name
    }
}
close $rules

foreach {file names} [list approved_cells.txt $approved dont_use_cells.txt $banned physical_cells.txt $physical] {
    set channel [open [file join $out_dir $file] w]
    puts $channel [join $names "\n"]
    close $channel
}

puts "approved_cells: [llength $approved] approved, [llength $banned] barred, [llength $physical] physical, in $out_dir"
