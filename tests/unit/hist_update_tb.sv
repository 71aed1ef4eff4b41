// History update unit test

module hist_update_tb;

  localparam int HOST_LIMIT = 200;
  localparam int PROGRAM_LIMIT = 70;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic [31:0] act_sat_mask = 32'd0;
  logic [63:0] act_lin_mask = 64'd0;
  logic [23:0] act_term_mask = 24'd0;
  logic [3:0] active_set = 4'd0;
  logic hist_start = 1'b0;
  logic [1:0] hist_start_slot = 2'd0;
  logic history_done;
  logic [1:0] history_done_slot;
  logic cap_valid = 1'b0;
  logic [1:0] cap_slot = 2'd0;
  logic [6:0] cap_index = 7'd0;
  logic [31:0] cap_value = 32'd0;
  logic lane_hist_rd_valid = 1'b0;
  logic [1:0] lane_hist_rd_slot = 2'd0;
  logic [5:0] lane_hist_rd_word = 6'd0;
  logic [63:0] lane_hist_rd_data;
  logic norton_rd_valid = 1'b0;
  logic [1:0] norton_rd_slot = 2'd0;
  logic [5:0] norton_rd_word = 6'd0;
  logic [63:0] norton_rd_data;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [2:0] host_target = 3'd2;
  logic [1:0] host_index = 2'd0;
  logic [8:0] host_addr = 9'd0;
  logic [63:0] host_wdata = 64'd0;
  logic host_ack_hist;
  logic [63:0] host_rdata_hist;
  logic flag_nan;
  logic flag_inf;

  hist_update u_dut (
    .clk                (clk),
    .core_rst           (core_rst),
    .test_enable        (1'b0),
    .act_sat_mask       (act_sat_mask),
    .act_lin_mask       (act_lin_mask),
    .act_term_mask      (act_term_mask),
    .active_set         (active_set),
    .hist_start         (hist_start),
    .hist_start_slot    (hist_start_slot),
    .history_done       (history_done),
    .history_done_slot  (history_done_slot),
    .cap_valid          (cap_valid),
    .cap_slot           (cap_slot),
    .cap_index          (cap_index),
    .cap_value          (cap_value),
    .lane_hist_rd_valid (lane_hist_rd_valid),
    .lane_hist_rd_slot  (lane_hist_rd_slot),
    .lane_hist_rd_word  (lane_hist_rd_word),
    .lane_hist_rd_data  (lane_hist_rd_data),
    .norton_rd_valid    (norton_rd_valid),
    .norton_rd_slot     (norton_rd_slot),
    .norton_rd_word     (norton_rd_word),
    .norton_rd_data     (norton_rd_data),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_target        (host_target),
    .host_index         (host_index),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_ack_hist      (host_ack_hist),
    .host_rdata_hist    (host_rdata_hist),
    .flag_nan           (flag_nan),
    .flag_inf           (flag_inf)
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

  // bank model

  logic [63:0] model [4][64];

  function automatic logic [5:0] translate(input logic [1:0] slot, input logic [5:0] word);
    if (word <= 6'd2 && active_set[slot]) begin
      return word + 6'd3;
    end
    return word;
  endfunction

  // check every lane and Norton read one cycle after it
  logic lane_pending = 1'b0;
  logic [63:0] lane_expect;
  logic norton_pending = 1'b0;
  logic [63:0] norton_expect;
  int lane_reads = 0;
  int norton_reads = 0;
  int nan_pulses = 0;
  int inf_pulses = 0;
  int done_cycle [$];
  logic [1:0] done_slot [$];

  always @(negedge clk) begin
    if (!core_rst) begin
      if (lane_pending) begin
        check("lane read data", lane_hist_rd_data, lane_expect);
        lane_reads++;
      end
      lane_pending = lane_hist_rd_valid;
      if (lane_hist_rd_valid) begin
        lane_expect = model[lane_hist_rd_slot][translate(lane_hist_rd_slot, lane_hist_rd_word)];
      end

      if (norton_pending) begin
        check("Norton read data", norton_rd_data, norton_expect);
        norton_reads++;
      end
      norton_pending = norton_rd_valid;
      if (norton_rd_valid) begin
        norton_expect = model[norton_rd_slot][norton_rd_word];
      end

      if (flag_nan) begin
        nan_pulses++;
      end
      if (flag_inf) begin
        inf_pulses++;
      end
      if (history_done) begin
        done_cycle.push_back(cycle);
        done_slot.push_back(history_done_slot);
      end
    end
  end

  // drivers

  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  int ack_cycle;

  task automatic host_access(input logic write, input logic [1:0] slot, input logic [5:0] word,
                             input logic [63:0] wdata, output logic [63:0] rdata);
    int waited;
    host_req = 1'b1;
    host_we = write;
    host_index = slot;
    host_addr = {3'd0, word};
    host_wdata = wdata;
    waited = 0;
    forever begin
      @(negedge clk);
      if (host_ack_hist) begin
        rdata = host_rdata_hist;
        ack_cycle = cycle;
        break;
      end
      waited++;
      if (waited > HOST_LIMIT) begin
        $fatal(1, "hist_update_tb: host access to bank %0d word %0d timed out", slot, word);
      end
    end
    next_cycle();
    host_req = 1'b0;
  endtask

  task automatic host_write(input logic [1:0] slot, input logic [5:0] word, input logic [63:0] wdata);
    logic [63:0] unused;
    host_access(1'b1, slot, word, wdata, unused);
    model[slot][word] = wdata;
  endtask

  task automatic host_read(input logic [1:0] slot, input logic [5:0] word, output logic [63:0] rdata);
    host_access(1'b0, slot, word, 64'd0, rdata);
  endtask

  task automatic check_bank(input logic [1:0] slot, input string what);
    logic [63:0] data;
    for (int word = 0; word < 64; word++) begin
      host_read(slot, 6'(word), data);
      check($sformatf("%s, bank %0d word %0d", what, slot, word), data, model[slot][word]);
    end
  endtask

  task automatic capture(input logic [1:0] slot, input logic [6:0] index, input logic [31:0] value);
    logic [5:0] word;
    cap_valid = 1'b1;
    cap_slot = slot;
    cap_index = index;
    cap_value = value;
    if (index < 7'd16) begin
      word = 6'(17 + 2 * index);
      model[slot][word][31:0] = value;
    end else if (index < 7'd22) begin
      word = 6'(9 + (index - 16) / 2);
      if (index[0]) begin
        model[slot][word][63:32] = value;
      end else begin
        model[slot][word][31:0] = value;
      end
    end
    next_cycle();
    cap_valid = 1'b0;
  endtask

  task automatic lane_read(input logic [1:0] slot, input logic [5:0] word);
    lane_hist_rd_valid = 1'b1;
    lane_hist_rd_slot = slot;
    lane_hist_rd_word = word;
    next_cycle();
    lane_hist_rd_valid = 1'b0;
  endtask

  task automatic norton_read(input logic [1:0] slot, input logic [5:0] word);
    norton_rd_valid = 1'b1;
    norton_rd_slot = slot;
    norton_rd_word = word;
    next_cycle();
    norton_rd_valid = 1'b0;
  endtask

  // program data

  // Operand words come from a hash of the data set, word and half, with
  // exponents from 125 to 129 so that sums cancel and round.
  function automatic logic [31:0] operand(input int data_set, input int word, input int half);
    logic [31:0] index;
    logic [31:0] mixed;
    index = 32'((data_set * 64 + word) * 2 + half);
    mixed = index * 32'h9E37_79B1;
    return {mixed[8], 8'(125 + index % 5), mixed[31:9]};
  endfunction

  logic [7:0] set_sat [3] = '{8'h05, 8'h00, 8'hFF};
  logic [15:0] set_lin [3] = '{16'h8209, 16'hFFFF, 16'hFF81};
  logic [5:0] set_term [3] = '{6'h2D, 6'h3F, 6'h1F};

  // Set 2 puts in an infinite conductance against a zero voltage (record 8),
  // an overflow (record 9), a zero g (terminal 4) and NaNs behind a terminal
  // that is off (terminal 5).
  task automatic load_set(input logic [1:0] slot, input int data_set);
    for (int word = 6; word < 48; word++) begin
      logic [63:0] value;
      value = {operand(data_set, word, 1), operand(data_set, word, 0)};
      if (data_set == 2) begin
        case (word)
          8: value = {32'h7FC0_0000, 32'h0000_0000};
          11: value = {32'hFFC0_0001, 32'h40A0_0000};
          32: value[31:0] = 32'h7F80_0000;
          33: value[31:0] = 32'h0000_0000;
          34: value = {32'h0000_0000, 32'h7F00_0000};
          35: value[31:0] = 32'h4040_0000;
          default: ;
        endcase
      end
      host_write(slot, 6'(word), value);
    end
    act_sat_mask[8 * slot +: 8] = set_sat[data_set];
    act_lin_mask[16 * slot +: 16] = set_lin[data_set];
    act_term_mask[6 * slot +: 6] = set_term[data_set];
  endtask

  // Results from exact rational arithmetic with one rounding to nearest even,
  // as {data set, word, half, value}, in the order of the program.
  typedef struct {
    int data_set;
    int word;
    int half;
    logic [31:0] value;
  } result_t;

  result_t results [] = '{
    '{0, 16, 1, 32'hC0AA_147C},
    '{0, 20, 1, 32'hC04F_B0AC},
    '{0, 23, 1, 32'hC03D_67FD},
    '{0, 22, 1, 32'hC0CB_E600},
    '{0, 35, 1, 32'h40BD_BF26},
    '{0, 34, 1, 32'h40A9_0466},
    '{0, 47, 1, 32'hC131_9475},
    '{0, 46, 1, 32'hC199_F202},
    '{0, 12, 0, 32'hC04B_E470},
    '{0, 12, 1, 32'h0000_0000},
    '{0, 13, 0, 32'hC00F_E743},
    '{0, 13, 1, 32'hBEA0_E4F7},
    '{0, 14, 0, 32'h0000_0000},
    '{0, 14, 1, 32'hC06A_42C8},
    '{1, 17, 1, 32'h3FA3_E31C},
    '{1, 16, 1, 32'h3FE7_8D56},
    '{1, 19, 1, 32'hC09A_449A},
    '{1, 18, 1, 32'hC112_5D94},
    '{1, 21, 1, 32'hC0D8_8320},
    '{1, 20, 1, 32'hC0F7_B696},
    '{1, 23, 1, 32'h413D_927E},
    '{1, 22, 1, 32'h419E_DAAA},
    '{1, 25, 1, 32'h3ECC_B1C5},
    '{1, 24, 1, 32'h400C_433A},
    '{1, 27, 1, 32'h3EF0_CF49},
    '{1, 26, 1, 32'h3C0C_B0F2},
    '{1, 29, 1, 32'hC0CC_3914},
    '{1, 28, 1, 32'hC151_9170},
    '{1, 31, 1, 32'hC0CC_4F3F},
    '{1, 30, 1, 32'hC0B1_2413},
    '{1, 33, 1, 32'h4172_FDC8},
    '{1, 32, 1, 32'h41DE_809C},
    '{1, 35, 1, 32'hC053_B66B},
    '{1, 34, 1, 32'hC09B_A056},
    '{1, 37, 1, 32'hBFAD_250E},
    '{1, 36, 1, 32'hC005_F33D},
    '{1, 39, 1, 32'hC01A_746A},
    '{1, 38, 1, 32'hC0A8_07CD},
    '{1, 41, 1, 32'hC052_9657},
    '{1, 40, 1, 32'hBFF3_C4AB},
    '{1, 43, 1, 32'hBFEF_8D53},
    '{1, 42, 1, 32'hC0E0_D0BA},
    '{1, 45, 1, 32'hC06C_F47C},
    '{1, 44, 1, 32'hC0C9_53B7},
    '{1, 47, 1, 32'hBFB1_3F3C},
    '{1, 46, 1, 32'hBFFD_0575},
    '{1, 12, 0, 32'hBE70_A2D1},
    '{1, 12, 1, 32'hBF87_6123},
    '{1, 13, 0, 32'hC0A5_8C99},
    '{1, 13, 1, 32'h413F_DC41},
    '{1, 14, 0, 32'hC059_E9E1},
    '{1, 14, 1, 32'hBE88_C0B9},
    '{2, 16, 1, 32'hC0BA_A2B2},
    '{2, 18, 1, 32'hC137_2B17},
    '{2, 20, 1, 32'h4048_FC9C},
    '{2, 22, 1, 32'h4073_A00A},
    '{2, 24, 1, 32'hBF3E_4976},
    '{2, 26, 1, 32'hC0E3_081B},
    '{2, 28, 1, 32'hC0B3_9650},
    '{2, 30, 1, 32'hC100_E565},
    '{2, 33, 1, 32'h7FC0_0000},
    '{2, 32, 1, 32'h7FC0_0000},
    '{2, 35, 1, 32'h7F80_0000},
    '{2, 34, 1, 32'h7F80_0000},
    '{2, 37, 1, 32'h40E0_3176},
    '{2, 36, 1, 32'h410A_DE9D},
    '{2, 39, 1, 32'hC125_ECD7},
    '{2, 38, 1, 32'hC189_0A42},
    '{2, 41, 1, 32'hBFEF_1929},
    '{2, 40, 1, 32'hC0A0_6D7B},
    '{2, 43, 1, 32'h3EF9_CF3F},
    '{2, 42, 1, 32'h3DCE_E598},
    '{2, 45, 1, 32'h40B3_0D5C},
    '{2, 44, 1, 32'h4137_F068},
    '{2, 47, 1, 32'h40C2_3B77},
    '{2, 46, 1, 32'h40AB_A67B},
    '{2, 12, 0, 32'hC18C_314A},
    '{2, 12, 1, 32'h401C_E416},
    '{2, 13, 0, 32'hBEBC_B29E},
    '{2, 13, 1, 32'hBF63_9005},
    '{2, 14, 0, 32'h0000_0000},
    '{2, 14, 1, 32'h0000_0000}
  };

  task automatic expect_results(input logic [1:0] slot, input int data_set);
    foreach (results[index]) begin
      if (results[index].data_set == data_set) begin
        if (results[index].half == 1) begin
          model[slot][results[index].word][63:32] = results[index].value;
        end else begin
          model[slot][results[index].word][31:0] = results[index].value;
        end
      end
    end
  endtask

  task automatic start_program(input logic [1:0] slot);
    hist_start = 1'b1;
    hist_start_slot = slot;
    next_cycle();
    hist_start = 1'b0;
  endtask

  task automatic wait_done(input int count);
    int waited;
    waited = 0;
    while (done_cycle.size() < count) begin
      next_cycle();
      waited++;
      if (waited > 4 * PROGRAM_LIMIT) begin
        $fatal(1, "hist_update_tb: no history_done after %0d cycles", waited);
      end
    end
  endtask

  // run one data set in one slot and time it
  task automatic run_set(input logic [1:0] slot, input int data_set, input int nan_want, input int inf_want);
    int start_cycle;
    int nan_before;
    int inf_before;
    load_set(slot, data_set);
    done_cycle.delete();
    done_slot.delete();
    nan_before = nan_pulses;
    inf_before = inf_pulses;
    start_cycle = cycle;
    start_program(slot);
    wait_done(1);
    next_cycle(2);
    check("history_done slot", done_slot[0], slot);
    check("a single history_done", done_cycle.size(), 1);
    $display("hist_update: data set %0d in slot %0d took %0d cycles", data_set, slot,
             done_cycle[0] - start_cycle);
    if (done_cycle[0] - start_cycle >= PROGRAM_LIMIT) begin
      failed++;
      $display("FAIL program time %0d cycles, limit %0d", done_cycle[0] - start_cycle, PROGRAM_LIMIT);
    end
    check("NaN pulses", nan_pulses - nan_before, nan_want);
    check("infinity pulses", inf_pulses - inf_before, inf_want);
    expect_results(slot, data_set);
    check_bank(slot, $sformatf("data set %0d", data_set));
  endtask

  // tests

  logic [63:0] data;
  int last_capture;

  initial begin
    next_cycle(3);
    core_rst = 1'b0;
    next_cycle(2);

    $display("hist_update: host writes and reads of the four banks");
    for (int slot = 0; slot < 4; slot++) begin
      for (int word = 0; word < 64; word++) begin
        host_write(2'(slot), 6'(word), {8'(slot), 8'(word), 16'hA5C3, 32'(word * 977 + slot)});
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      check_bank(2'(slot), "host pattern");
    end

    $display("hist_update: active voltage set of lane reads");
    for (int pattern = 0; pattern < 4; pattern++) begin
      active_set = (pattern == 0) ? 4'b0000 : (pattern == 1) ? 4'b0101 : (pattern == 2) ? 4'b1010 : 4'b1111;
      for (int word = 0; word < 8; word++) begin
        for (int slot = 0; slot < 4; slot++) begin
          lane_read(2'(slot), 6'(word));
        end
      end
      lane_read(2'd3, 6'd63);
    end
    next_cycle();
    check("lane reads checked", lane_reads, 4 * 33);

    $display("hist_update: captures");
    capture(2'd0, 7'd0, 32'h1111_0000);
    capture(2'd0, 7'd15, 32'h1111_0015);
    capture(2'd1, 7'd7, 32'h2222_0007);
    for (int index = 16; index < 22; index++) begin
      capture(2'd2, 7'(index), 32'h3333_0000 | 32'(index));
    end
    capture(2'd3, 7'd22, 32'hDEAD_0022);
    capture(2'd3, 7'd64, 32'hDEAD_0064);
    capture(2'd3, 7'd127, 32'hDEAD_0127);
    next_cycle(2);
    for (int slot = 0; slot < 4; slot++) begin
      check_bank(2'(slot), "after captures");
    end

    $display("hist_update: a capture goes ahead of a host write");
    fork
      begin
        for (int step = 0; step < 12; step++) begin
          capture(2'd2, 7'(step), 32'h4444_0000 | 32'(step));
        end
        last_capture = cycle - 1;
      end
      begin
        next_cycle(2);
        host_write(2'd2, 6'd50, 64'h0123_4567_89AB_CDEF);
      end
    join
    if (ack_cycle <= last_capture) begin
      failed++;
      $display("FAIL host write acknowledged in cycle %0d, during captures up to %0d", ack_cycle, last_capture);
    end
    fork
      capture(2'd1, 7'd16, 32'h5555_0016);
      host_write(2'd1, 6'd9, 64'hFEDC_BA98_7654_3210);
    join
    next_cycle(2);
    check_bank(2'd2, "captures and a host write");
    check_bank(2'd1, "capture and host write to one word");

    $display("hist_update: lane and Norton reads go ahead of a host read");
    fork
      begin
        for (int step = 0; step < 10; step++) begin
          lane_read(2'd1, 6'(step));
        end
        for (int step = 0; step < 10; step++) begin
          norton_read(2'd1, 6'(step + 6));
        end
        last_capture = cycle - 1;
      end
      begin
        next_cycle(2);
        host_read(2'd1, 6'd60, data);
        check("host read behind lane and Norton reads", data, model[1][60]);
      end
    join
    if (ack_cycle <= last_capture) begin
      failed++;
      $display("FAIL host read acknowledged in cycle %0d, during reads up to %0d", ack_cycle, last_capture);
    end

    $display("hist_update: history program, two saturable and three linear records");
    run_set(2'd1, 0, 0, 0);

    $display("hist_update: history program, 16 linear records and 6 terminals");
    run_set(2'd2, 1, 0, 0);

    $display("hist_update: history program, NaN, infinity and zero results");
    run_set(2'd3, 2, 2, 2);

    $display("hist_update: two slots queued, with lane reads and host writes beside them");
    load_set(2'd0, 2);
    load_set(2'd3, 0);
    done_cycle.delete();
    done_slot.delete();
    fork
      begin
        start_program(2'd3);
        start_program(2'd0);
      end
      begin
        for (int step = 0; step < 120; step++) begin
          lane_read(2'($urandom_range(1) + 1), 6'($urandom_range(63)));
        end
      end
      begin
        next_cycle(6);
        for (int word = 48; word < 64; word++) begin
          host_write(2'd3, 6'(word), {4{16'h5500 | 16'(word)}});
        end
      end
    join
    wait_done(2);
    next_cycle(2);
    check("first slot done", done_slot[0], 2'd3);
    check("second slot done", done_slot[1], 2'd0);
    expect_results(2'd3, 0);
    expect_results(2'd0, 2);
    check_bank(2'd3, "queued data set 0");
    check_bank(2'd0, "queued data set 2");

    $display("hist_update: Norton reads of the results");
    for (int word = 6; word < 15; word++) begin
      norton_read(2'd3, 6'(word));
    end
    next_cycle(2);

    $display("hist_update_tb: %0d passed, %0d failed, %0d lane reads, %0d Norton reads",
             passed, failed, lane_reads, norton_reads);
    if (failed != 0) begin
      $fatal(1, "hist_update_tb failed");
    end
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "hist_update_tb: time-out");
  end

endmodule
