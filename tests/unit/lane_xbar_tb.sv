// Issue engine testbench

`timescale 1ps / 1ps

module lane_xbar_tb
  import xfmr_pkg::*;
#(
  parameter int LANES = 4
);

  localparam int SLOTS = CONTEXTS;
  localparam int PERIOD = 1250;

  // selects and destinations used by the schedules below
  localparam logic [4:0] X_ZERO = SEL_ZERO;
  localparam logic [4:0] X_ONE = SEL_ONE;
  localparam logic [4:0] X_TWO = SEL_TWO;
  localparam logic [4:0] X_RECIP0 = SEL_RECIP0;
  localparam logic [4:0] X_RECIP1 = SEL_RECIP1;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic hold = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // packet control side
  logic step_strobe = 1'b0;
  logic [3:0] cfg_enable = '0;
  logic [31:0] cfg_sched_base = '0;
  logic volt_valid = 1'b0;
  logic [1:0] volt_slot = '0;
  logic [13:0] volt_tag = '0;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [2:0] host_target = '0;
  logic [1:0] host_index = '0;
  logic [8:0] host_addr = '0;
  logic [63:0] host_wdata = '0;

  // history, curve and Norton side
  logic history_done = 1'b0;
  logic [1:0] history_done_slot = '0;
  logic norton_done = 1'b0;
  logic [1:0] norton_done_slot = '0;
  logic seg_changed = 1'b0;
  logic [1:0] seg_changed_slot = '0;
  logic restamp_valid = 1'b0;
  logic [1:0] restamp_bank = '0;
  logic [6:0] restamp_word = '0;
  logic [63:0] restamp_data = '0;
  logic [63:0] lane_hist_rd_data;

  // engine outputs
  logic [31:0] act_sat_mask;
  logic [63:0] act_lin_mask;
  logic [23:0] act_term_mask;
  logic [3:0] active_set;
  logic [55:0] step_tag;
  logic [3:0] slot_busy;
  logic [3:0] volt_waiting;
  logic [3:0] strobe_pending;
  logic hist_start;
  logic [1:0] hist_start_slot;
  logic [63:0] cnt_steps;
  logic [63:0] cnt_nonconv;
  logic [63:0] cnt_late;
  logic [63:0] cnt_missed;
  logic [47:0] busy_cycles;
  logic [31:0] solves;
  logic [31:0] holds;
  logic flag_rule;
  logic flag_nan;
  logic flag_inf;
  logic flag_zero_pivot;
  logic host_ack_sched;
  logic [63:0] host_rdata_sched;
  logic host_ack_fact;
  logic [63:0] host_rdata_fact;
  logic lane_hist_rd_valid;
  logic [1:0] lane_hist_rd_slot;
  logic [5:0] lane_hist_rd_word;
  logic cap_valid;
  logic [1:0] cap_slot;
  logic [6:0] cap_index;
  logic [31:0] cap_value;

  // between the engine modules
  logic [127:0] sched_word;
  logic sched_valid;
  logic [1:0] sched_slot;
  logic [511:0] broadcast_view;
  logic [63:0] recip_view;
  logic [255:0] bank_data;
  logic [63:0] hist_data;
  logic recip_valid;
  logic [1:0] recip_slot;
  logic recip_parity;
  logic [31:0] recip_value;
  logic recip_next_valid;
  logic [1:0] recip_next_slot;
  logic recip_next_parity;
  logic [LANES-1:0] lanes_next_write_valid;
  logic [2*LANES-1:0] lanes_next_write_slot;
  logic [32*LANES-1:0] lanes_next_write_op;
  logic [LANES-1:0] lanes_write_valid;
  logic [2*LANES-1:0] lanes_write_slot;
  logic [32*LANES-1:0] lanes_write_op;
  logic [32*LANES-1:0] lanes_result;
  logic [32*LANES-1:0] lanes_last_result;
  logic [LANES-1:0] lanes_flag_nan;
  logic [LANES-1:0] lanes_flag_inf;

  sched_seq #(.LANES(LANES)) u_seq (
    .clk               (clk),
    .core_rst          (core_rst),
    .hold              (hold),
    .step_strobe       (step_strobe),
    .cfg_enable        (cfg_enable),
    .cfg_sched_base    (cfg_sched_base),
    .cfg_sat_mask      (32'h0000_0003),
    .cfg_lin_mask      (64'h0000_0000_0000_00F0),
    .cfg_term_mask     (24'h00_003F),
    .act_sat_mask      (act_sat_mask),
    .act_lin_mask      (act_lin_mask),
    .act_term_mask     (act_term_mask),
    .active_set        (active_set),
    .step_tag          (step_tag),
    .volt_valid        (volt_valid),
    .volt_slot         (volt_slot),
    .volt_tag          (volt_tag),
    .slot_busy         (slot_busy),
    .volt_waiting      (volt_waiting),
    .strobe_pending    (strobe_pending),
    .hist_start        (hist_start),
    .hist_start_slot   (hist_start_slot),
    .history_done      (history_done),
    .history_done_slot (history_done_slot),
    .norton_done       (norton_done),
    .norton_done_slot  (norton_done_slot),
    .seg_changed       (seg_changed),
    .seg_changed_slot  (seg_changed_slot),
    .cnt_steps         (cnt_steps),
    .cnt_nonconv       (cnt_nonconv),
    .cnt_late          (cnt_late),
    .cnt_missed        (cnt_missed),
    .busy_cycles       (busy_cycles),
    .solves            (solves),
    .holds             (holds),
    .flag_rule         (flag_rule),
    .host_req          (host_req),
    .host_we           (host_we),
    .host_target       (host_target),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack_sched    (host_ack_sched),
    .host_rdata_sched  (host_rdata_sched),
    .sched_word        (sched_word),
    .sched_valid       (sched_valid),
    .sched_slot        (sched_slot)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fma_lane #(.LANES(LANES), .LANE(lane)) u_lane (
      .clk                    (clk),
      .core_rst               (core_rst),
      .test_enable            (1'b0),
      .hold                   (hold),
      .sched_word             (sched_word),
      .sched_valid            (sched_valid),
      .sched_slot             (sched_slot),
      .broadcast_view         (broadcast_view),
      .recip_view             (recip_view),
      .bank_data              (bank_data),
      .hist_data              (hist_data),
      .recip_valid            (recip_valid),
      .recip_slot             (recip_slot),
      .recip_parity           (recip_parity),
      .recip_value            (recip_value),
      .recip_next_valid       (recip_next_valid),
      .recip_next_slot        (recip_next_slot),
      .recip_next_parity      (recip_next_parity),
      .lanes_next_write_valid (lanes_next_write_valid),
      .lanes_next_write_slot  (lanes_next_write_slot),
      .lanes_next_write_op    (lanes_next_write_op),
      .lanes_write_valid      (lanes_write_valid),
      .lanes_write_slot       (lanes_write_slot),
      .lanes_write_op         (lanes_write_op),
      .lanes_result           (lanes_result),
      .lanes_last_result      (lanes_last_result),
      .next_write_valid       (lanes_next_write_valid[lane]),
      .next_write_slot        (lanes_next_write_slot[2 * lane +: 2]),
      .next_write_op          (lanes_next_write_op[32 * lane +: 32]),
      .write_valid            (lanes_write_valid[lane]),
      .write_slot             (lanes_write_slot[2 * lane +: 2]),
      .write_op               (lanes_write_op[32 * lane +: 32]),
      .result                 (lanes_result[32 * lane +: 32]),
      .last_result            (lanes_last_result[32 * lane +: 32]),
      .flag_nan               (lanes_flag_nan[lane]),
      .flag_inf               (lanes_flag_inf[lane])
    );
  end

  lane_xbar #(.LANES(LANES)) u_xbar (
    .clk                    (clk),
    .core_rst               (core_rst),
    .test_enable            (1'b0),
    .hold                   (hold),
    .sched_word             (sched_word),
    .sched_valid            (sched_valid),
    .sched_slot             (sched_slot),
    .lanes_next_write_valid (lanes_next_write_valid),
    .lanes_next_write_slot  (lanes_next_write_slot),
    .lanes_next_write_op    (lanes_next_write_op),
    .lanes_result           (lanes_result),
    .lanes_flag_nan         (lanes_flag_nan),
    .lanes_flag_inf         (lanes_flag_inf),
    .broadcast_view         (broadcast_view),
    .recip_view             (recip_view),
    .bank_data              (bank_data),
    .hist_data              (hist_data),
    .recip_valid            (recip_valid),
    .recip_slot             (recip_slot),
    .recip_parity           (recip_parity),
    .recip_value            (recip_value),
    .recip_next_valid       (recip_next_valid),
    .recip_next_slot        (recip_next_slot),
    .recip_next_parity      (recip_next_parity),
    .lane_hist_rd_valid     (lane_hist_rd_valid),
    .lane_hist_rd_slot      (lane_hist_rd_slot),
    .lane_hist_rd_word      (lane_hist_rd_word),
    .lane_hist_rd_data      (lane_hist_rd_data),
    .cap_valid              (cap_valid),
    .cap_slot               (cap_slot),
    .cap_index              (cap_index),
    .cap_value              (cap_value),
    .restamp_valid          (restamp_valid),
    .restamp_bank           (restamp_bank),
    .restamp_word           (restamp_word),
    .restamp_data           (restamp_data),
    .host_req               (host_req),
    .host_we                (host_we),
    .host_target            (host_target),
    .host_index             (host_index),
    .host_addr              (host_addr),
    .host_wdata             (host_wdata),
    .host_ack_fact          (host_ack_fact),
    .host_rdata_fact        (host_rdata_fact),
    .flag_nan               (flag_nan),
    .flag_inf               (flag_inf),
    .flag_zero_pivot        (flag_zero_pivot)
  );

  // ------------------------------------------------------------------
  // FP32 helpers, exact for the small values used here

  function automatic real to_real(input logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:0] == '0) begin
      return 0.0;
    end
    wide = {bits[31], 11'(bits[30:23]) + 11'd896, bits[22:0], 29'd0};
    return $bitstoreal(wide);
  endfunction

  function automatic logic [31:0] to_bits(input real value);
    logic [63:0] wide;
    wide = $realtobits(value);
    if (value == 0.0) begin
      return 32'h0000_0000;
    end
    if (wide[28:0] != '0) begin
      $error("value %f is not exact in FP32", value);
    end
    return {wide[63], 8'(wide[62:52] - 11'd896), wide[51:29]};
  endfunction

  function automatic logic [31:0] fp(input real value);
    return to_bits(value);
  endfunction

  // ------------------------------------------------------------------
  // schedule building

  function automatic logic [31:0] make_op(input logic [4:0] xsel, input logic [4:0] ysel,
                                          input logic bank_is_a, input logic hist,
                                          input logic [1:0] bank, input logic [5:0] word,
                                          input logic half, input logic neg, input logic [2:0] dest,
                                          input logic [3:0] dsel, input logic [1:0] flag);
    op_t op;
    op = '0;
    op.bank_is_a = bank_is_a;
    op.hist = hist;
    op.bank = bank;
    op.addr = {word, half};
    op.xsel = xsel;
    op.ysel = ysel;
    op.neg = neg;
    op.dest = dest;
    op.dsel = dsel;
    op.flag = flag;
    return op;
  endfunction

  // X * Y + bank, result to dest
  function automatic logic [31:0] op_add(input logic [4:0] xsel, input logic [4:0] ysel,
                                         input logic [1:0] bank, input logic [5:0] word, input logic half,
                                         input logic [2:0] dest, input logic [3:0] dsel);
    return make_op(xsel, ysel, 1'b0, 1'b0, bank, word, half, 1'b0, dest, dsel, FLAG_NONE);
  endfunction

  function automatic logic [127:0] make_word(input logic [31:0] op0, input logic [31:0] op1,
                                             input logic [31:0] op2, input logic [31:0] op3,
                                             input logic [3:0] distance);
    logic [127:0] word;
    word = {op3, op2, op1, op0};
    for (int lane = 0; lane < 4; lane++) begin
      word[32 * lane + 31] = distance[lane];
    end
    return word;
  endfunction

  localparam logic [31:0] EMPTY = 32'h0;

  logic [127:0] schedule [256];

  // ------------------------------------------------------------------
  // model of the engine state, run in issue order one word at a time

  logic [63:0] model_bank [4][128];
  logic [31:0] model_broadcast [SLOTS][16];
  logic [31:0] model_lane_reg [SLOTS][LANES][4];
  logic [31:0] model_recip [SLOTS][2];
  logic [63:0] hist_memory [SLOTS][64];
  logic [6:0] expected_capture_index [$];
  logic [1:0] expected_capture_slot [$];
  logic [31:0] expected_capture_value [$];

  int errors = 0;
  int checks = 0;

  function automatic logic [31:0] model_fma(input logic [31:0] a, input logic [31:0] b,
                                            input logic [31:0] c, input logic negate);
    real product;
    product = to_real(a) * to_real(b);
    if (negate) begin
      product = -product;
    end
    return to_bits(product + to_real(c));
  endfunction

  function automatic logic [31:0] model_select(input int slot, input int lane, input logic [4:0] code);
    if (code < 5'd16) begin
      return model_broadcast[slot][code[3:0]];
    end
    if (code < 5'd20) begin
      return model_lane_reg[slot][lane][code[1:0]];
    end
    case (code)
      SEL_RECIP0: return model_recip[slot][0];
      SEL_RECIP1: return model_recip[slot][1];
      SEL_ONE: return 32'h3F80_0000;
      SEL_TWO: return 32'h4000_0000;
      default: return 32'h0;
    endcase
  endfunction

  task automatic model_word(input int slot, input logic [127:0] word);
    logic [31:0] results [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      op_t op;
      logic [63:0] bank_word;
      logic [31:0] bank_value;
      logic [31:0] x;
      logic [31:0] y;
      op = op_t'(word[32 * lane +: 32]);
      x = model_select(slot, lane, op.xsel);
      y = model_select(slot, lane, op.ysel);
      if (op.hist) begin
        bank_word = hist_memory[slot][op.addr[6:1]];
      end else begin
        bank_word = model_bank[op.bank][32 * slot + int'(op.addr[5:1])];
      end
      bank_value = op.addr[0] ? bank_word[63:32] : bank_word[31:0];
      if (op.bank_is_a) begin
        results[lane] = model_fma(bank_value, x, y, op.neg);
      end else begin
        results[lane] = model_fma(x, y, bank_value, op.neg);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      op_t op;
      int address;
      logic upper;
      op = op_t'(word[32 * lane +: 32]);
      address = 32 * slot + int'(op.addr[5:1]);
      upper = (op.dest == DEST_BANK_OTHER) ? ~op.addr[0] : op.addr[0];
      if (op.flag == FLAG_CAPTURE) begin
        expected_capture_index.push_back({op.dest, op.dsel});
        expected_capture_slot.push_back(2'(slot));
        expected_capture_value.push_back(results[lane]);
      end else begin
        if (!op.hist && (op.dest == DEST_BANK || op.dest == DEST_BANK_OTHER || op.dest == DEST_BANK_BCAST)) begin
          if (upper) begin
            model_bank[op.bank][address][63:32] = results[lane];
          end else begin
            model_bank[op.bank][address][31:0] = results[lane];
          end
        end
        if (op.dest == DEST_BCAST || (op.dest == DEST_BANK_BCAST && !op.hist)) begin
          model_broadcast[slot][op.dsel] = results[lane];
        end
        if (op.dest == DEST_LREG) begin
          model_lane_reg[slot][lane][op.dsel[1:0]] = results[lane];
        end
        if (op.flag == FLAG_PIVOT0 || op.flag == FLAG_PIVOT1) begin
          model_recip[slot][op.flag == FLAG_PIVOT1] = to_bits(1.0 / to_real(results[lane]));
        end
      end
    end
  endtask

  task automatic model_step(input int slot, input int base, input int solve_count);
    for (int round = 0; round < solve_count; round++) begin
      int pc;
      pc = base;
      forever begin
        logic [3:0] distance;
        model_word(slot, schedule[pc]);
        for (int lane = 0; lane < 4; lane++) begin
          distance[lane] = schedule[pc][32 * lane + 31];
        end
        if (distance == 4'd0) begin
          break;
        end
        pc = (pc + 1) % 256;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // host port

  task automatic host_access(input logic write, input logic [2:0] target, input logic [1:0] index,
                             input logic [8:0] address, input logic [63:0] data, output logic [63:0] read_data);
    int waited;
    @(negedge clk);
    host_req = 1'b1;
    host_we = write;
    host_target = target;
    host_index = index;
    host_addr = address;
    host_wdata = data;
    waited = 0;
    forever begin
      @(negedge clk);
      if ((target == 3'd3 && host_ack_fact) || (target == 3'd4 && host_ack_sched)) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        $error("host access to target %0d address %0d never answered", target, address);
        $finish;
      end
    end
    read_data = (target == 3'd3) ? host_rdata_fact : host_rdata_sched;
    host_req = 1'b0;
  endtask

  task automatic load_schedule(input int first, input int count);
    logic [63:0] unused;
    for (int word = first; word < first + count; word++) begin
      host_access(1'b1, 3'd4, 2'd0, 9'(2 * word), schedule[word][63:0], unused);
      host_access(1'b1, 3'd4, 2'd0, 9'(2 * word + 1), schedule[word][127:64], unused);
    end
  endtask

  task automatic check_schedule(input int first, input int count);
    logic [63:0] data;
    for (int word = first; word < first + count; word++) begin
      host_access(1'b0, 3'd4, 2'd0, 9'(2 * word), '0, data);
      check_equal(data, schedule[word][63:0], $sformatf("schedule word %0d low half", word));
      host_access(1'b0, 3'd4, 2'd0, 9'(2 * word + 1), '0, data);
      check_equal(data, schedule[word][127:64], $sformatf("schedule word %0d high half", word));
    end
  endtask

  task automatic write_bank(input int bank, input int address, input logic [63:0] data);
    logic [63:0] unused;
    host_access(1'b1, 3'd3, 2'(bank), 9'(address), data, unused);
    model_bank[bank][address] = data;
  endtask

  task automatic check_banks(input int slot, input string label);
    logic [63:0] data;
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 32; word++) begin
        host_access(1'b0, 3'd3, 2'(bank), 9'(32 * slot + word), '0, data);
        check_equal(data, model_bank[bank][32 * slot + word],
                    $sformatf("%s: slot %0d bank %0d word %0d", label, slot, bank, word));
      end
    end
  endtask

  task automatic check_equal(input logic [63:0] seen, input logic [63:0] expected, input string what);
    checks++;
    if (seen !== expected) begin
      errors++;
      $error("%s: read %h, expected %h", what, seen, expected);
    end
  endtask

  // ------------------------------------------------------------------
  // the other units

  // history bank reads, served in the next cycle and gone after it
  always_ff @(posedge clk) begin
    if (lane_hist_rd_valid) begin
      lane_hist_rd_data <= hist_memory[lane_hist_rd_slot][lane_hist_rd_word];
    end else begin
      lane_hist_rd_data <= 64'hDEAD_BEEF_DEAD_BEEF;
    end
  end

  // history and Norton stages: answer each hand-over after a few cycles
  initial begin
    forever begin
      @(negedge clk);
      if (hist_start) begin
        automatic logic [1:0] slot = hist_start_slot;
        fork
          begin
            repeat (6) @(negedge clk);
            history_done = 1'b1;
            history_done_slot = slot;
            @(negedge clk);
            history_done = 1'b0;
            repeat (4) @(negedge clk);
            norton_done = 1'b1;
            norton_done_slot = slot;
            @(negedge clk);
            norton_done = 1'b0;
          end
        join_none
      end
    end
  end

  // segment moves: ask for extra solves while a slot is issuing
  int solves_wanted [SLOTS];
  logic [1:0] moved_solve [SLOTS];
  logic moved_sent [SLOTS];

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      solves_wanted[slot] = 1;
      moved_sent[slot] = 1'b0;
    end
    forever begin
      @(negedge clk);
      seg_changed = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_seq.state[slot] != 3'd1) begin
          moved_sent[slot] = 1'b0;
        end else if (!moved_sent[slot] && !seg_changed
                     && int'(u_seq.solve_index[slot]) < solves_wanted[slot] - 1
                     && u_seq.words[slot] > 11'd3) begin
          seg_changed = 1'b1;
          seg_changed_slot = 2'(slot);
          moved_sent[slot] = 1'b1;
        end
      end
    end
  end

  // holds and restamps at chosen cycles after the step start
  int hold_at [$];
  int hold_length = 1;
  int restamp_count = 0;
  int cycles_since_start = 0;
  int holds_driven = 0;

  always @(negedge clk) begin
    hold = 1'b0;
    restamp_valid = 1'b0;
    cycles_since_start++;
    foreach (hold_at[index]) begin
      if (cycles_since_start >= hold_at[index] && cycles_since_start < hold_at[index] + hold_length) begin
        hold = 1'b1;
      end
    end
    if (hold && (cycles_since_start % 3 == 0)) begin
      automatic int bank = restamp_count % 4;
      automatic int address = 28 + (restamp_count % 4);
      restamp_valid = 1'b1;
      restamp_bank = 2'(bank);
      restamp_word = 7'(address);
      restamp_data = {32'(restamp_count), 32'h4000_0000 + 32'(restamp_count)};
      model_bank[bank][address] = restamp_data;
      restamp_count++;
    end
    if (hold) begin
      holds_driven++;
    end
  end

  // captures must come in model order
  logic model_running = 1'b1;

  always @(posedge clk) begin
    if (cap_valid && model_running) begin
      checks++;
      if (expected_capture_index.size() == 0) begin
        errors++;
        $error("capture of slot %0d index %0d not expected", cap_slot, cap_index);
      end else begin
        automatic int found = -1;
        foreach (expected_capture_index[index]) begin
          if (found < 0 && expected_capture_slot[index] == cap_slot) begin
            found = index;
          end
        end
        if (found < 0 || expected_capture_index[found] != cap_index || expected_capture_value[found] != cap_value) begin
          errors++;
          $error("capture slot %0d index %0d value %h does not match the model", cap_slot, cap_index, cap_value);
        end else begin
          expected_capture_index.delete(found);
          expected_capture_slot.delete(found);
          expected_capture_value.delete(found);
        end
      end
    end
  end

  // flags that no schedule here should raise
  logic rule_expected = 1'b0;
  int rule_pulses = 0;

  always @(posedge clk) begin
    if (flag_rule) begin
      rule_pulses++;
      if (!rule_expected) begin
        errors++;
        $error("schedule rule flag raised");
      end
    end
    if (model_running && (flag_nan || flag_inf || flag_zero_pivot)) begin
      errors++;
      $error("arithmetic flag raised: nan %b inf %b zero pivot %b", flag_nan, flag_inf, flag_zero_pivot);
    end
  end

  // ------------------------------------------------------------------
  // issue choice and due times

  int tick = 0;
  int ready_tick [SLOTS];
  int issued_words [SLOTS];
  int program_counter [SLOTS];
  logic [SLOTS-1:0] slot_issuing;
  int issue_log_slot [$];
  int issue_log_tick [$];

  always @(posedge clk) begin
    if (!core_rst) begin
      automatic logic [SLOTS-1:0] due = u_seq.due;
      automatic int best = -1;

      // the due flags follow the distances
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_seq.state[slot] == 3'd1 && ready_tick[slot] >= 0) begin
          checks++;
          if (due[slot] !== (tick >= ready_tick[slot])) begin
            errors++;
            $error("slot %0d due %b at tick %0d, ready at tick %0d", slot, due[slot], tick, ready_tick[slot]);
          end
        end
      end

      // the winner has the fewest words plus its slot offset, then the lowest slot
      if (!hold) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (due[slot] && (best < 0 || issued_words[slot] + slot * SLOT_STAGGER < issued_words[best] + best * SLOT_STAGGER)) begin
            best = slot;
          end
        end
        checks++;
        if ((best < 0 && u_seq.winner != '0) || (best >= 0 && u_seq.winner != SLOTS'(1) << best)) begin
          errors++;
          $error("issue choice %b at tick %0d, expected slot %0d", u_seq.winner, tick, best);
        end
      end

      // follow starts, issues and new solves
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_seq.start[slot] || u_seq.again[slot]) begin
          ready_tick[slot] = (hold || u_seq.again[slot]) ? tick + 1 : tick + 2;
          program_counter[slot] = int'(u_seq.cfg_sched_base[8 * slot +: 8]);
          if (u_seq.start[slot]) begin
            issued_words[slot] = 0;
          end
        end else if (u_seq.winner[slot]) begin
          automatic logic [3:0] distance;
          for (int lane = 0; lane < 4; lane++) begin
            distance[lane] = schedule[program_counter[slot]][32 * lane + 31];
          end
          issued_words[slot]++;
          issue_log_slot.push_back(slot);
          issue_log_tick.push_back(tick);
          ready_tick[slot] = (distance == 4'd0) ? -1 : tick + ((distance < 4'd2) ? 2 : int'(distance));
          program_counter[slot] = (program_counter[slot] + 1) % 256;
        end
      end
      if (!hold) begin
        tick++;
      end
    end
  end

  // ------------------------------------------------------------------
  // steps

  int steps_expected [SLOTS];
  int solves_expected = 0;

  task automatic start_slots(input logic [3:0] slots);
    cfg_enable = slots;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot]) begin
        steps_expected[slot]++;
        @(negedge clk);
        volt_valid = 1'b1;
        volt_slot = 2'(slot);
        volt_tag = 14'(100 + slot);
        @(negedge clk);
        volt_valid = 1'b0;
      end
    end
    cycles_since_start = 0;
    @(negedge clk);
    step_strobe = 1'b1;
    repeat (2) @(negedge clk);
    step_strobe = 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        $error("slots still busy: %b", slot_busy);
        $finish;
      end
    end while (slot_busy != '0 || strobe_pending != '0);
    repeat (4) @(negedge clk);
  endtask

  task automatic run_step(input logic [3:0] slots, input int base, input string label);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot]) begin
        model_step(slot, base, solves_wanted[slot]);
        solves_expected += solves_wanted[slot];
      end
    end
    start_slots(slots);
    wait_idle();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot]) begin
        check_banks(slot, label);
      end
    end
    checks++;
    if (expected_capture_index.size() != 0) begin
      errors++;
      $error("%s: %0d captures missing", label, expected_capture_index.size());
      expected_capture_index.delete();
      expected_capture_slot.delete();
      expected_capture_value.delete();
    end
  endtask

  // ------------------------------------------------------------------
  // the forwarding schedule at base 0
  //
  // word  issue  ops
  // p0    0      pivot 0 of 2.0
  // p1    3      pivot 1 of 8.0
  // w0    7      bank, lane register and broadcast chains start, pivot 0 of 4.0
  // w1    12     chains at distance 5
  // w2    18     chains at distance 6, pivot 1 of 16.0
  // w3    20     reciprocal 0 at distance 13, history read
  // w4    25     chains at distance 7, capture
  // w5    32     reciprocal 1 at distance 14
  // w6    37     lane registers and broadcasts stored to the banks

  task automatic build_forwarding_schedule();
    // p0, p1
    schedule[0] = make_word(EMPTY, EMPTY, EMPTY,
                            make_op(X_ZERO, X_ZERO, 0, 0, 2'd3, 6'd1, 1'b0, 1'b0, DEST_NONE, 4'd0, FLAG_PIVOT0), 4'd3);
    schedule[1] = make_word(EMPTY, EMPTY, EMPTY,
                            make_op(X_ZERO, X_ZERO, 0, 0, 2'd3, 6'd1, 1'b1, 1'b0, DEST_NONE, 4'd0, FLAG_PIVOT1), 4'd4);

    // w0
    schedule[2] = make_word(op_add(X_ONE, X_TWO, 2'd0, 6'd0, 1'b0, DEST_BANK, 4'd0),
                            op_add(X_ZERO, X_ZERO, 2'd1, 6'd0, 1'b0, DEST_LREG, 4'd0),
                            op_add(X_ONE, X_ONE, 2'd2, 6'd0, 1'b0, DEST_BCAST, 4'd3),
                            make_op(X_ZERO, X_ZERO, 0, 0, 2'd3, 6'd0, 1'b0, 1'b0, DEST_LREG, 4'd1, FLAG_PIVOT0),
                            4'd5);

    // w1
    schedule[3] = make_word(op_add(X_ONE, X_TWO, 2'd0, 6'd0, 1'b0, DEST_BANK, 4'd0),
                            op_add(SEL_LREG0, X_ONE, 2'd1, 6'd1, 1'b0, DEST_LREG, 4'd0),
                            make_op(X_ONE, X_TWO, 1, 0, 2'd2, 6'd3, 1'b0, 1'b0, DEST_BANK_OTHER, 4'd0, FLAG_NONE),
                            op_add(5'd3, X_TWO, 2'd3, 6'd2, 1'b0, DEST_BCAST, 4'd4),
                            4'd6);

    // w2
    schedule[4] = make_word(op_add(X_ONE, X_TWO, 2'd0, 6'd0, 1'b0, DEST_BANK, 4'd0),
                            op_add(SEL_LREG0, X_ONE, 2'd1, 6'd2, 1'b0, DEST_LREG, 4'd0),
                            op_add(5'd4, X_ONE, 2'd2, 6'd3, 1'b1, DEST_BCAST, 4'd5),
                            make_op(X_ZERO, X_ZERO, 0, 0, 2'd3, 6'd5, 1'b0, 1'b0, DEST_BANK_BCAST, 4'd6, FLAG_PIVOT1),
                            4'd2);

    // w3
    schedule[5] = make_word(op_add(X_RECIP0, X_ONE, 2'd0, 6'd6, 1'b0, DEST_BANK, 4'd0),
                            make_op(X_TWO, X_ONE, 1, 0, 2'd1, 6'd2, 1'b1, 1'b0, DEST_BANK_OTHER, 4'd0, FLAG_NONE),
                            make_op(X_ONE, X_ONE, 0, 1, 2'd0, 6'd5, 1'b1, 1'b0, DEST_BCAST, 4'd7, FLAG_NONE),
                            EMPTY,
                            4'd5);

    // w4
    schedule[6] = make_word(op_add(X_ONE, X_TWO, 2'd0, 6'd0, 1'b0, DEST_BANK, 4'd0),
                            op_add(SEL_LREG0, X_ONE, 2'd1, 6'd2, 1'b0, DEST_BANK, 4'd0),
                            make_op(5'd5, X_TWO, 0, 0, 2'd2, 6'd5, 1'b0, 1'b0, 3'd1, 4'd0, FLAG_CAPTURE),
                            make_op(5'd6, X_ONE, 0, 0, 2'd3, 6'd5, 1'b0, 1'b1, DEST_BANK_OTHER, 4'd0, FLAG_NONE),
                            4'd7);

    // w5
    schedule[7] = make_word(op_add(X_RECIP1, X_TWO, 2'd0, 6'd7, 1'b0, DEST_BANK, 4'd0),
                            op_add(5'd7, X_ONE, 2'd1, 6'd7, 1'b0, DEST_BANK, 4'd0),
                            EMPTY,
                            op_add(5'd17, X_ONE, 2'd3, 6'd7, 1'b0, DEST_BANK, 4'd0),
                            4'd5);

    // w6
    schedule[8] = make_word(op_add(5'd3, X_ONE, 2'd0, 6'd8, 1'b0, DEST_BANK, 4'd0),
                            op_add(SEL_LREG0, X_ONE, 2'd1, 6'd8, 1'b0, DEST_BANK, 4'd0),
                            op_add(5'd4, X_ONE, 2'd2, 6'd8, 1'b0, DEST_BANK, 4'd0),
                            op_add(X_RECIP0, X_RECIP1, 2'd3, 6'd8, 1'b0, DEST_BANK, 4'd0),
                            4'd0);
  endtask

  // every broadcast entry, lane register and reciprocal of the slot
  task automatic build_init_schedule(input int base);
    for (int word = 0; word < 6; word++) begin
      logic [31:0] ops [4];
      for (int lane = 0; lane < 4; lane++) begin
        ops[lane] = (3 * word + lane < 16 && lane < 3)
                    ? op_add(X_ONE, X_ONE, 2'(lane), 6'(10 + word), 1'b0, DEST_BCAST, 4'(3 * word + lane))
                    : EMPTY;
      end
      schedule[base + word] = make_word(ops[0], ops[1], ops[2], ops[3], 4'd2);
    end
    for (int register = 0; register < 4; register++) begin
      logic [31:0] ops [4];
      for (int lane = 0; lane < 4; lane++) begin
        ops[lane] = op_add(X_TWO, X_ONE, 2'(lane), 6'(16 + register), 1'b1, DEST_LREG, 4'(register));
      end
      schedule[base + 6 + register] = make_word(ops[0], ops[1], ops[2], ops[3], 4'd2);
    end
    schedule[base + 10] = make_word(make_op(X_ZERO, X_ZERO, 0, 0, 2'd3, 6'd1, 1'b0, 1'b0, DEST_NONE, 4'd0,
                                            FLAG_PIVOT0), EMPTY, EMPTY, EMPTY, 4'd2);
    schedule[base + 11] = make_word(make_op(X_ZERO, X_ZERO, 0, 0, 2'd3, 6'd1, 1'b1, 1'b0, DEST_NONE, 4'd0,
                                            FLAG_PIVOT1), EMPTY, EMPTY, EMPTY, 4'd0);
  endtask

  // a word that reads bank 1 twice at distance 1, then an undefined select
  task automatic build_rule_schedule();
    schedule[40] = make_word(op_add(X_ONE, X_ONE, 2'd1, 6'd9, 1'b0, DEST_NONE, 4'd0) | 32'h0000_0100,
                             op_add(X_ONE, X_ONE, 2'd1, 6'd10, 1'b0, DEST_BANK, 4'd0),
                             EMPTY, EMPTY, 4'd1);
    schedule[41] = make_word(op_add(5'd21, X_ONE, 2'd0, 6'd9, 1'b0, DEST_BANK, 4'd0),
                             EMPTY, EMPTY, EMPTY, 4'd0);
  endtask

  // bank contents the schedule starts from
  task automatic fill_banks(input int slot);
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 32; word++) begin
        automatic real low = real'(1 + (bank + word + slot) % 7);
        automatic real high = real'(2 + (3 * bank + word + 2 * slot) % 5);
        write_bank(bank, 32 * slot + word, {fp(high), fp(low)});
      end
    end
    write_bank(3, 32 * slot + 1, {fp(8.0), fp(2.0)});
    write_bank(3, 32 * slot + 0, {fp(3.0), fp(4.0)});
    write_bank(3, 32 * slot + 5, {fp(5.0), fp(16.0)});
  endtask

  // ------------------------------------------------------------------
  // random schedules that keep the op format rules, run with different
  // timing and compared with each other

  logic [31:0] random_state;

  function automatic int next_random(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(range));
  endfunction

  // Prefer a location written just long enough ago, so that most reads take
  // the forwarding paths.
  function automatic logic fresh(input int age, input int least);
    return age >= least && age <= least + 2;
  endfunction

  function automatic logic [4:0] random_select(input int lane, input int now,
                                               input int last_broadcast [16], input int last_lane_reg [4][4],
                                               input int last_recip [2]);
    if (next_random(3) != 0) begin
      automatic int first = next_random(22);
      for (int step = 0; step < 22; step++) begin
        automatic int index = (first + step) % 22;
        if (index < 16 && fresh(now - last_broadcast[index], DEPENDENT_DISTANCE)) begin
          return 5'(index);
        end
        if (index >= 16 && index < 20 && fresh(now - last_lane_reg[lane][index - 16], DEPENDENT_DISTANCE)) begin
          return 5'(index);
        end
        if (index >= 20 && fresh(now - last_recip[index % 2], RECIP_DISTANCE)) begin
          return 5'(24 + index % 2);
        end
      end
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      int index;
      index = next_random(16);
      case (next_random(4))
        0: begin
          if (now - last_broadcast[index] >= DEPENDENT_DISTANCE) begin
            return 5'(index);
          end
        end
        1: begin
          if (now - last_lane_reg[lane][index % 4] >= DEPENDENT_DISTANCE) begin
            return 5'(16 + index % 4);
          end
        end
        2: begin
          if (now - last_recip[index % 2] >= RECIP_DISTANCE) begin
            return 5'(24 + index % 2);
          end
        end
        default: begin
          return 5'(26 + index % 3);
        end
      endcase
    end
    return X_ONE;
  endfunction

  task automatic build_random_schedule(input int base, input int count, input int seed);
    int now;
    int last_bank [4][16][2];
    int last_broadcast [16];
    int last_lane_reg [4][4];
    int last_recip [2];
    random_state = seed;
    now = 0;
    foreach (last_bank[bank, word, half]) begin
      last_bank[bank][word][half] = -100;
    end
    foreach (last_broadcast[entry]) begin
      last_broadcast[entry] = -100;
    end
    foreach (last_lane_reg[lane, register]) begin
      last_lane_reg[lane][register] = -100;
    end
    foreach (last_recip[parity]) begin
      last_recip[parity] = -100;
    end

    for (int word = 0; word < count; word++) begin
      logic [31:0] ops [4];
      logic [3:0] banks_read;
      logic [3:0] banks_written;
      logic [15:0] entries_written;
      logic hist_read;
      logic flag_taken;
      int distance;
      int bank_writes [$];
      int broadcast_writes [$];
      int lane_reg_writes [$];
      int pivots [$];

      distance = (word == count - 1) ? RECIP_DISTANCE : 2 + next_random(6);
      banks_read = '0;
      banks_written = '0;
      entries_written = '0;
      hist_read = 1'b0;
      flag_taken = 1'b0;

      for (int lane = 0; lane < 4; lane++) begin
        op_t op;
        int bank;
        int bank_word;
        int half;
        logic found;
        op = '0;
        ops[lane] = EMPTY;
        if (next_random(5) == 0) begin
          continue;
        end

        // bank operand
        found = 1'b0;
        if (!hist_read && next_random(6) == 0) begin
          op.hist = 1'b1;
          op.addr = 7'(next_random(128));
          hist_read = 1'b1;
          found = 1'b1;
        end else begin
          if (next_random(3) != 0) begin
            automatic int first = next_random(64);
            for (int step = 0; step < 64 && !found; step++) begin
              bank = ((first + step) % 64) / 16;
              bank_word = ((first + step) % 16) / 2;
              half = (first + step) % 2;
              if (!banks_read[bank] && fresh(now - last_bank[bank][bank_word][half], DEPENDENT_DISTANCE)) begin
                op.bank = 2'(bank);
                op.addr = {1'b0, 5'(bank_word), 1'(half)};
                banks_read[bank] = 1'b1;
                found = 1'b1;
              end
            end
          end
          for (int attempt = 0; attempt < 8 && !found; attempt++) begin
            bank = next_random(4);
            bank_word = next_random(8);
            half = next_random(2);
            if (!banks_read[bank] && now - last_bank[bank][bank_word][half] >= DEPENDENT_DISTANCE) begin
              op.bank = 2'(bank);
              op.addr = {1'b0, 5'(bank_word), 1'(half)};
              banks_read[bank] = 1'b1;
              found = 1'b1;
            end
          end
        end
        if (!found) begin
          continue;
        end

        op.xsel = random_select(lane, now, last_broadcast, last_lane_reg, last_recip);
        op.ysel = random_select(lane, now, last_broadcast, last_lane_reg, last_recip);
        op.neg = 1'(next_random(2));
        op.bank_is_a = 1'(next_random(2));

        // destination, pivot or capture
        case (flag_taken ? 2 + next_random(18) : next_random(20))
          0: begin
            automatic int index = next_random(CAPTURE_TERMINAL + TERMINALS);
            op.flag = FLAG_CAPTURE;
            {op.dest, op.dsel} = 7'(index);
            flag_taken = 1'b1;
          end
          1: begin
            op.flag = 2'(1 + next_random(2));
            flag_taken = 1'b1;
          end
          default: begin
          end
        endcase
        if (op.flag != FLAG_CAPTURE) begin
          op.dest = 3'(next_random(6));
          if ((op.dest == DEST_BANK || op.dest == DEST_BANK_OTHER || op.dest == DEST_BANK_BCAST)
              && (op.hist || banks_written[op.bank])) begin
            op.dest = DEST_LREG;
          end
          op.dsel = (op.dest == DEST_LREG) ? 4'(next_random(4)) : 4'(next_random(16));
          if ((op.dest == DEST_BCAST || op.dest == DEST_BANK_BCAST) && entries_written[op.dsel]) begin
            op.dest = DEST_LREG;
            op.dsel = 4'(next_random(4));
          end
          if (op.dest == DEST_BANK || op.dest == DEST_BANK_OTHER || op.dest == DEST_BANK_BCAST) begin
            automatic logic upper = (op.dest == DEST_BANK_OTHER) ? ~op.addr[0] : op.addr[0];
            banks_written[op.bank] = 1'b1;
            bank_writes.push_back(64 * int'(op.bank) + 4 * int'(op.addr[5:1]) + 2 * int'(upper));
          end
          if (op.dest == DEST_BCAST || op.dest == DEST_BANK_BCAST) begin
            entries_written[op.dsel] = 1'b1;
            broadcast_writes.push_back(int'(op.dsel));
          end
          if (op.dest == DEST_LREG) begin
            lane_reg_writes.push_back(4 * lane + int'(op.dsel[1:0]));
          end
          if (op.flag == FLAG_PIVOT0 || op.flag == FLAG_PIVOT1) begin
            pivots.push_back(int'(op.flag == FLAG_PIVOT1));
          end
        end
        ops[lane] = op;
      end

      // the writes of a word count from its issue
      foreach (bank_writes[index]) begin
        last_bank[bank_writes[index] / 64][(bank_writes[index] % 64) / 4][(bank_writes[index] % 4) / 2] = now;
      end
      foreach (broadcast_writes[index]) begin
        last_broadcast[broadcast_writes[index]] = now;
      end
      foreach (lane_reg_writes[index]) begin
        last_lane_reg[lane_reg_writes[index] / 4][lane_reg_writes[index] % 4] = now;
      end
      foreach (pivots[index]) begin
        last_recip[pivots[index]] = now;
      end
      schedule[base + word] = make_word(ops[0], ops[1], ops[2], ops[3], 4'(distance));
      now += distance;
    end

    // store the broadcast entries and lane registers into words 16 to 23
    for (int word = 0; word < 8; word++) begin
      logic [31:0] ops [4];
      for (int lane = 0; lane < 4; lane++) begin
        ops[lane] = (word < 4)
                    ? op_add(5'(4 * word + lane), X_ONE, 2'(lane), 6'(16 + word), 1'b0, DEST_BANK, 4'd0)
                    : op_add(5'(16 + word - 4), X_ONE, 2'(lane), 6'(16 + word), 1'b1, DEST_BANK, 4'd0);
      end
      schedule[base + count + word] = make_word(ops[0], ops[1], ops[2], ops[3], (word == 7) ? 4'd0 : 4'd2);
    end
  endtask

  logic [63:0] random_reference [SLOTS][4][32];

  // Run the random schedules of the chosen slots from a known state. The
  // restamps of the holds land in the conductance words, which are not compared.
  task automatic run_random(input logic [3:0] slots, input logic holds_on, input logic keep, input string label);
    hold_at.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot]) begin
        fill_banks(slot);
      end
    end
    cfg_sched_base = {8'd100, 8'd100, 8'd100, 8'd100};
    run_step(slots, 100, {label, " set-up"});
    cfg_sched_base = {8'd240, 8'd200, 8'd160, 8'd120};
    if (holds_on) begin
      for (int index = 0; index < 24; index++) begin
        hold_at.push_back(5 + index * 11 + int'($urandom_range(6)));
      end
      hold_length = 2;
    end
    model_running = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      solves_expected += int'(slots[slot]);
    end
    start_slots(slots);
    wait_idle();
    model_running = 1'b1;
    hold_at.delete();
    hold_length = 1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot]) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int word = 0; word < 32; word++) begin
            logic [63:0] data;
            host_access(1'b0, 3'd3, 2'(bank), 9'(32 * slot + word), '0, data);
            if (keep) begin
              random_reference[slot][bank][word] = data;
            end else if (word < COND_WORD) begin
              check_equal(data, random_reference[slot][bank][word],
                          $sformatf("%s: slot %0d bank %0d word %0d", label, slot, bank, word));
            end
            model_bank[bank][32 * slot + word] = data;
          end
        end
      end
    end
  endtask

  // ------------------------------------------------------------------

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int word = 0; word < 64; word++) begin
        hist_memory[slot][word] = {fp(real'(slot + 2)), fp(real'(word + 1))};
      end
      ready_tick[slot] = -1;
      issued_words[slot] = 0;
      steps_expected[slot] = 0;
    end
    for (int word = 0; word < 256; word++) begin
      schedule[word] = '0;
    end
    build_forwarding_schedule();
    build_init_schedule(100);
    build_rule_schedule();
    build_random_schedule(120, 30, 32'h1234_5678);
    build_random_schedule(160, 30, 32'h0BAD_CAFE);
    build_random_schedule(200, 30, 32'h7777_1111);

    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    repeat (2) @(negedge clk);

    $display("loading the schedule through the host port");
    load_schedule(0, 9);
    load_schedule(40, 2);
    load_schedule(100, 12);
    load_schedule(120, 38);
    load_schedule(160, 38);
    load_schedule(200, 38);
    check_schedule(0, 9);

    $display("filling the factor banks of slots 0 to 2");
    for (int slot = 0; slot < 3; slot++) begin
      fill_banks(slot);
    end
    check_banks(0, "after fill");

    $display("setting up the registers of slots 0 to 2");
    cfg_sched_base = {8'd100, 8'd100, 8'd100, 8'd100};
    run_step(4'b0111, 100, "register set-up");
    issue_log_slot.delete();
    issue_log_tick.delete();
    cfg_sched_base = '0;

    $display("slot 0 alone, one solve");
    run_step(4'b0001, 0, "slot 0 alone");
    checks++;
    if (issue_log_tick.size() != 9 || issue_log_tick[1] - issue_log_tick[0] != 3
        || issue_log_tick[2] - issue_log_tick[1] != 4
        || issue_log_tick[3] - issue_log_tick[2] != 5 || issue_log_tick[4] - issue_log_tick[3] != 6
        || issue_log_tick[5] - issue_log_tick[4] != 2 || issue_log_tick[8] - issue_log_tick[0] != 37) begin
      errors++;
      $error("issue times of slot 0 alone do not follow the distances");
    end
    issue_log_slot.delete();
    issue_log_tick.delete();

    $display("slot 0 alone, three solves");
    solves_wanted[0] = 3;
    run_step(4'b0001, 0, "slot 0 three solves");
    solves_wanted[0] = 1;

    $display("slot 0 with a hold at each cycle of the schedule");
    for (int offset = 2; offset < 70; offset += 1) begin
      hold_at.delete();
      hold_at.push_back(offset);
      hold_length = 1 + offset % 3;
      run_step(4'b0001, 0, $sformatf("hold at %0d", offset));
    end
    hold_at.delete();

    $display("slots 0, 1 and 2 sharing the schedule");
    solves_wanted[1] = 2;
    run_step(4'b0111, 0, "three slots");

    $display("three slots with holds");
    hold_at = '{5, 9, 20, 21, 33, 47, 48, 49, 60, 75, 90};
    hold_length = 1;
    solves_wanted[0] = 2;
    solves_wanted[2] = 2;
    run_step(4'b0111, 0, "three slots with holds");
    hold_at.delete();

    $display("random schedules, alone and without holds");
    solves_wanted = '{1, 1, 1, 1};
    run_random(4'b0001, 1'b0, 1'b1, "random slot 0");
    run_random(4'b0010, 1'b0, 1'b1, "random slot 1");
    run_random(4'b0100, 1'b0, 1'b1, "random slot 2");

    $display("random schedules again with holds, then side by side");
    run_random(4'b0001, 1'b1, 1'b0, "random slot 0 with holds");
    run_random(4'b0111, 1'b0, 1'b0, "random slots side by side");
    run_random(4'b0111, 1'b1, 1'b0, "random slots side by side with holds");

    $display("rule flag");
    rule_expected = 1'b1;
    $assertoff;
    cfg_sched_base = 32'h0000_0028;
    model_step(0, 40, 1);
    solves_expected++;
    start_slots(4'b0001);
    wait_idle();
    $asserton;
    rule_expected = 1'b0;
    expected_capture_index.delete();
    checks++;
    if (rule_pulses != 2) begin
      errors++;
      $error("rule flag pulsed %0d times, expected 2", rule_pulses);
    end

    $display("counters");
    check_equal(64'(holds), 64'(holds_driven), "HOLDS");
    check_equal(64'(solves), 64'(solves_expected), "SOLVES");
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal(64'(cnt_steps[16 * slot +: 16]), 64'(steps_expected[slot]), $sformatf("steps of slot %0d", slot));
    end
    check_equal(64'(cnt_nonconv), 64'd0, "steps not converged");
    checks++;
    if (busy_cycles < 48'd1000) begin
      errors++;
      $error("BUSY_CYCLES %0d too small", busy_cycles);
    end

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "issue engine testbench failed");
    end
    $finish;
  end

endmodule
