// Packet controller unit test

module pkt_ctrl_tb;

  import xfmr_pkg::*;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic test_enable = 1'b0;

  always #0.625ns clk = ~clk;

  // device under test
  logic        rx_valid = 1'b0;
  logic        rx_sop = 1'b0;
  logic [63:0] rx_flit = '0;
  logic        rx_ready;
  logic        rx_flushed = 1'b0;
  logic [4:0]  tx_space = 5'd16;
  logic        tx_valid;
  logic [63:0] tx_flit;
  logic        tx_last;
  logic        norton_req = 1'b0;
  logic        norton_grant;
  logic        norton_tx_valid = 1'b0;
  logic [63:0] norton_tx_flit = '0;
  logic        norton_tx_last = 1'b0;
  logic [3:0]  cfg_enable;
  logic [31:0] cfg_sched_base;
  logic [31:0] cfg_sat_mask;
  logic [63:0] cfg_lin_mask;
  logic [23:0] cfg_term_mask;
  logic [3:0]  active_set = 4'b0101;
  logic        volt_valid;
  logic [1:0]  volt_slot;
  logic [13:0] volt_tag;
  logic [3:0]  slot_busy = '0;
  logic [3:0]  volt_waiting = '0;
  logic [3:0]  strobe_pending = 4'b1001;
  logic [63:0] cnt_steps = 64'h0004_0003_0002_0001;
  logic [63:0] cnt_nonconv = 64'h0014_0013_0012_0011;
  logic [63:0] cnt_late = 64'h0024_0023_0022_0021;
  logic [63:0] cnt_missed = 64'h0034_0033_0032_0031;
  logic [47:0] busy_cycles = 48'h1234_5678_9abc;
  logic [31:0] solves = 32'hcafe_0001;
  logic [31:0] holds = 32'hbeef_0002;
  logic        flag_nan = 1'b0;
  logic        flag_inf = 1'b0;
  logic        flag_zero_pivot = 1'b0;
  logic        flag_rule = 1'b0;
  logic        host_req;
  logic        host_we;
  logic [2:0]  host_target;
  logic [1:0]  host_index;
  logic [8:0]  host_addr;
  logic [63:0] host_wdata;
  logic        host_ack_curve = 1'b0;
  logic [63:0] host_rdata_curve = '0;
  logic        host_ack_hist = 1'b0;
  logic [63:0] host_rdata_hist = '0;
  logic        host_ack_fact = 1'b0;
  logic [63:0] host_rdata_fact = '0;
  logic        host_ack_sched = 1'b0;
  logic [63:0] host_rdata_sched = '0;

  pkt_ctrl #(.LANES(LANES)) u_dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // receive side: a queue of flits behind a head register, as the link port has
  typedef struct {
    logic sop;
    logic [63:0] flit;
  } rx_entry_t;

  rx_entry_t rx_queue [$];
  int rx_popped = 0;

  always @(posedge clk) begin
    if (rx_valid && rx_ready) begin
      rx_popped++;
      rx_valid <= 1'b0;
    end
    if ((!rx_valid || rx_ready) && rx_queue.size() != 0 && !rx_flushed) begin
      rx_entry_t entry;
      entry = rx_queue.pop_front();
      rx_valid <= 1'b1;
      rx_sop <= entry.sop;
      rx_flit <= entry.flit;
    end
  end

  function automatic logic [63:0] header(input logic [3:0] kind, input logic [1:0] slot, input int length,
                                         input int count, input logic [13:0] tag, input logic [31:0] address);
    return {kind, slot, 4'(length), 5'(count), 3'b000, tag, address};
  endfunction

  task automatic send_flit(input logic sop, input logic [63:0] flit);
    rx_entry_t entry;
    entry.sop = sop;
    entry.flit = flit;
    rx_queue.push_back(entry);
  endtask

  // transmit side: a 16-entry FIFO whose reader takes packets apart
  int tx_count = 0;
  int tx_drain_rate = 8;
  logic [63:0] tx_fifo [$];
  logic tx_in_packet = 1'b0;

  always @(posedge clk) begin
    if (tx_valid) begin
      check("transmit FIFO never overflows", tx_count < 16);
      tx_fifo.push_back(tx_flit);
      tx_count++;
      tx_in_packet <= !tx_last;
    end else begin
      check("a packet is written in consecutive cycles", !tx_in_packet);
    end
    if (tx_count != 0 && $urandom_range(0, 9) < tx_drain_rate) begin
      tx_count--;
      parse_tx(tx_fifo.pop_front());
    end
    tx_space <= 5'(16 - tx_count);
  end

  typedef struct {
    logic [63:0] header;
    logic [63:0] words [$];
  } reply_t;

  reply_t replies [$];
  int parse_left = -1;
  int parse_kind = 0;
  reply_t parse_reply;
  int norton_packets = 0;
  int norton_index = 0;

  task automatic parse_tx(input logic [63:0] flit);
    if (parse_left < 0) begin
      parse_kind = int'(flit[63:60]);
      parse_left = int'(flit[57:54]);
      parse_reply.header = flit;
      parse_reply.words.delete();
      norton_index = 0;
      check("sent packet is STATUS or NORTON", parse_kind == 5 || parse_kind == 2);
    end else begin
      if (parse_kind == 2) begin
        check("NORTON payload in order", flit == 64'(64'hD00D_0000_0000_0000 + norton_index));
        norton_index++;
      end else begin
        parse_reply.words.push_back(flit);
      end
      parse_left--;
    end
    if (parse_left == 0) begin
      if (parse_kind == 2) begin
        norton_packets++;
      end else begin
        replies.push_back(parse_reply);
      end
      parse_left = -1;
    end
  endtask

  // NORTON writer: asks, and writes its 7 flits from the cycle after the grant
  logic norton_on = 1'b0;
  int norton_left = 0;
  int norton_grants = 0;

  always @(posedge clk) begin
    norton_tx_valid <= 1'b0;
    norton_tx_last <= 1'b0;
    if (norton_grant) begin
      norton_grants++;
      check("grant only while asked", norton_req);
      norton_left = 7;
      norton_req <= 1'b0;
    end
    if (norton_left != 0) begin
      norton_tx_valid <= 1'b1;
      norton_tx_last <= (norton_left == 1);
      norton_tx_flit <= (norton_left == 7) ? header(PKT_NORTON, 2'd1, 6, 0, 14'h0, 32'h0)
                                           : 64'(64'hD00D_0000_0000_0000 + (6 - norton_left));
      norton_left--;
    end else if (norton_on && !norton_req && !norton_grant && $urandom_range(0, 19) == 0) begin
      norton_req <= 1'b1;
    end
  end

  // Check the space rule on the grant itself: at least 7 free after the
  // flit still in the output register.
  always @(posedge clk) begin
    if (u_dut.grant_now) begin
      check("grant with 7 free entries", int'(tx_space) - int'(tx_valid) >= 7);
    end
  end

  // memory owners behind the host port
  logic [63:0] curve_memory [256];
  logic [63:0] cond_memory [256];
  logic [63:0] hist_memory [4][64];
  logic [63:0] fact_memory [4][128];
  logic [63:0] sched_memory [512];
  logic [63:0] sched_even;
  logic [23:0] segments [4];
  int host_wait = -1;
  int host_max_wait = 3;
  int host_writes = 0;
  int host_reads = 0;
  logic host_seen = 1'b0;
  int host_check_at = 0;
  logic [79:0] host_fields;

  always @(posedge clk) begin
    logic [63:0] value;
    host_ack_curve <= 1'b0;
    host_ack_hist <= 1'b0;
    host_ack_fact <= 1'b0;
    host_ack_sched <= 1'b0;
    // The request falls on the edge that ends its answer, so look one edge later.
    if (host_check_at == 1) begin
      check("host request drops after its answer", !host_req);
    end
    if (host_check_at > 0) begin
      host_check_at--;
    end
    if (host_req && !host_seen && host_check_at == 0) begin
      host_seen = 1'b1;
      host_wait = $urandom_range(0, host_max_wait);
      host_fields = {host_we, host_target, host_index, host_addr, host_wdata};
      if (host_we && host_target != 3'd2 && host_target != 3'd5) begin
        check("memory write only while every slot is idle", slot_busy == '0);
      end
      if (host_we && host_target == 3'd5) begin
        check("SEGMENTS write only while its slot is idle", !slot_busy[host_index]);
      end
    end
    if (host_seen) begin
      check("host request steady until answered", host_req &&
            host_fields == {host_we, host_target, host_index, host_addr, host_wdata});
      if (host_wait == 0) begin
        value = '0;
        case (host_target)
          3'd0: value = curve_memory[host_addr[7:0]];
          3'd1: value = cond_memory[host_addr[7:0]];
          3'd2: value = hist_memory[host_index][host_addr[5:0]];
          3'd3: value = fact_memory[host_index][host_addr[6:0]];
          3'd4: value = sched_memory[host_addr];
          3'd5: value = 64'(segments[host_index]);
          default: check("host target in range", 1'b0);
        endcase
        if (host_we) begin
          host_writes++;
          case (host_target)
            3'd0: curve_memory[host_addr[7:0]] = host_wdata;
            3'd1: cond_memory[host_addr[7:0]] = host_wdata;
            3'd2: hist_memory[host_index][host_addr[5:0]] = host_wdata;
            3'd3: fact_memory[host_index][host_addr[6:0]] = host_wdata;
            3'd5: segments[host_index] = host_wdata[23:0];
            default: begin
              if (!host_addr[0]) begin
                sched_even = host_wdata;
              end else begin
                sched_memory[{host_addr[8:1], 1'b0}] = sched_even;
                sched_memory[host_addr] = host_wdata;
              end
            end
          endcase
        end else begin
          host_reads++;
        end
        case (host_target)
          3'd2: begin
            host_ack_hist <= 1'b1;
            host_rdata_hist <= value;
          end
          3'd3: begin
            host_ack_fact <= 1'b1;
            host_rdata_fact <= value;
          end
          3'd4: begin
            host_ack_sched <= 1'b1;
            host_rdata_sched <= value;
          end
          default: begin
            host_ack_curve <= 1'b1;
            host_rdata_curve <= value;
          end
        endcase
        host_seen = 1'b0;
        host_check_at = 2;
        host_wait = -1;
      end else begin
        host_wait--;
      end
    end
  end

  // VOLTAGE handovers
  typedef struct {
    logic [1:0] slot;
    logic [13:0] tag;
  } volt_event_t;

  volt_event_t volt_events [$];

  always @(posedge clk) begin
    if (volt_valid) begin
      volt_event_t event_seen;
      event_seen.slot = volt_slot;
      event_seen.tag = volt_tag;
      volt_events.push_back(event_seen);
    end
  end

  // expected error counters
  int expect_bad = 0;
  int expect_dropped = 0;
  int expect_framing = 0;
  int expect_overrun = 0;

  // Send a STATUS_READ and wait for its reply.
  task automatic status_read(input logic [31:0] address, input int count, input logic [13:0] tag,
                             output reply_t reply);
    int waited;
    send_flit(1'b1, header(PKT_STATUS_READ, 2'd0, 0, count, tag, address));
    waited = 0;
    while (replies.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check($sformatf("reply to the read of %h", address), replies.size() != 0);
    if (replies.size() != 0) begin
      reply = replies.pop_front();
      check("reply copies the tag", reply.header[45:32] == tag);
      check("reply copies the count", int'(reply.header[53:49]) == count);
      check("reply copies the address", reply.header[31:0] == address);
      check("reply type STATUS", reply.header[63:60] == PKT_STATUS);
      check("reply length matches its payload", int'(reply.header[57:54]) == reply.words.size());
    end
  endtask

  task automatic expect_code(input logic [31:0] address, input int count, input logic [2:0] code);
    reply_t reply;
    status_read(address, count, 14'(count + 7), reply);
    check($sformatf("read of %h count %0d gives code %0d, got %0d", address, count, code, reply.header[48:46]),
          reply.header[48:46] == code);
    if (code == CODE_OK) begin
      check($sformatf("read of %h count %0d has %0d words", address, count, reply.words.size()),
            reply.words.size() == count);
    end else begin
      check("refused read has no payload", reply.words.size() == 0);
    end
  endtask

  function automatic logic [63:0] register_model(input int address);
    case (address)
      8'h00: return {32'h5846_4D45, 8'h00, 8'd1, 8'd4, 8'(LANES)};
      8'h01: return 64'(cfg_enable);
      8'h02: return {48'h0, active_set, strobe_pending, volt_waiting, slot_busy};
      8'h04: return {16'(expect_overrun), 16'(expect_framing), 16'(expect_dropped), 16'(expect_bad)};
      8'h05: return 64'(busy_cycles);
      8'h06: return 64'(solves);
      8'h07: return 64'(holds);
      default: begin
        if (address >= 8'h10 && address < 8'h14) begin
          return {26'h0, cfg_term_mask[6*(address-16) +: 6], cfg_lin_mask[16*(address-16) +: 16],
                  cfg_sat_mask[8*(address-16) +: 8], cfg_sched_base[8*(address-16) +: 8]};
        end
        if (address >= 8'h18 && address < 8'h1C) begin
          return {cnt_missed[16*(address-24) +: 16], cnt_late[16*(address-24) +: 16],
                  cnt_nonconv[16*(address-24) +: 16], cnt_steps[16*(address-24) +: 16]};
        end
        if (address >= 8'h20 && address < 8'h24) begin
          return 64'(segments[address-32]);
        end
        return 64'h0;
      end
    endcase
  endfunction

  task automatic check_registers(input string when);
    reply_t reply;
    for (int base = 0; base < 48; base += 15) begin
      status_read(32'(base), 15, 14'h1234, reply);
      for (int index = 0; index < reply.words.size(); index++) begin
        if (base + index != 3) begin
          check($sformatf("%s: register %h reads %h, want %h", when, base + index, reply.words[index],
                          register_model(base + index)),
                reply.words[index] == register_model(base + index));
        end
      end
    end
  endtask

  task automatic config_write(input logic [31:0] address, input logic [63:0] words [$]);
    send_flit(1'b1, header(PKT_CONFIG_WRITE, 2'd0, words.size(), 0, 14'h0, address));
    foreach (words[index]) begin
      send_flit(1'b0, words[index]);
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    // State 1 is the header state of the decoder.
    while ((rx_queue.size() != 0 || rx_valid || int'(u_dut.state) != 1 || host_req) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    check("decoder went idle", waited < 5000);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // memory map test: a word in each memory, written and read back
  task automatic check_memory(input string name, input logic [31:0] base, input int span,
                              input int count);
    logic [63:0] words [$];
    reply_t reply;
    int start;
    start = $urandom_range(0, span - count);
    for (int index = 0; index < count; index++) begin
      words.push_back(random_word());
    end
    config_write(base + 32'(start), words);
    wait_idle();
    status_read(base + 32'(start), count, 14'h0ABC, reply);
    check($sformatf("%s: read back code", name), reply.header[48:46] == CODE_OK);
    for (int index = 0; index < count && index < reply.words.size(); index++) begin
      check($sformatf("%s: word %0d read back", name, start + index), reply.words[index] == words[index]);
    end
  endtask

  initial begin
    reply_t reply;
    logic [63:0] words [$];

    for (int index = 0; index < 256; index++) begin
      curve_memory[index] = random_word();
      cond_memory[index] = random_word();
    end
    for (int slot = 0; slot < 4; slot++) begin
      segments[slot] = 24'($urandom);
      for (int index = 0; index < 64; index++) begin
        hist_memory[slot][index] = random_word();
      end
      for (int index = 0; index < 128; index++) begin
        fact_memory[slot][index] = random_word();
      end
    end
    for (int index = 0; index < 512; index++) begin
      sched_memory[index] = random_word();
    end

    $display("pkt_ctrl: reset");
    repeat (10) @(negedge clk);
    core_rst = 1'b0;
    repeat (5) @(posedge clk);

    $display("pkt_ctrl: register reads");
    check_registers("after reset");

    $display("pkt_ctrl: register writes");
    words = {64'hFFFF_FFFF_FFFF_FFF5};
    config_write(32'h01, words);
    words = {64'hFFFF_FF3F_1234_5678, 64'h0000_0015_A5A5_0102, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF};
    config_write(32'h10, words);
    wait_idle();
    check("CONTROL reaches cfg_enable", cfg_enable == 4'h5);
    check("slot 0 schedule start", cfg_sched_base[7:0] == 8'h78);
    check("slot 0 saturable branches", cfg_sat_mask[7:0] == 8'h56);
    check("slot 0 linear records", cfg_lin_mask[15:0] == 16'h1234);
    check("slot 0 terminals", cfg_term_mask[5:0] == 6'h3F);
    check("slot 1 linear records", cfg_lin_mask[31:16] == 16'hA5A5);
    check("slot 3 fields", cfg_sched_base[31:24] == 8'hFF && cfg_term_mask[23:18] == 6'h3F);
    check_registers("after writes");

    $display("pkt_ctrl: sticky flags, write one to clear");
    @(negedge clk);
    flag_nan = 1'b1;
    flag_rule = 1'b1;
    @(negedge clk);
    flag_nan = 1'b0;
    flag_rule = 1'b0;
    repeat (3) @(posedge clk);
    status_read(32'h03, 1, 14'h3, reply);
    check("FLAGS hold the pulses", reply.words.size() == 1 && reply.words[0] == 64'h9);
    words = {64'h1};
    config_write(32'h03, words);
    wait_idle();
    status_read(32'h03, 1, 14'h3, reply);
    check("FLAGS write one clears only that bit", reply.words.size() == 1 && reply.words[0] == 64'h8);

    $display("pkt_ctrl: memories through the host port");
    check_memory("curve breakpoints", 32'h0001_0000, 256, 15);
    check_memory("segment conductances", 32'h0002_0000, 256, 9);
    for (int slot = 0; slot < 4; slot++) begin
      check_memory($sformatf("history bank %0d", slot), 32'h0003_0000 + 256 * slot, 64, 15);
      check_memory($sformatf("factor bank %0d", slot), 32'h0004_0000 + 256 * slot, 128, 12);
    end
    words = {64'h1111, 64'h2222, 64'h3333, 64'h4444};
    config_write(32'h0005_0010, words);
    wait_idle();
    check("schedule word 8 low half", sched_memory[16] == 64'h1111);
    check("schedule word 8 high half", sched_memory[17] == 64'h2222);
    status_read(32'h0005_0011, 3, 14'h5, reply);
    check("schedule halves read back", reply.words.size() == 3 && reply.words[0] == 64'h2222
          && reply.words[1] == 64'h3333 && reply.words[2] == 64'h4444);
    words = {64'h5, 64'h0123_4567, 64'h7};
    config_write(32'h21, words);
    wait_idle();
    check("SEGMENTS of slots 1 to 3 written", segments[1] == 24'h5 && segments[2] == 24'h23_4567
          && segments[3] == 24'h7);
    check_registers("after SEGMENTS writes");

    $display("pkt_ctrl: STATUS replies at 15 and 16 words, and the refusals");
    expect_code(32'h0001_0000, 15, CODE_OK);
    expect_code(32'h0001_0000, 16, CODE_BAD_COUNT);
    expect_code(32'h0001_0000, 0, CODE_BAD_COUNT);
    expect_code(32'h0001_0000, 31, CODE_BAD_COUNT);
    expect_code(32'h0000_00F1, 15, CODE_OK);
    expect_code(32'h0000_00F2, 15, CODE_BAD_ADDRESS);
    expect_code(32'h0001_00F8, 9, CODE_BAD_ADDRESS);
    expect_code(32'h0003_0031, 15, CODE_OK);
    expect_code(32'h0003_0032, 15, CODE_BAD_ADDRESS);
    expect_code(32'h0003_0140, 1, CODE_BAD_ADDRESS);
    expect_code(32'h0004_0371, 15, CODE_OK);
    expect_code(32'h0004_0372, 15, CODE_BAD_ADDRESS);
    expect_code(32'h0005_01F1, 15, CODE_OK);
    expect_code(32'h0005_01F2, 15, CODE_BAD_ADDRESS);
    expect_code(32'h0006_0000, 1, CODE_BAD_ADDRESS);
    expect_code(32'hFFFF_FFF8, 15, CODE_BAD_ADDRESS);

    $display("pkt_ctrl: dropped writes");
    words = {64'h1, 64'h2};
    config_write(32'h08, words);
    config_write(32'h0000_0100, words);
    config_write(32'h0003_0040, words);
    expect_dropped += 6;
    words = {64'h0BAD};
    config_write(32'h00, words);
    config_write(32'h18, words);
    wait_idle();
    slot_busy = 4'b0100;
    words = {64'hDEAD, 64'hBEEF};
    config_write(32'h0001_0010, words);
    config_write(32'h0004_0000, words);
    config_write(32'h0005_0000, words);
    expect_dropped += 6;
    words = {64'h1, 64'h2, 64'h3};
    config_write(32'h21, words);
    expect_dropped += 1;
    wait_idle();
    check("busy write to slot 2 SEGMENTS dropped", segments[2] == 24'h23_4567);
    check("idle slots 1 and 3 SEGMENTS written", segments[1] == 24'h1 && segments[3] == 24'h3);
    check("curve word 16 kept", curve_memory[16] != 64'hDEAD);
    words = {64'hFFFF_FFFF_FFFF_FFFF};
    config_write(32'h01, words);
    wait_idle();
    check("register write while a slot runs", cfg_enable == 4'hF);
    slot_busy = '0;
    check_registers("after dropped writes");

    $display("pkt_ctrl: bad packets");
    send_flit(1'b1, header(4'd0, 2'd0, 2, 0, 14'h0, 32'h0));
    send_flit(1'b0, 64'h1);
    send_flit(1'b0, 64'h2);
    send_flit(1'b1, header(PKT_NORTON, 2'd0, 6, 0, 14'h0, 32'h0));
    for (int index = 0; index < 6; index++) begin
      send_flit(1'b0, 64'(index));
    end
    send_flit(1'b1, header(PKT_STATUS, 2'd0, 0, 0, 14'h0, 32'h0));
    send_flit(1'b1, header(4'd15, 2'd0, 15, 0, 14'h0, 32'h0));
    for (int index = 0; index < 15; index++) begin
      send_flit(1'b0, header(PKT_STATUS_READ, 2'd0, 0, 1, 14'h0, 32'h0));
    end
    send_flit(1'b1, header(PKT_VOLTAGE, 2'd1, 2, 0, 14'h0, 32'h0));
    send_flit(1'b0, 64'h1);
    send_flit(1'b0, 64'h2);
    send_flit(1'b1, header(PKT_VOLTAGE, 2'd1, 4, 0, 14'h0, 32'h0));
    for (int index = 0; index < 4; index++) begin
      send_flit(1'b0, 64'(index));
    end
    send_flit(1'b1, header(PKT_STATUS_READ, 2'd0, 1, 1, 14'h0, 32'h0));
    send_flit(1'b0, header(PKT_STATUS_READ, 2'd0, 0, 1, 14'h0, 32'h0));
    expect_bad += 7;
    wait_idle();
    check("bad packets send no reply", replies.size() == 0);
    check("bad packets hand over no voltages", volt_events.size() == 0);
    check_registers("after bad packets");

    $display("pkt_ctrl: VOLTAGE packets");
    active_set = 4'b0101;
    volt_waiting = 4'b0000;
    for (int slot = 0; slot < 4; slot++) begin
      send_flit(1'b1, header(PKT_VOLTAGE, 2'(slot), 3, 0, 14'(16'h100 + slot), 32'h0));
      for (int index = 0; index < 3; index++) begin
        send_flit(1'b0, {32'(slot), 32'(index)});
      end
    end
    wait_idle();
    check("four voltage handovers", volt_events.size() == 4);
    for (int slot = 0; slot < 4 && volt_events.size() != 0; slot++) begin
      volt_event_t seen;
      int base;
      seen = volt_events.pop_front();
      check($sformatf("handover %0d slot", slot), seen.slot == 2'(slot));
      check($sformatf("handover %0d tag", slot), seen.tag == 14'(16'h100 + slot));
      base = active_set[slot] ? 0 : 3;
      for (int index = 0; index < 3; index++) begin
        check($sformatf("slot %0d voltage word %0d in the unused set", slot, index),
              hist_memory[slot][base + index] == {32'(slot), 32'(index)});
      end
    end
    volt_waiting = 4'b0010;
    send_flit(1'b1, header(PKT_VOLTAGE, 2'd1, 3, 0, 14'h77, 32'h0));
    for (int index = 0; index < 3; index++) begin
      send_flit(1'b0, 64'(index));
    end
    expect_overrun += 1;
    wait_idle();
    volt_waiting = '0;
    check("overrun still hands over", volt_events.size() == 1);
    volt_events.delete();
    check_registers("after VOLTAGE packets");

    $display("pkt_ctrl: framing");
    send_flit(1'b1, header(PKT_CONFIG_WRITE, 2'd0, 3, 0, 14'h0, 32'h0001_0020));
    send_flit(1'b0, 64'hF1);
    send_flit(1'b1, header(PKT_CONFIG_WRITE, 2'd0, 1, 0, 14'h0, 32'h0001_0030));
    send_flit(1'b0, 64'hF2);
    send_flit(1'b1, header(PKT_VOLTAGE, 2'd2, 3, 0, 14'h0, 32'h0));
    send_flit(1'b0, 64'hF3);
    send_flit(1'b1, header(4'd9, 2'd0, 5, 0, 14'h0, 32'h0));
    send_flit(1'b0, 64'hF4);
    send_flit(1'b1, header(PKT_CONFIG_WRITE, 2'd0, 1, 0, 14'h0, 32'h0001_0031));
    send_flit(1'b0, 64'hF5);
    expect_framing += 3;
    expect_bad += 1;
    wait_idle();
    check("word before the cut written", curve_memory[32] == 64'hF1);
    check("packet after the cut decoded", curve_memory[48] == 64'hF2);
    check("last packet decoded", curve_memory[49] == 64'hF5);
    check("cut VOLTAGE hands over nothing", volt_events.size() == 0);

    $display("pkt_ctrl: link flush in mid-packet and while idle");
    send_flit(1'b1, header(PKT_CONFIG_WRITE, 2'd0, 5, 0, 14'h0, 32'h0001_0040));
    send_flit(1'b0, 64'hE1);
    send_flit(1'b0, 64'hE2);
    wait (rx_popped > 0 && rx_queue.size() == 0 && !rx_valid);
    repeat (10) @(negedge clk);
    rx_flushed = 1'b1;
    @(negedge clk);
    rx_flushed = 1'b0;
    expect_framing += 1;
    repeat (10) @(negedge clk);
    rx_flushed = 1'b1;
    @(negedge clk);
    rx_flushed = 1'b0;
    words = {64'hE3};
    config_write(32'h0001_0050, words);
    wait_idle();
    check("flushed packet's words kept", curve_memory[64] == 64'hE1 && curve_memory[65] == 64'hE2);
    check("packet after the flush written", curve_memory[80] == 64'hE3);
    check_registers("after framing errors");

    $display("pkt_ctrl: core reset skips to the next packet start");
    send_flit(1'b1, header(PKT_CONFIG_WRITE, 2'd0, 4, 0, 14'h0, 32'h0001_0060));
    send_flit(1'b0, 64'hC1);
    wait (rx_queue.size() == 0);
    @(negedge clk);
    core_rst = 1'b1;
    send_flit(1'b0, 64'hC2);
    send_flit(1'b0, 64'hC3);
    send_flit(1'b0, 64'hC4);
    words = {64'hC5};
    config_write(32'h0001_0070, words);
    repeat (20) @(negedge clk);
    core_rst = 1'b0;
    expect_bad = 0;
    expect_dropped = 0;
    expect_framing = 0;
    expect_overrun = 0;
    wait_idle();
    check("payload after a core reset dropped", curve_memory[97] != 64'hC2 && curve_memory[98] != 64'hC3);
    check("packet after a core reset written", curve_memory[112] == 64'hC5);
    check("CONTROL cleared by a core reset", cfg_enable == 4'h0);
    check_registers("after a core reset");

    $display("pkt_ctrl: STATUS replies against NORTON packets and a slow link");
    norton_on = 1'b1;
    tx_drain_rate = 2;
    host_max_wait = 12;
    for (int round = 0; round < 40; round++) begin
      int start;
      start = $urandom_range(0, 241);
      status_read(32'h0001_0000 + 32'(start), 15, 14'(round), reply);
      for (int index = 0; index < reply.words.size(); index++) begin
        check($sformatf("round %0d word %0d", round, index), reply.words[index] == curve_memory[start + index]);
      end
    end
    norton_on = 1'b0;
    tx_drain_rate = 8;
    host_max_wait = 3;
    repeat (200) @(posedge clk);
    check($sformatf("NORTON packets went out, %0d granted and %0d seen", norton_grants, norton_packets),
          norton_packets == norton_grants && norton_packets > 10);

    $display("pkt_ctrl: %0d host writes, %0d host reads", host_writes, host_reads);
    $display("pkt_ctrl_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pkt_ctrl_tb failed");
    end
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "pkt_ctrl_tb: watchdog");
  end

endmodule
