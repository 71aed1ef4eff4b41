// Curve search unit test

module curve_search_tb;

  localparam logic [31:0] PLUS_INF = 32'h7F80_0000;
  localparam logic [31:0] MINUS_INF = 32'hFF80_0000;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] PLUS_ZERO = 32'h0000_0000;
  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;
  localparam int HOST_LIMIT = 200;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic [31:0] act_sat_mask = 32'hFF_FF_0F_FF;
  logic cap_valid = 1'b0;
  logic [1:0] cap_slot = 2'd0;
  logic [6:0] cap_index = 7'd0;
  logic [31:0] cap_value = 32'd0;
  logic seg_changed;
  logic [1:0] seg_changed_slot;
  logic hold;
  logic restamp_valid;
  logic [1:0] restamp_bank;
  logic [6:0] restamp_word;
  logic [63:0] restamp_data;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [2:0] host_target = 3'd0;
  logic [1:0] host_index = 2'd0;
  logic [8:0] host_addr = 9'd0;
  logic [63:0] host_wdata = 64'd0;
  logic host_ack_curve;
  logic [63:0] host_rdata_curve;

  curve_search u_dut (
    .clk              (clk),
    .core_rst         (core_rst),
    .test_enable      (1'b0),
    .act_sat_mask     (act_sat_mask),
    .cap_valid        (cap_valid),
    .cap_slot         (cap_slot),
    .cap_index        (cap_index),
    .cap_value        (cap_value),
    .seg_changed      (seg_changed),
    .seg_changed_slot (seg_changed_slot),
    .hold             (hold),
    .restamp_valid    (restamp_valid),
    .restamp_bank     (restamp_bank),
    .restamp_word     (restamp_word),
    .restamp_data     (restamp_data),
    .host_req         (host_req),
    .host_we          (host_we),
    .host_target      (host_target),
    .host_index       (host_index),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack_curve   (host_ack_curve),
    .host_rdata_curve (host_rdata_curve)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, want %h (cycle %0d)", what, got, want, cycle);
    end
  endtask

  // reference model

  logic [63:0] breakpoint_table [256];
  logic [63:0] conductance_table [256];
  logic [2:0] model_segment [4][8];

  // Decode through a double, not through the RTL's bit compare.
  function automatic real to_real(input logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:23] == 8'd0) begin
      return (bits[31] ? -1.0 : 1.0) * real'(bits[22:0]) * (2.0 ** -149);
    end
    wide[63] = bits[31];
    wide[51:0] = {bits[22:0], 29'd0};
    if (bits[30:23] == 8'hFF) begin
      wide[62:52] = 11'h7FF;
    end else begin
      wide[62:52] = 11'(bits[30:23]) + 11'd896;
    end
    return $bitstoreal(wide);
  endfunction

  function automatic logic is_nan(input logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] != 23'd0;
  endfunction

  function automatic logic [2:0] model_next(input logic [2:0] segment, input logic [31:0] flux,
                                            input logic [63:0] bounds);
    logic below;
    logic above;
    if (is_nan(flux) || is_nan(bounds[31:0]) || is_nan(bounds[63:32])) begin
      below = is_nan(flux) ? 1'b0 : (!is_nan(bounds[31:0]) && to_real(flux) < to_real(bounds[31:0]));
      above = is_nan(flux) ? 1'b0 : (!is_nan(bounds[63:32]) && !(to_real(flux) < to_real(bounds[63:32])));
    end else begin
      below = to_real(flux) < to_real(bounds[31:0]);
      above = !(to_real(flux) < to_real(bounds[63:32]));
    end
    if (below) begin
      return segment == 3'd0 ? segment : segment - 3'd1;
    end
    if (above) begin
      return segment == 3'd7 ? segment : segment + 3'd1;
    end
    return segment;
  endfunction

  // expected events by cycle
  bit expect_change [int];
  logic [1:0] expect_change_slot [int];
  bit expect_restamp [int];
  logic [1:0] expect_bank [int];
  logic [6:0] expect_word [int];
  logic [63:0] expect_data [int];
  int holds_seen = 0;
  int changes_seen = 0;
  int restamps_expected = 0;

  always @(negedge clk) begin
    if (!core_rst) begin
      // compare this cycle's outputs
      check("seg_changed", seg_changed, expect_change.exists(cycle));
      if (expect_change.exists(cycle)) begin
        check("seg_changed_slot", seg_changed_slot, expect_change_slot[cycle]);
        changes_seen++;
      end
      check("hold", hold, expect_restamp.exists(cycle));
      check("restamp_valid", restamp_valid, expect_restamp.exists(cycle));
      if (hold) begin
        holds_seen++;
      end
      if (expect_restamp.exists(cycle)) begin
        check("restamp_bank", restamp_bank, expect_bank[cycle]);
        check("restamp_word", restamp_word, expect_word[cycle]);
        check("restamp_data", restamp_data, expect_data[cycle]);
      end

      // predict the outcome of a capture in this cycle
      if (cap_valid && cap_index < 7'd8 && act_sat_mask[{cap_slot, cap_index[2:0]}]) begin
        logic [2:0] branch;
        logic [2:0] old_segment;
        logic [2:0] new_segment;
        logic [7:0] word;
        branch = cap_index[2:0];
        old_segment = model_segment[cap_slot][branch];
        word = {cap_slot, branch, old_segment};
        new_segment = model_next(old_segment, cap_value, breakpoint_table[word]);
        if (new_segment != old_segment) begin
          expect_change[cycle + 3] = 1'b1;
          expect_change_slot[cycle + 3] = cap_slot;
          expect_restamp[cycle + 7] = 1'b1;
          expect_bank[cycle + 7] = branch[1:0];
          expect_word[cycle + 7] = 7'(32 * cap_slot + 28 + branch / 4);
          expect_data[cycle + 7] = conductance_table[{cap_slot, branch, new_segment}];
          model_segment[cap_slot][branch] = new_segment;
          restamps_expected++;
        end
      end
    end
  end

  // drivers

  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic host_access(input logic write, input logic [2:0] target, input logic [1:0] index,
                             input logic [8:0] addr, input logic [63:0] wdata, output logic [63:0] rdata);
    int waited;
    host_req = 1'b1;
    host_we = write;
    host_target = target;
    host_index = index;
    host_addr = addr;
    host_wdata = wdata;
    waited = 0;
    forever begin
      @(negedge clk);
      if (host_ack_curve) begin
        rdata = host_rdata_curve;
        break;
      end
      waited++;
      if (waited > HOST_LIMIT) begin
        $fatal(1, "curve_search_tb: host access to target %0d timed out", target);
      end
    end
    next_cycle();
    host_req = 1'b0;
  endtask

  task automatic host_write(input logic [2:0] target, input logic [1:0] index, input logic [8:0] addr,
                            input logic [63:0] wdata);
    logic [63:0] unused;
    host_access(1'b1, target, index, addr, wdata, unused);
    if (target == 3'd0) begin
      breakpoint_table[addr[7:0]] = wdata;
    end else if (target == 3'd1) begin
      conductance_table[addr[7:0]] = wdata;
    end else if (target == 3'd5) begin
      for (int branch = 0; branch < 8; branch++) begin
        model_segment[index][branch] = wdata[3 * branch +: 3];
      end
    end
  endtask

  task automatic host_read(input logic [2:0] target, input logic [1:0] index, input logic [8:0] addr,
                           output logic [63:0] rdata);
    host_access(1'b0, target, index, addr, 64'd0, rdata);
  endtask

  task automatic set_segments(input logic [1:0] slot, input logic [2:0] segment);
    logic [23:0] fields;
    for (int branch = 0; branch < 8; branch++) begin
      fields[3 * branch +: 3] = segment;
    end
    host_write(3'd5, slot, 9'd0, {40'd0, fields});
  endtask

  task automatic capture(input logic [1:0] slot, input logic [6:0] index, input logic [31:0] value);
    cap_valid = 1'b1;
    cap_slot = slot;
    cap_index = index;
    cap_value = value;
    next_cycle();
    cap_valid = 1'b0;
  endtask

  // let every capture in flight finish
  task automatic settle();
    next_cycle(10);
  endtask

  // FP32 bits of a real, cut to 23 fraction bits
  function automatic logic [31:0] fp(input real value);
    logic [63:0] wide;
    wide = $realtobits(value);
    if (value == 0.0) begin
      return {wide[63], 31'd0};
    end
    return {wide[63], 8'(wide[62:52] - 11'd896), wide[51:29]};
  endfunction

  // tables

  // Breakpoints -inf, -3, -2, -1, +0, 1, 2, 3, +inf for every branch but 7,
  // which has finite ends at -4 and 4 to reach the segment bounds.
  logic [31:0] edges [9];
  logic [31:0] finite_edges [9];

  task automatic fill_tables();
    edges = '{MINUS_INF, 32'hC040_0000, 32'hC000_0000, 32'hBF80_0000, PLUS_ZERO,
              32'h3F80_0000, 32'h4000_0000, 32'h4040_0000, PLUS_INF};
    finite_edges = '{32'hC080_0000, 32'hC040_0000, 32'hC000_0000, 32'hBF80_0000, PLUS_ZERO,
                     32'h3F80_0000, 32'h4000_0000, 32'h4040_0000, 32'h4080_0000};
    for (int word = 0; word < 256; word++) begin
      logic [2:0] branch;
      logic [2:0] segment;
      branch = 3'(word >> 3);
      segment = 3'(word);
      if (branch == 3'd7) begin
        host_write(3'd0, 2'd0, 9'(word), {finite_edges[segment + 1], finite_edges[segment]});
      end else begin
        host_write(3'd0, 2'd0, 9'(word), {edges[segment + 1], edges[segment]});
      end
      host_write(3'd1, 2'd0, 9'(word), {32'h4000_0000 | 32'(word), 32'h3000_0000 | 32'(word * 7)});
    end
  endtask

  // tests

  logic [63:0] data;
  int errors_before;

  initial begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int branch = 0; branch < 8; branch++) begin
        model_segment[slot][branch] = 3'd0;
      end
    end
    next_cycle(3);
    core_rst = 1'b0;
    next_cycle(2);

    $display("curve_search: segments after reset");
    for (int slot = 0; slot < 4; slot++) begin
      host_read(3'd5, 2'(slot), 9'd0, data);
      check($sformatf("SEGMENTS %0d after reset", slot), data, 64'd0);
    end

    $display("curve_search: host writes and reads of both memories");
    fill_tables();
    for (int word = 0; word < 256; word += 17) begin
      host_read(3'd0, 2'd0, 9'(word), data);
      check($sformatf("breakpoint word %0d", word), data, breakpoint_table[word]);
      host_read(3'd1, 2'd0, 9'(word), data);
      check($sformatf("conductance word %0d", word), data, conductance_table[word]);
    end
    host_write(3'd5, 2'd1, 9'd0, 64'hFFFF_FFFF_FF_FAC688);
    host_read(3'd5, 2'd1, 9'd0, data);
    check("SEGMENTS write and read", data, 64'h0000_0000_00_FAC688);
    set_segments(2'd1, 3'd0);

    $display("curve_search: loop timing of one capture");
    capture(2'd0, 7'd5, fp(1.5));
    settle();
    check("one hold for one move", holds_seen, 1);
    check("segment after one move", model_segment[0][5], 3'd1);
    host_read(3'd5, 2'd0, 9'd0, data);
    check("SEGMENTS after one move", data[17:15], 3'd1);

    $display("curve_search: walk up to the flux");
    for (int step = 0; step < 6; step++) begin
      capture(2'd0, 7'd5, fp(1.5));
      settle();
    end
    check("walk stops in the segment that holds the flux", model_segment[0][5], 3'd5);
    check("holds of the walk", holds_seen, 5);

    $display("curve_search: segment bounds at 0 and 7");
    set_segments(2'd2, 3'd0);
    capture(2'd2, 7'd7, fp(-100.0));
    settle();
    check("no move below segment 0", model_segment[2][7], 3'd0);
    set_segments(2'd2, 3'd7);
    capture(2'd2, 7'd7, fp(100.0));
    settle();
    check("no move above segment 7", model_segment[2][7], 3'd7);
    check("no hold at the bounds", holds_seen, 5);

    $display("curve_search: infinite breakpoints");
    capture(2'd2, 7'd3, PLUS_INF);
    settle();
    capture(2'd2, 7'd4, fp(1.0e30));
    settle();
    check("+inf flux stays in segment 7", model_segment[2][3], 3'd7);
    set_segments(2'd2, 3'd0);
    capture(2'd2, 7'd3, MINUS_INF);
    settle();
    capture(2'd2, 7'd4, fp(-1.0e30));
    settle();
    check("-inf flux stays in segment 0", model_segment[2][3], 3'd0);
    capture(2'd2, 7'd4, PLUS_INF);
    settle();
    check("+inf flux leaves segment 0", model_segment[2][4], 3'd1);
    check("holds after the infinite cases", holds_seen, 6);

    $display("curve_search: NaN flux and signed zeros");
    set_segments(2'd3, 3'd3);
    capture(2'd3, 7'd0, QUIET_NAN);
    settle();
    capture(2'd3, 7'd1, 32'hFFC0_0001);
    settle();
    check("NaN moves nothing", {model_segment[3][0], model_segment[3][1]}, {3'd3, 3'd3});
    capture(2'd3, 7'd2, MINUS_ZERO);
    settle();
    check("-0 is at the upper breakpoint +0", model_segment[3][2], 3'd4);
    capture(2'd3, 7'd2, MINUS_ZERO);
    settle();
    check("-0 is not below the lower breakpoint +0", model_segment[3][2], 3'd4);
    check("holds after NaN and zeros", holds_seen, 7);

    $display("curve_search: ignored captures");
    capture(2'd1, 7'd5, fp(100.0));
    capture(2'd0, 7'd8, fp(100.0));
    capture(2'd0, 7'd16, fp(100.0));
    capture(2'd0, 7'd127, fp(100.0));
    settle();
    check("no hold for a masked or out-of-range index", holds_seen, 7);

    $display("curve_search: back-to-back captures");
    set_segments(2'd3, 3'd0);
    for (int branch = 0; branch < 7; branch++) begin
      capture(2'd3, 7'(branch), fp(2.5));
    end
    capture(2'd3, 7'd7, fp(-100.0));
    capture(2'd0, 7'd0, fp(-2.5));
    settle();
    check("holds of the burst", holds_seen, 15);

    $display("curve_search: host reads against a stream of captures");
    set_segments(2'd3, 3'd0);
    fork
      begin
        for (int step = 0; step < 24; step++) begin
          capture(2'd3, 7'(step % 8), fp(0.5 * real'(step % 5)));
        end
      end
      begin
        next_cycle(2);
        host_read(3'd0, 2'd0, 9'd200, data);
        check("breakpoint read during captures", data, breakpoint_table[200]);
        host_read(3'd1, 2'd0, 9'd201, data);
        check("conductance read during captures", data, conductance_table[201]);
      end
    join
    settle();

    $display("curve_search: random captures against the model");
    for (int step = 0; step < 3000; step++) begin
      int slot;
      int branch;
      logic [31:0] value;
      slot = $urandom_range(3);
      branch = step % 8;
      case ($urandom_range(9))
        0: value = {$urandom_range(1) ? 1'b1 : 1'b0, 31'h7F80_0000};
        1: value = {$urandom_range(1) ? 1'b1 : 1'b0, 31'h0000_0000};
        2: value = 32'h7FC0_0000 | 32'($urandom_range(255));
        default: value = fp(real'($urandom_range(100)) / 10.0 - 5.0);
      endcase
      if ($urandom_range(3) == 0) begin
        capture(2'(slot), 7'(branch), value);
      end else begin
        next_cycle();
      end
    end
    settle();
    for (int slot = 0; slot < 4; slot++) begin
      logic [23:0] fields;
      for (int branch = 0; branch < 8; branch++) begin
        fields[3 * branch +: 3] = model_segment[slot][branch];
      end
      host_read(3'd5, 2'(slot), 9'd0, data);
      check($sformatf("SEGMENTS %0d after the random run", slot), data, {40'd0, fields});
    end
    check("one hold for each move", holds_seen, restamps_expected);
    check("one change pulse for each move", changes_seen, restamps_expected);

    $display("curve_search_tb: %0d passed, %0d failed, %0d holds", passed, failed, holds_seen);
    if (failed != 0) begin
      $fatal(1, "curve_search_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "curve_search_tb: time-out");
  end

endmodule
