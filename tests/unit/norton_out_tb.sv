// Norton output unit test

module norton_out_tb;

  localparam int WAIT_LIMIT = 200;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic history_done = 1'b0;
  logic [1:0] history_done_slot = 2'd0;
  logic [55:0] step_tag = {14'h2ABC, 14'h0001, 14'h1234, 14'h3FFF};
  logic norton_rd_valid;
  logic [1:0] norton_rd_slot;
  logic [5:0] norton_rd_word;
  logic [63:0] norton_rd_data;
  logic norton_req;
  logic norton_grant = 1'b0;
  logic norton_tx_valid;
  logic [63:0] norton_tx_flit;
  logic norton_tx_last;
  logic norton_done;
  logic [1:0] norton_done_slot;

  norton_out u_dut (
    .clk               (clk),
    .core_rst          (core_rst),
    .test_enable       (1'b0),
    .history_done      (history_done),
    .history_done_slot (history_done_slot),
    .step_tag          (step_tag),
    .norton_rd_valid   (norton_rd_valid),
    .norton_rd_slot    (norton_rd_slot),
    .norton_rd_word    (norton_rd_word),
    .norton_rd_data    (norton_rd_data),
    .norton_req        (norton_req),
    .norton_grant      (norton_grant),
    .norton_tx_valid   (norton_tx_valid),
    .norton_tx_flit    (norton_tx_flit),
    .norton_tx_last    (norton_tx_last),
    .norton_done       (norton_done),
    .norton_done_slot  (norton_done_slot)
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

  // history banks, answered one cycle after the read as hist_update does
  logic [63:0] bank [4][64];

  always @(posedge clk) begin
    if (norton_rd_valid) begin
      norton_rd_data <= bank[norton_rd_slot][norton_rd_word];
    end
  end

  // monitors

  bit finished [4];
  int words_read [4][64];
  int grant_cycle = -100;
  int flit_count = 0;
  logic [63:0] flits [7];
  int packets = 0;
  int done_pulses = 0;
  int last_flit_cycle = -100;
  logic [1:0] packet_slot;
  logic [1:0] packet_order [$];

  function automatic logic [63:0] expected_flit(input logic [1:0] slot, input int index);
    logic [63:0] g_word;
    logic [63:0] i_word;
    if (index == 0) begin
      return {4'd2, slot, 4'd6, 5'd0, 3'd0, step_tag[14 * slot +: 14], 32'd0};
    end
    g_word = bank[slot][6 + (index - 1) / 2];
    i_word = bank[slot][12 + (index - 1) / 2];
    if ((index - 1) % 2 == 1) begin
      return {i_word[63:32], g_word[63:32]};
    end
    return {i_word[31:0], g_word[31:0]};
  endfunction

  always @(negedge clk) begin
    if (!core_rst) begin
      // reads come only from slots whose history is done
      if (norton_rd_valid) begin
        check("read of a finished slot", finished[norton_rd_slot], 1'b1);
        words_read[norton_rd_slot][norton_rd_word]++;
      end

      // the request stays up until the grant
      if (cycle == grant_cycle + 1) begin
        check("request drops after the grant", norton_req, 1'b0);
      end

      // seven flits in the seven cycles after a grant, and none elsewhere
      if (cycle > grant_cycle && cycle <= grant_cycle + 7) begin
        check("flit valid after the grant", norton_tx_valid, 1'b1);
        check("last flag", norton_tx_last, cycle == grant_cycle + 7);
        flits[flit_count] = norton_tx_flit;
        flit_count++;
        if (flit_count == 7) begin
          packet_slot = flits[0][59:58];
          packet_order.push_back(packet_slot);
          for (int index = 0; index < 7; index++) begin
            check($sformatf("slot %0d flit %0d", packet_slot, index), flits[index],
                  expected_flit(packet_slot, index));
          end
          packets++;
          last_flit_cycle = cycle;
          flit_count = 0;
        end
      end else begin
        check("no flit outside a grant", norton_tx_valid, 1'b0);
      end

      // norton_done follows the last flit at once
      check("norton_done after the last flit", norton_done, cycle == last_flit_cycle + 1);
      if (norton_done) begin
        check("norton_done slot", norton_done_slot, packet_slot);
        done_pulses++;
        finished[norton_done_slot] = 1'b0;
      end
    end
  end

  // drivers

  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic finish_history(input logic [1:0] slot);
    finished[slot] = 1'b1;
    history_done = 1'b1;
    history_done_slot = slot;
    next_cycle();
    history_done = 1'b0;
  endtask

  // grant each request after a random wait, as the packet arbiter would
  task automatic serve(input int count);
    for (int packet = 0; packet < count; packet++) begin
      int waited;
      waited = 0;
      while (!norton_req) begin
        next_cycle();
        waited++;
        if (waited > WAIT_LIMIT) begin
          $fatal(1, "norton_out_tb: no NORTON request after %0d cycles", waited);
        end
      end
      next_cycle($urandom_range(4));
      norton_grant = 1'b1;
      grant_cycle = cycle;
      next_cycle();
      norton_grant = 1'b0;
      next_cycle(8);
    end
  endtask

  task automatic fill_banks();
    for (int slot = 0; slot < 4; slot++) begin
      for (int word = 0; word < 64; word++) begin
        bank[slot][word] = {$urandom(), $urandom()};
        words_read[slot][word] = 0;
      end
    end
  endtask

  task automatic check_reads(input logic [1:0] slot);
    for (int word = 0; word < 64; word++) begin
      int want;
      want = ((word >= 6 && word <= 8) || (word >= 12 && word <= 14)) ? 1 : 0;
      check($sformatf("reads of slot %0d word %0d", slot, word), words_read[slot][word], want);
    end
  endtask

  // tests

  initial begin
    fill_banks();
    next_cycle(3);
    core_rst = 1'b0;
    next_cycle(2);

    $display("norton_out: one packet");
    finish_history(2'd2);
    serve(1);
    check("packets", packets, 1);
    check("done pulses", done_pulses, 1);
    check_reads(2'd2);

    $display("norton_out: a late grant");
    fill_banks();
    finish_history(2'd0);
    next_cycle(40);
    check("request waits for the grant", norton_req, 1'b1);
    serve(1);
    check("packets", packets, 2);
    check_reads(2'd0);

    $display("norton_out: four slots finish together");
    fill_banks();
    packet_order.delete();
    finish_history(2'd3);
    finish_history(2'd1);
    finish_history(2'd0);
    finish_history(2'd2);
    serve(4);
    check("packets", packets, 6);
    check("done pulses", done_pulses, 6);
    check("packets of the four slots", packet_order.size(), 4);
    for (int slot = 0; slot < 4; slot++) begin
      int sent;
      sent = 0;
      foreach (packet_order[index]) begin
        if (packet_order[index] == 2'(slot)) begin
          sent++;
        end
      end
      check($sformatf("packets of slot %0d", slot), sent, 1);
      check_reads(2'(slot));
    end

    next_cycle(5);
    check("idle at the end", norton_req, 1'b0);
    $display("norton_out_tb: %0d passed, %0d failed, %0d packets", passed, failed, packets);
    if (failed != 0) begin
      $fatal(1, "norton_out_tb failed");
    end
    $finish;
  end

  initial begin
    #500000;
    $fatal(1, "norton_out_tb: time-out");
  end

endmodule
