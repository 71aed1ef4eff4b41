// Clock gating check

package gating_pkg;

  localparam int PINS = 19;
  localparam int SINGLE_PORT_PINS = 3;
  localparam int SHOWN_FAULTS = 3;
  localparam int PROGRESS_CYCLES = 10000;

  // A gate may stay open for a held issue or a host wait, which the bench never shows longer
  // than two cycles, so a pin may pulse in at most this many cycles running with its enable at 0.
  localparam int EXTRA_RUN_LIMIT = 4;

  // Over a run, the pins together may pulse with their enables at 0 at most half as often as with
  // them at 1, so that two thirds of the memory clock pulses do work. The bench's runs reach 37%.
  localparam int EXTRA_PERCENT_LIMIT = 50;

  // Shift mode is tried in the first core reset, from this falling edge of clk_core on, where
  // release 2.0 clocked every memory in every cycle too.
  localparam int SHIFT_START = 3;
  localparam int SHIFT_CYCLES = 8;

  // The shift leaves the chains' data in every flip-flop, the link's reset synchronizers included, so
  // test_mode keeps the link outputs quiet for this many more cycles of clk_core, while the held
  // resets clear the link again, as the bench allows after the start of a reset.
  localparam int SHIFT_SETTLE = 10;

  // pin table, filled as the probes find their pins and gates
  int pins_found[PINS];
  int gates_found[PINS];
  int strangers = 0;

  // state of the run
  bit checking = 1'b0;
  bit shifting = 1'b0;

  // results
  longint cycles = 0;
  longint enabled[PINS];
  longint extra[PINS];
  longint missed[PINS];
  longint unknown[PINS];
  int extra_run[PINS];
  int longest_run[PINS];
  int shift_judged[PINS];
  int shift_pulses[PINS];
  int faults = 0;
  int resets_checked = 0;
  realtime shortest_reset = 0.0;

  // every clock gate, memory or register, judged in shift mode
  string gate_cells[$];
  bit gate_is_memory[$];
  int gate_judged[$];
  int gate_pulses[$];

  // names of each pin, its port enable and its gate

  function automatic string memory_name(int pin);
    string units[2] = '{"u_hist_update", "u_lane_xbar"};
    string single[SINGLE_PORT_PINS] = '{"u_sched_seq.u_sched", "u_curve_search.u_breakpoints",
                                        "u_curve_search.u_conductances"};
    if (pin < SINGLE_PORT_PINS) begin
      return single[pin];
    end
    return $sformatf("%s.g_bank[%0d].u_bank", units[(pin - SINGLE_PORT_PINS) / 8], ((pin - SINGLE_PORT_PINS) % 8) / 2);
  endfunction

  function automatic bit is_write(int pin);
    return pin >= SINGLE_PORT_PINS && (pin - SINGLE_PORT_PINS) % 2 == 1;
  endfunction

  function automatic string pin_name(int pin);
    if (pin < SINGLE_PORT_PINS) begin
      return "clk";
    end
    return is_write(pin) ? "wclk" : "rclk";
  endfunction

  function automatic string enable_name(int pin);
    if (pin < SINGLE_PORT_PINS) begin
      return "ce_in";
    end
    return is_write(pin) ? "wen_in" : "ren_in";
  endfunction

  function automatic string gate_name(int pin);
    if (pin < SINGLE_PORT_PINS) begin
      return "u_clock_gate";
    end
    return is_write(pin) ? "u_write_clock_gate" : "u_read_clock_gate";
  endfunction

  // text helpers

  // Drop the escapes of a flattened name, so that RTL and netlist names compare equal.
  function automatic string plain(string name);
    string text;
    text = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        text = {text, name.substr(i, i)};
      end
    end
    return text;
  endfunction

  function automatic string padded(string text, int width);
    string line;
    line = text;
    while (line.len() < width) begin
      line = {line, " "};
    end
    return line;
  endfunction

  function automatic bit ends_with(string text, string tail);
    return text.len() > tail.len() && text.substr(text.len() - tail.len() - 1, text.len() - 1) == {".", tail};
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // finding the pins and gates

  // Find the pin of a probe on a macro, from its instance path in the RTL or its flattened name in a netlist.
  function automatic int find_pin(string probe);
    string name;
    name = plain(probe);
    for (int pin = 0; pin < PINS; pin++) begin
      if (ends_with(name, {memory_name(pin), ".u_macro.u_gating_", pin_name(pin)})) begin
        pins_found[pin]++;
        return pin;
      end
    end
    strangers++;
    $display("gating: FAIL a memory probe at %s belongs to no memory clock pin of the table", name);
    return -1;
  endfunction

  // Find the memory pin of a clock gate. Other gates are not checked.
  function automatic int find_gate(string probe);
    string name;
    name = plain(probe);
    for (int pin = 0; pin < PINS; pin++) begin
      if (contains(name, {".", memory_name(pin), ".", gate_name(pin), "."})) begin
        gates_found[pin]++;
        return pin;
      end
    end
    return -1;
  endfunction

  // Name a gate by its clk_gate instance in the RTL or its cell in a netlist, without the bench's path.
  function automatic string cell_name(string probe);
    string name;
    int dots;
    name = plain(probe);
    dots = 0;
    for (int i = name.len() - 1; i >= 0; i--) begin
      if (name[i] == ".") begin
        dots++;
        if (dots == 2) begin
          name = name.substr(0, i - 1);
          break;
        end
      end
    end
    if (name.len() > 12 && name.substr(0, 11) == "xfmr_tb.dut.") begin
      name = name.substr(12, name.len() - 1);
    end
    if (ends_with(name, "u_icg")) begin
      name = name.substr(0, name.len() - 7);
    end
    return name;
  endfunction

  function automatic int add_gate(string probe, bit memory);
    gate_cells.push_back(cell_name(probe));
    gate_is_memory.push_back(memory);
    gate_judged.push_back(0);
    gate_pulses.push_back(0);
    return gate_cells.size() - 1;
  endfunction

  // judging

  function automatic void fail(int pin, string reason, longint count);
    faults++;
    if (count <= SHOWN_FAULTS) begin
      $display("[%0.3f ns] gating: FAIL %s %s: %s", $realtime, memory_name(pin), pin_name(pin), reason);
    end
  endfunction

  // judge one functional cycle of one pin
  function automatic void judge(int pin, logic enable, bit pulsed);
    if (!checking) begin
      return;
    end
    if (enable === 1'b1) begin
      enabled[pin]++;
      if (!pulsed) begin
        missed[pin]++;
        fail(pin, $sformatf("%s is 1 and the pin did not pulse", enable_name(pin)), missed[pin]);
      end
    end else if (enable === 1'b0) begin
      extra[pin] += pulsed;
    end else begin
      unknown[pin]++;
      fail(pin, $sformatf("%s is %b", enable_name(pin), enable), unknown[pin]);
    end

    // bound the runs of extra pulses
    extra_run[pin] = enable === 1'b0 && pulsed ? extra_run[pin] + 1 : 0;
    if (extra_run[pin] > longest_run[pin]) begin
      longest_run[pin] = extra_run[pin];
      if (longest_run[pin] == EXTRA_RUN_LIMIT + 1) begin
        fail(pin, $sformatf("the pin pulsed in %0d cycles running with %s at 0, more than %0d", longest_run[pin],
                            enable_name(pin), EXTRA_RUN_LIMIT), 1);
      end
    end
  endfunction

  // judge one shift cycle, in which every memory clock must pulse
  function automatic void judge_shift(int pin, bit pulsed);
    shift_judged[pin]++;
    shift_pulses[pin] += pulsed;
    if (!pulsed) begin
      fail(pin, "the pin did not pulse in shift mode", shift_judged[pin] - shift_pulses[pin]);
    end
  endfunction

  // judge one shift cycle of one clock gate, whose gated clock must pulse in it
  function automatic void judge_gate_shift(int gate, bit pulsed);
    gate_judged[gate]++;
    gate_pulses[gate] += pulsed;
    if (!pulsed) begin
      faults++;
      if (gate_judged[gate] - gate_pulses[gate] <= SHOWN_FAULTS) begin
        $display("[%0.3f ns] gating: FAIL clock gate %s: the gated clock did not pulse in shift mode", $realtime,
                 gate_cells[gate]);
      end
    end
  endfunction

  // check one enable at the end of a core reset
  function automatic void judge_reset(int pin, string what, logic value);
    if (value !== 1'b0) begin
      fail(pin, $sformatf("%s is %b at the end of a core reset", what, value), 1);
    end
  endfunction

endpackage

// Probe on one clock pin of a macro
module gating_pin_probe (
  input logic clock,
  input logic enable
);
  import gating_pkg::*;

  int pin;
  int pulses = 0;
  int pulses_judged = 0;
  logic enable_at_edge = 1'b0;
  bit shift_at_edge = 1'b0;

  initial begin
    pin = find_pin($sformatf("%m"));
  end

  // count clean rising edges of the pin
  always @(posedge clock) begin
    if (clock === 1'b1) begin
      pulses++;
    end
  end

  // Take the enable as the macro sees it at the rising edge, and judge the cycle on the falling
  // edge, so that a pin edge a few deltas behind clk_core in the netlist's clock tree is counted.
  always @(posedge xfmr_tb.clk_core) begin
    enable_at_edge = enable;
    shift_at_edge = shifting;
  end

  always @(negedge xfmr_tb.clk_core) begin
    if (pin >= 0 && shift_at_edge) begin
      judge_shift(pin, pulses != pulses_judged);
    end else if (pin >= 0) begin
      judge(pin, enable_at_edge, pulses != pulses_judged);
    end
    pulses_judged = pulses;
  end

  always @(posedge xfmr_tb.rst_core_n) begin
    if (pin >= 0) begin
      judge_reset(pin, enable_name(pin), enable);
    end
  end

endmodule

// Probe on a clock gate cell
module gating_gate_probe (
  input logic enable,
  input logic gated_clock
);
  import gating_pkg::*;

  int pin;
  int gate;
  int pulses = 0;
  int pulses_judged = 0;
  bit shift_at_edge = 1'b0;

  initial begin
    pin = find_gate($sformatf("%m"));
    gate = add_gate($sformatf("%m"), pin >= 0);
  end

  // count clean rising edges of the gated clock
  always @(posedge gated_clock) begin
    if (gated_clock === 1'b1) begin
      pulses++;
    end
  end

  // judge each shift cycle as the pin probes do
  always @(posedge xfmr_tb.clk_core) begin
    shift_at_edge = shifting;
  end

  always @(negedge xfmr_tb.clk_core) begin
    if (shift_at_edge) begin
      judge_gate_shift(gate, pulses != pulses_judged);
    end
    pulses_judged = pulses;
  end

  always @(posedge xfmr_tb.rst_core_n) begin
    if (pin >= 0) begin
      judge_reset(pin, {gate_name(pin), " enable"}, enable);
    end
  end

endmodule

// Pin table, shift mode, progress and verdict
module gating_check;
  import gating_pkg::*;

  int found_pins = 0;
  int found_gates = 0;
  int early_edges = 0;
  realtime reset_start = 0.0;
  realtime reset_end = 0.0;
  bit reset_shown = 1'b1;

  function automatic void check_table();
    for (int pin = 0; pin < PINS; pin++) begin
      found_pins += pins_found[pin] == 1;
      found_gates += gates_found[pin] == 1;
      if (pins_found[pin] != 1) begin
        fail(pin, $sformatf("%0d macro clock pins found", pins_found[pin]), 1);
      end
      if (gates_found[pin] != 1) begin
        fail(pin, $sformatf("%0d clock gates %s found", gates_found[pin], gate_name(pin)), 1);
      end
    end
    $display("gating: %0d of %0d memory clock pins and %0d of %0d gates found", found_pins, PINS, found_gates, PINS);
  endfunction

  // Shift for a few cycles of the first core reset, then put back the bench's 0 on both inputs.
  // test_mode keeps the link outputs quiet while a stitched netlist shifts its chains.
  always @(negedge xfmr_tb.clk_core) begin
    if (resets_checked == 0) begin
      early_edges++;
      if (early_edges == SHIFT_START) begin
        force xfmr_tb.test_mode = 1'b1;
        force xfmr_tb.scan_en = 1'b1;
        shifting = 1'b1;
      end else if (early_edges == SHIFT_START + SHIFT_CYCLES) begin
        force xfmr_tb.scan_en = 1'b0;
        release xfmr_tb.scan_en;
        shifting = 1'b0;
      end else if (early_edges == SHIFT_START + SHIFT_CYCLES + SHIFT_SETTLE) begin
        force xfmr_tb.test_mode = 1'b0;
        release xfmr_tb.test_mode;
      end
    end
  end

  // Judge from the end of the first core reset, when every enable must be known.
  always @(negedge xfmr_tb.rst_core_n) begin
    reset_start = $realtime;
  end

  always @(posedge xfmr_tb.rst_core_n) begin
    if (resets_checked == 0) begin
      check_table();
      if (early_edges < SHIFT_START + SHIFT_CYCLES + SHIFT_SETTLE) begin
        $display("gating: FAIL the first core reset ended after %0d edges of clk_core, before the shift and its settling (%0d)",
                 early_edges, SHIFT_START + SHIFT_CYCLES + SHIFT_SETTLE);
        faults++;
      end
    end
    resets_checked++;
    if (resets_checked == 1 || $realtime - reset_start < shortest_reset) begin
      shortest_reset = $realtime - reset_start;
    end
    reset_end = $realtime;
    reset_shown = 1'b0;
    checking = 1'b1;
  end

  // report each reset and the progress
  always @(negedge xfmr_tb.clk_core) begin
    if (checking && !reset_shown) begin
      $display("[%0.3f ns] gating: core reset of %0.3f ns ended at %0.3f ns, %0d faults so far", $realtime,
               reset_end - reset_start, reset_end, faults);
      reset_shown = 1'b1;
    end
    if (checking) begin
      cycles++;
      if (cycles % PROGRESS_CYCLES == 0) begin
        $display("[%0.3f ns] gating: %0d cycles checked, %0d faults so far", $realtime, cycles, faults);
      end
    end
  end

  final begin
    int shifted;
    int gates_judged;
    int register_gates;
    int gates_shifted;
    bit failed;
    shifted = 0;
    $display("gating: %s %s %9s %9s %7s %7s", padded("memory", 32), padded("pin", 5), "enabled", "extra", "longest",
             "missed");
    for (int pin = 0; pin < PINS; pin++) begin
      $display("gating: %s %s %9d %9d %7d %7d", padded(memory_name(pin), 32), padded(pin_name(pin), 5), enabled[pin],
               extra[pin], longest_run[pin], missed[pin]);
      shifted += shift_pulses[pin] == SHIFT_CYCLES;
    end
    $display("gating: %0d cycles checked, %0d core resets checked, the shortest %0.3f ns; %0d of %0d pins pulsed in %0d shift cycles",
             cycles, resets_checked, shortest_reset, shifted, PINS, SHIFT_CYCLES);

    // every clock gate in shift mode
    gates_judged = 0;
    register_gates = 0;
    gates_shifted = 0;
    foreach (gate_cells[gate]) begin
      gates_judged += gate_judged[gate] > 0;
      register_gates += gate_judged[gate] > 0 && !gate_is_memory[gate];
      gates_shifted += gate_pulses[gate] == SHIFT_CYCLES;
    end
    $display("gating: %0d clock gates judged in shift mode, %0d of them on registers; %0d passed the clock in all %0d shift cycles",
             gates_judged, register_gates, gates_shifted, SHIFT_CYCLES);
    if (gates_judged <= PINS || register_gates == 0) begin
      $display("gating: FAIL only %0d clock gates (%0d on registers) were judged in shift mode, but the design has more than %0d",
               gates_judged, register_gates, PINS);
      faults++;
    end
    if (gates_shifted < gates_judged) begin
      $display("gating: FAIL %0d clock gates did not pass the clock in every shift cycle", gates_judged - gates_shifted);
    end

    if (extra.sum() * 100 > enabled.sum() * EXTRA_PERCENT_LIMIT) begin
      $display("gating: FAIL the memory clock pins pulsed %0d times with their enables at 0 and %0d times with them at 1, more than %0d%%",
               extra.sum(), enabled.sum(), EXTRA_PERCENT_LIMIT);
      faults++;
    end
    failed = faults > 0 || strangers > 0 || found_pins < PINS || found_gates < PINS || shifted < PINS
             || gates_shifted < gates_judged || resets_checked == 0;
    $display("gating: %s %0d of %0d pins and %0d of %0d gates found, %0d missed pulses, %0d extra pulses (%0d%% of the enabled cycles), %0d faults",
             failed ? "FAIL" : "PASS", found_pins, PINS, found_gates, PINS, missed.sum(), extra.sum(),
             enabled.sum() > 0 ? extra.sum() * 100 / enabled.sum() : 0, faults);
    if (failed) begin
      $error("gating check failed");
    end
  end

endmodule

bind xfmr_tb gating_check u_gating_check ();

bind fakeram_256x128 gating_pin_probe u_gating_clk (.clock(clk), .enable(ce_in));
bind fakeram_256x64 gating_pin_probe u_gating_clk (.clock(clk), .enable(ce_in));
bind fakeregfile_64x64 gating_pin_probe u_gating_rclk (.clock(rclk), .enable(ren_in));
bind fakeregfile_64x64 gating_pin_probe u_gating_wclk (.clock(wclk), .enable(wen_in));
bind fakeregfile_128x64 gating_pin_probe u_gating_rclk (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 gating_pin_probe u_gating_wclk (.clock(wclk), .enable(wen_in));

bind cell_model_clock_gate gating_gate_probe u_gating (.enable(ENA), .gated_clock(GCLK));
