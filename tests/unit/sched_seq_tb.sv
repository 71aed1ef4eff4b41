// Schedule sequencer testbench

`timescale 1ps / 1ps

module sched_seq_tb;
  import xfmr_pkg::*;

  localparam int SLOTS = CONTEXTS;
  localparam int PERIOD = 1250;
  localparam logic [2:0] STATE_ISSUE = 3'd1;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic hold = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic step_strobe = 1'b0;
  logic [3:0] cfg_enable = '0;
  logic [31:0] cfg_sched_base = '0;
  logic [31:0] cfg_sat_mask = '0;
  logic [63:0] cfg_lin_mask = '0;
  logic [23:0] cfg_term_mask = '0;
  logic volt_valid = 1'b0;
  logic [1:0] volt_slot = '0;
  logic [13:0] volt_tag = '0;
  logic history_done = 1'b0;
  logic [1:0] history_done_slot = '0;
  logic norton_done = 1'b0;
  logic [1:0] norton_done_slot = '0;
  logic seg_changed = 1'b0;
  logic [1:0] seg_changed_slot = '0;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [2:0] host_target = '0;
  logic [8:0] host_addr = '0;
  logic [63:0] host_wdata = '0;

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
  logic host_ack_sched;
  logic [63:0] host_rdata_sched;
  logic [127:0] sched_word;
  logic sched_valid;
  logic [1:0] sched_slot;

  sched_seq u_seq (
    .clk               (clk),
    .core_rst          (core_rst),
    .hold              (hold),
    .step_strobe       (step_strobe),
    .cfg_enable        (cfg_enable),
    .cfg_sched_base    (cfg_sched_base),
    .cfg_sat_mask      (cfg_sat_mask),
    .cfg_lin_mask      (cfg_lin_mask),
    .cfg_term_mask     (cfg_term_mask),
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

  int errors = 0;
  int checks = 0;

  task automatic check_equal(input logic [63:0] seen, input logic [63:0] expected, input string what);
    checks++;
    if (seen !== expected) begin
      errors++;
      $error("%s: %0d, expected %0d", what, seen, expected);
    end
  endtask

  task automatic check_true(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // ------------------------------------------------------------------
  // schedules: only the distances matter here, the ops carry tags

  logic [127:0] schedule [256];

  function automatic logic [127:0] make_word(input int address, input logic [3:0] distance);
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[32 * lane +: 32] = 32'(address * 16 + lane) << 10;
      word[32 * lane + 31] = distance[lane];
    end
    return word;
  endfunction

  task automatic put_schedule(input int base, input int distances []);
    foreach (distances[index]) begin
      schedule[base + index] = make_word(base + index, 4'(distances[index]));
    end
  endtask

  // ------------------------------------------------------------------
  // host port

  task automatic host_access(input logic write, input logic [8:0] address, input logic [63:0] data,
                             output logic [63:0] read_data);
    int waited;
    @(negedge clk);
    host_req = 1'b1;
    host_we = write;
    host_target = 3'd4;
    host_addr = address;
    host_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        $error("schedule access to %0d never answered", address);
        $finish;
      end
    end while (!host_ack_sched);
    read_data = host_rdata_sched;
    host_req = 1'b0;
  endtask

  task automatic load_schedule(input int first, input int count);
    logic [63:0] unused;
    for (int word = first; word < first + count; word++) begin
      host_access(1'b1, 9'(2 * word), schedule[word][63:0], unused);
      host_access(1'b1, 9'(2 * word + 1), schedule[word][127:64], unused);
    end
  endtask

  task automatic check_schedule(input int first, input int count);
    logic [63:0] data;
    for (int word = first; word < first + count; word++) begin
      host_access(1'b0, 9'(2 * word + 1), '0, data);
      check_equal(data, schedule[word][127:64], $sformatf("schedule word %0d high half", word));
      host_access(1'b0, 9'(2 * word), '0, data);
      check_equal(data, schedule[word][63:0], $sformatf("schedule word %0d low half", word));
    end
  endtask

  // ------------------------------------------------------------------
  // other units

  // answer each hand-over to the history unit
  int norton_delay = 8;

  initial begin
    forever begin
      @(negedge clk);
      if (hist_start) begin
        automatic logic [1:0] slot = hist_start_slot;
        fork
          begin
            repeat (norton_delay) @(negedge clk);
            history_done = 1'b1;
            history_done_slot = slot;
            @(negedge clk);
            history_done = 1'b0;
            repeat (3) @(negedge clk);
            norton_done = 1'b1;
            norton_done_slot = slot;
            @(negedge clk);
            norton_done = 1'b0;
          end
        join_none
      end
    end
  end

  // move a segment in the chosen solves of each slot
  int solves_wanted [SLOTS];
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
        if (u_seq.state[slot] != STATE_ISSUE) begin
          moved_sent[slot] = 1'b0;
        end else if (!moved_sent[slot] && !seg_changed
                     && int'(u_seq.solve_index[slot]) < solves_wanted[slot] - 1 + (solves_wanted[slot] > 4)) begin
          seg_changed = 1'b1;
          seg_changed_slot = 2'(slot);
          moved_sent[slot] = 1'b1;
        end
      end
    end
  end

  // holds at random when asked for
  int hold_percent = 0;
  int holds_driven = 0;

  always @(negedge clk) begin
    hold = ($urandom_range(99) < hold_percent);
    if (hold) begin
      holds_driven++;
    end
  end

  // busy cycles seen from outside
  int busy_seen = 0;

  always @(posedge clk) begin
    if (!core_rst && slot_busy != '0) begin
      busy_seen++;
    end
  end

  // ------------------------------------------------------------------
  // issue choice, due times, end waits and decisions

  int tick = 0;
  int ready_tick [SLOTS];
  int issued_words [SLOTS];
  int program_counter [SLOTS];
  int last_word_tick [SLOTS];
  int solve_number [SLOTS];
  int start_address [SLOTS];
  int issue_ticks [SLOTS][$];
  int expected_address [$];
  int expected_slot [$];
  logic [SLOTS-1:0] finished_last;
  int decisions = 0;

  always @(posedge clk) begin
    if (!core_rst) begin
      automatic logic [SLOTS-1:0] due = u_seq.due;
      automatic int best = -1;

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_seq.state[slot] == STATE_ISSUE && ready_tick[slot] >= 0) begin
          checks++;
          if (due[slot] !== (tick >= ready_tick[slot])) begin
            errors++;
            $error("slot %0d due %b at tick %0d, ready at tick %0d", slot, due[slot], tick, ready_tick[slot]);
          end
        end
      end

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

      // the hand-over follows the decision by one cycle
      checks++;
      if (hist_start !== (finished_last != '0) || (hist_start && finished_last != SLOTS'(1) << hist_start_slot)) begin
        errors++;
        $error("hist_start %b slot %0d after finishing %b", hist_start, hist_start_slot, finished_last);
      end
      finished_last = u_seq.finish;

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_seq.decide[slot]) begin
          decisions++;
          check_equal(64'(tick), 64'(last_word_tick[slot] + END_WAIT), $sformatf("decision tick of slot %0d", slot));
          check_equal(64'(u_seq.again[slot]),
                      64'(solve_number[slot] + 1 < solves_wanted[slot] && solve_number[slot] + 1 < MAX_SOLVES),
                      $sformatf("new solve of slot %0d after solve %0d", slot, solve_number[slot]));
        end
        if (u_seq.start[slot] || u_seq.again[slot]) begin
          ready_tick[slot] = (hold || u_seq.again[slot]) ? tick + 1 : tick + 2;
          if (u_seq.again[slot]) begin
            solve_number[slot]++;
          end else begin
            start_address[slot] = int'(cfg_sched_base[8 * slot +: 8]);
            issued_words[slot] = 0;
            solve_number[slot] = 0;
          end
          program_counter[slot] = start_address[slot];
        end else if (u_seq.winner[slot]) begin
          automatic logic [3:0] distance;
          for (int lane = 0; lane < 4; lane++) begin
            distance[lane] = schedule[program_counter[slot]][32 * lane + 31];
          end
          issued_words[slot]++;
          issue_ticks[slot].push_back(tick);
          expected_address.push_back(program_counter[slot]);
          expected_slot.push_back(slot);
          if (distance == 4'd0) begin
            ready_tick[slot] = -1;
            last_word_tick[slot] = tick;
          end else begin
            ready_tick[slot] = tick + ((distance < 4'd2) ? 2 : int'(distance));
          end
          program_counter[slot] = (program_counter[slot] + 1) % 256;
        end
      end
      if (!hold) begin
        tick++;
      end
    end
  end

  // each issued word reaches the lanes from its own address
  always @(posedge clk) begin
    if (!core_rst && !hold) begin
      if (sched_valid) begin
        checks++;
        if (expected_address.size() == 0) begin
          errors++;
          $error("word issued without a choice");
        end else begin
          automatic int address = expected_address.pop_front();
          automatic int slot = expected_slot.pop_front();
          if (sched_word !== schedule[address] || sched_slot != 2'(slot)) begin
            errors++;
            $error("word of slot %0d from %0d: %h", sched_slot, address, sched_word);
          end
        end
      end
    end
  end

  // the rule flag is raised only where asked for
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
  end

  // ------------------------------------------------------------------
  // packet control side

  task automatic send_voltage(input int slot, input int tag);
    @(negedge clk);
    volt_valid = 1'b1;
    volt_slot = 2'(slot);
    volt_tag = 14'(tag);
    @(negedge clk);
    volt_valid = 1'b0;
    volt_tag = 14'h3FFF;
  endtask

  task automatic strobe();
    @(negedge clk);
    step_strobe = 1'b1;
    repeat (3) @(negedge clk);
    step_strobe = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_idle(input logic [3:0] slots);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        $error("slots %b still busy", slot_busy);
        $finish;
      end
    end while ((slot_busy & slots) != '0);
    repeat (2) @(negedge clk);
  endtask

  function automatic logic [15:0] count_of(input logic [63:0] counters, input int slot);
    return counters[16 * slot +: 16];
  endfunction

  // ------------------------------------------------------------------

  initial begin
    logic [63:0] data;
    logic [15:0] steps_before [SLOTS];
    logic [31:0] solves_before;
    logic [31:0] holds_before;
    int busy_before;

    for (int word = 0; word < 256; word++) begin
      schedule[word] = make_word(word, 4'd0);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      ready_tick[slot] = -1;
      issued_words[slot] = 0;
      solve_number[slot] = 0;
      last_word_tick[slot] = 0;
    end
    finished_last = '0;

    put_schedule(0, '{2, 3, 4, 2, 5, 0});
    put_schedule(16, '{2, 2, 0});
    put_schedule(32, '{0});
    put_schedule(48, '{15, 6, 2, 0});
    put_schedule(64, '{1, 0});
    put_schedule(250, '{3, 3, 3, 3, 3, 3});

    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    repeat (2) @(negedge clk);

    $display("schedule memory through the host port");
    load_schedule(0, 80);
    load_schedule(250, 6);
    load_schedule(0, 3);
    check_schedule(0, 80);
    check_schedule(250, 6);

    $display("one slot, one solve");
    cfg_sched_base = {8'd32, 8'd48, 8'd16, 8'd0};
    cfg_enable = 4'b0001;
    cfg_sat_mask = 32'h0403_0201;
    cfg_lin_mask = 64'h0004_0003_0002_0001;
    cfg_term_mask = 24'h30_1007;
    send_voltage(0, 1234);
    check_equal(64'(volt_waiting), 64'b0001, "VOLTAGE waiting");
    strobe();
    check_equal(64'(slot_busy), 64'b0001, "slot 0 started");
    check_equal(64'(active_set), 64'b0001, "slot 0 switched its voltage set");
    check_equal(64'(step_tag[13:0]), 64'd1234, "step tag of slot 0");
    check_equal(64'(act_sat_mask[7:0]), 64'h01, "saturable mask of slot 0");
    check_equal(64'(act_lin_mask[15:0]), 64'h0001, "linear mask of slot 0");
    check_equal(64'(act_term_mask[5:0]), 64'h07, "terminal mask of slot 0");
    check_equal(64'(volt_waiting), 64'b0000, "VOLTAGE used");
    busy_before = busy_seen;
    wait_idle(4'b0001);
    check_equal(64'(issue_ticks[0].size()), 64'd6, "words of slot 0");
    check_equal(64'(issue_ticks[0][5] - issue_ticks[0][0]), 64'd16, "issue span of slot 0");
    check_equal(64'(busy_cycles), 64'(busy_seen), "BUSY_CYCLES");
    check_equal(64'(solves), 64'd1, "SOLVES");
    check_equal(64'(count_of(cnt_steps, 0)), 64'd1, "steps of slot 0");

    $display("late packet and missed strobe");
    cfg_enable = 4'b0110;
    strobe();
    check_equal(64'(strobe_pending), 64'b0110, "strobes pending without packets");
    check_equal(64'(slot_busy), 64'b0000, "no start without a packet");
    strobe();
    check_equal(64'(count_of(cnt_missed, 1)), 64'd1, "missed strobes of slot 1");
    check_equal(64'(count_of(cnt_missed, 2)), 64'd1, "missed strobes of slot 2");
    check_equal(64'(count_of(cnt_missed, 0)), 64'd0, "missed strobes of the disabled slot");
    send_voltage(1, 77);
    repeat (2) @(negedge clk);
    check_equal(64'(count_of(cnt_late, 1)), 64'd1, "late packets of slot 1");
    check_equal(64'(slot_busy), 64'b0010, "slot 1 started on its late packet");
    check_equal(64'(step_tag[27:14]), 64'd77, "step tag of slot 1");
    send_voltage(2, 78);
    send_voltage(1, 79);
    check_equal(64'(volt_waiting), 64'b0010, "a packet waits while slot 1 runs");
    wait_idle(4'b0110);
    check_equal(64'(count_of(cnt_late, 2)), 64'd1, "late packets of slot 2");
    check_equal(64'(strobe_pending), 64'b0000, "strobes used");

    $display("disabled slot");
    cfg_enable = 4'b0000;
    strobe();
    check_equal(64'(strobe_pending), 64'b0000, "strobe ignored while disabled");
    send_voltage(3, 300);
    check_equal(64'(volt_waiting), 64'b1010, "packet waits for a disabled slot");
    cfg_enable = 4'b1000;
    repeat (3) @(negedge clk);
    check_equal(64'(slot_busy), 64'b0000, "enabling alone starts nothing");
    cfg_sched_base[31:24] = 8'd250;
    cfg_term_mask[23:18] = 6'h15;
    strobe();
    check_equal(64'(slot_busy), 64'b1000, "slot 3 started");
    cfg_sched_base[31:24] = 8'd32;
    cfg_term_mask[23:18] = 6'h3F;
    send_voltage(3, 301);
    strobe();
    cfg_enable = 4'b0000;
    wait_idle(4'b1000);
    repeat (30) @(negedge clk);
    check_equal(64'(slot_busy), 64'b0000, "disabled slot does not start again");
    check_equal(64'(act_term_mask[23:18]), 64'h15, "terminal mask latched at the start");
    check_equal(64'(issue_ticks[3].size()), 64'd12, "words of slot 3, wrapping to address 0");

    $display("four slots, several solves, random holds");
    for (int slot = 0; slot < SLOTS; slot++) begin
      steps_before[slot] = count_of(cnt_steps, slot);
    end
    solves_before = solves;
    holds_before = holds;
    holds_driven = 0;
    busy_before = busy_seen;
    solves_wanted = '{2, 5, 1, 3};
    hold_percent = 10;
    rule_expected = 1'b1;
    $assertoff;

    // slot 3 still has a strobe and a packet waiting, so it starts at once
    cfg_sched_base = {8'd64, 8'd48, 8'd16, 8'd0};
    cfg_enable = 4'b1111;
    send_voltage(0, 10);
    send_voltage(2, 12);
    strobe();
    cfg_sched_base = {8'd0, 8'd0, 8'd0, 8'd250};
    for (int read = 0; read < 4; read++) begin
      host_access(1'b0, 9'(2 * read), '0, data);
      check_equal(data, schedule[read][63:0], "schedule read while slots run");
    end
    wait_idle(4'b1111);
    hold_percent = 0;
    $asserton;
    rule_expected = 1'b0;
    check_equal(64'(rule_pulses), 64'd3, "rule pulses of the distance-1 word");
    check_equal(64'(solves - solves_before), 64'd10, "SOLVES of the four slots");
    check_equal(64'(holds - holds_before), 64'(holds_driven), "HOLDS");
    check_equal(64'(busy_cycles), 64'(busy_seen), "BUSY_CYCLES");
    check_equal(64'(count_of(cnt_nonconv, 1)), 64'd1, "slot 1 not converged");
    check_equal(64'(count_of(cnt_nonconv, 0) + count_of(cnt_nonconv, 2) + count_of(cnt_nonconv, 3)), 64'd0,
                "other slots converged");
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_equal(64'(count_of(cnt_steps, slot) - steps_before[slot]), 64'd1, $sformatf("steps of slot %0d", slot));
    end
    check_equal(64'(decisions), 64'd14, "one decision per solve");

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "schedule sequencer testbench failed");
    end
    $finish;
  end

endmodule
