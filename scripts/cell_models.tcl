# Cell models for simulation

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh cell_models.tcl OUT_DIR VERILOG..."
    exit 2
}
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
foreach name {PLATFORM_DIR MACROS} {
    if {![info exists ::env($name)]} {
        puts stderr "cell_models: $name is not set"
        exit 1
    }
}

# Collect the kit cells and macros that the sources instantiate
set used {}
set macros {}
foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach name [regexp -all -inline {\m[A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL)\M} $text] {
        dict set used $name 1
    }
    foreach macro $::env(MACROS) {
        if {[regexp "\\m$macro\\M" $text]} {
            dict set macros $macro 1
        }
    }
}

# Read the port lists of the kit's RVT models
set model_dir [file join $::env(PLATFORM_DIR) verilog stdcell]
set logic_files {}
set ports {}
set outputs {}
set sequential {}
foreach file [lsort [glob -nocomplain [file join $model_dir asap7sc7p5t_*_RVT_*.v]]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set is_sequential [string match *_SEQ_* [file tail $file]]
    if {!$is_sequential} {
        lappend logic_files $file
    }
    foreach {match name port_list output_list} [regexp -all -inline {module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;\s*output\s+([^;]*);} $text] {
        dict set ports $name [regexp -all -inline {\w+} $port_list]
        dict set outputs $name [regexp -all -inline {\w+} $output_list]
        if {$is_sequential} {
            dict set sequential $name 1
        }
    }
}
if {[llength $logic_files] == 0} {
    puts stderr "cell_models: no RVT models in $model_dir"
    exit 1
}

proc port_declarations {port_names outputs} {
    set lines {}
    foreach port $port_names {
        lappend lines [expr {$port in $outputs ? "  output $port;" : "  input $port;"}]
    }
    return [join $lines "\n"]
}

proc port_map {port_names} {
    return [join [lmap port $port_names {string cat ".$port" "($port)"}] ", "]
}

# Write the shared sequential models, then one module for each cell
set lines {}
lappend lines "// Cell models of [join [lmap source $sources {file tail $source}] {, }], written by scripts/cell_models.tcl"
lappend lines "`timescale 1ns/1ps"
lappend lines {
// Flip-flops capture on a clean rising edge. An edge from or to X leaves the
// state unknown unless the captured value equals it.
module cell_model_flop (input CLK, input D, output QN);
  reg state;
  reg last_clock;
  always @(CLK) begin
    if (last_clock === 1'b0 && CLK === 1'b1)
      state <= D;
    else if (last_clock !== CLK && last_clock !== 1'b1 && CLK !== 1'b0 && state !== D)
      state <= 1'bx;
    last_clock = CLK;
  end
  assign QN = ~state;
endmodule

module cell_model_scan_flop (input CLK, input D, input SE, input SI, output QN);
  wire selected = SE ? SI : D;
  cell_model_flop flop (.CLK(CLK), .D(selected), .QN(QN));
endmodule

// The clock gate holds its enable while CLK is high.
module cell_model_clock_gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1 && enable !== (ENA | SE))
      enable = 1'bx;
  end
  assign GCLK = CLK & enable;
endmodule
}

set unknown {}
set counts {wrapper 0 sequential 0 physical 0 kit 0}
foreach cell [lsort [dict keys $used]] {
    regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $cell -> base flavor
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
        lappend lines "module $cell;\nendmodule\n"
        dict incr counts physical
        continue
    }
    if {![dict exists $ports $base]} {
        lappend unknown $cell
        continue
    }
    set port_names [dict get $ports $base]
    set output_names [dict get $outputs $base]
    if {[dict exists $sequential $base]} {
        if {[regexp {^SDFH} $base]} {
            set body "  cell_model_scan_flop behavior ([port_map {CLK D SE SI QN}]);"
        } elseif {[regexp {^DFFHQN} $base]} {
            set body "  cell_model_flop behavior ([port_map {CLK D QN}]);"
        } elseif {[regexp {^ICG} $base]} {
            set body "  cell_model_clock_gate behavior ([port_map {CLK ENA SE GCLK}]);"
        } else {
            lappend unknown $cell
            continue
        }
        lappend lines "module $cell ([join $port_names {, }]);\n[port_declarations $port_names $output_names]\n$body\nendmodule\n"
        dict incr counts sequential
        continue
    }
    if {$flavor eq "R"} {
        dict incr counts kit
        continue
    }

    # Map an LVT or SLVT name onto the RVT model of the same function
    lappend lines "module $cell ([join $port_names {, }]);\n[port_declarations $port_names $output_names]\n  ${base}_ASAP7_75t_R rvt ([port_map $port_names]);\nendmodule\n"
    dict incr counts wrapper
}
if {[llength $unknown] > 0} {
    puts stderr "cell_models: no model for [join $unknown {, }]"
    exit 1
}

file mkdir $out_dir
set model_file [file join $out_dir cells.v]
set channel [open $model_file w]
puts $channel [join $lines "\n"]
close $channel

# List the kit's logic models, the cells and the project's macro models
set list_file [file join $out_dir cells.f]
set channel [open $list_file w]
foreach file $logic_files {
    puts $channel $file
}
puts $channel $model_file
foreach macro [lsort [dict keys $macros]] {
    set model [file join models $macro.sv]
    if {![file exists $model]} {
        puts stderr "cell_models: macro $macro has no model in models/"
        exit 1
    }
    puts $channel $model
}
close $channel
puts "cell_models: [dict size $used] cells ([dict get $counts kit] kit RVT, [dict get $counts wrapper] mapped to RVT, [dict get $counts sequential] sequential, [dict get $counts physical] physical), [dict size $macros] macros, list in $list_file"
