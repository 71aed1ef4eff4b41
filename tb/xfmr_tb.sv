// Transformer engine testbench

module xfmr_tb;
  import xfmr_tb_pkg::*;

  localparam int CASE_LINES = 1 << 17;
  localparam logic [95:0] CASE_EMPTY = {8'hFF, 88'd0};
  localparam int VOLTAGE_SETTLE = 48;
  localparam int SETTLE = 300;
  localparam int STEP_LIMIT = 4000;
  localparam int STEP_DEADLINE = 1600;

  // The issue rule puts about 50 cycles between the ends of neighbouring slots in issue_order.
  localparam int ORDER_GAP = 100;
  localparam logic [63:0] SLOT_SETUP = 64'h0000_003F_0000_0000;

  // Addresses from 0x28 to 0xFF hold no register and read as 0, so a 15-word read there gives a known 16-flit reply.
  localparam logic [31:0] UNUSED_REGISTERS = 32'h28;
  localparam logic [63:0] ALL = '1;
  localparam logic [63:0] NONE = '0;

  // Release resets this far after a link falling edge, clear of every clock edge.
  localparam real RELEASE_OFFSET_NS = 0.037;

  // clocks, resets and static inputs
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic partner_reset_n = 1'b0;
  logic step_strobe = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // link
  logic link_rx_valid;
  logic [63:0] link_rx_flit;
  logic link_rx_credit;
  logic link_tx_valid;
  logic [63:0] link_tx_flit;
  logic link_tx_credit;

  // partner controls
  logic hold_sends = 1'b0;
  logic hold_credits = 1'b0;
  logic whole_packets = 1'b0;
  int reserve_credits = 0;
  int credit_delay = 4;

  // run options
  typedef string string_list_t[$];
  real core_period_ns = 1.25;
  real link_period_ns = 1.0;
  real link_phase_ns = 0.0;
  string test = "cases";
  string case_names = "";
  string case_dir = "tests/cases";
  int seed = 1;
  int watchdog_us = 300;
  string stage = "power-up";
  logic [31:0] random_state = 32'h1234_5678;
  int next_tag = 1;

  // scoreboard
  words_t compare_all;
  packet_t expected_status[$];
  packet_t expected_norton[$];
  packet_t status_by_tag[int];
  longint strobe_cycle[int];
  longint deadline = 0;
  longint last_latency = 0;
  longint worst_latency = 0;
  longint core_cycle = 0;
  longint norton_arrival[4] = '{default: 0};
  int cycles_since_link_reset = 0;
  int packets_checked = 0;
  int optional_lost = 0;

  // case player
  logic [95:0] case_commands [0:CASE_LINES-1];
  packet_t building;
  logic building_open = 1'b0;
  int building_remaining = 0;

  xfmr_engine dut (
    .clk_link(clk_link),
    .link_rx_valid(link_rx_valid),
    .link_rx_flit(link_rx_flit),
    .link_rx_credit(link_rx_credit),
    .link_tx_valid(link_tx_valid),
    .link_tx_flit(link_tx_flit),
    .link_tx_credit(link_tx_credit),
    .clk_core(clk_core),
    .step_strobe(step_strobe),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  link_partner partner (
    .clk_link(clk_link),
    .reset_n(partner_reset_n),
    .core_cycle(core_cycle),
    .link_rx_valid(link_rx_valid),
    .link_rx_flit(link_rx_flit),
    .link_rx_credit(link_rx_credit),
    .link_tx_valid(link_tx_valid),
    .link_tx_flit(link_tx_flit),
    .link_tx_credit(link_tx_credit),
    .hold_sends(hold_sends),
    .hold_credits(hold_credits),
    .whole_packets(whole_packets),
    .reserve_credits(reserve_credits),
    .credit_delay(credit_delay)
  );

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_link) begin
    while (partner.received.size() > 0) begin
      check_received(partner.received.pop_front());
    end
  end

  // The first credit after a link reset comes 32 link cycles after the engine's own reset ends at the earliest.
  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      cycles_since_link_reset <= 0;
    end else begin
      cycles_since_link_reset <= cycles_since_link_reset + 1;
      if (link_rx_credit === 1'b1 && cycles_since_link_reset < CREDIT_START) begin
        fail($sformatf("the engine returned a credit %0d link cycles after rst_link_n rose, before %0d",
                       cycles_since_link_reset + 1, CREDIT_START));
      end
    end
  end

  // The outputs stay quiet while test_mode is set.
  always @(posedge clk_link) begin
    if (test_mode && rst_link_n && (link_tx_valid !== 1'b0 || link_rx_credit !== 1'b0)) begin
      fail($sformatf("test_mode is 1 but link_tx_valid is %b and link_rx_credit is %b", link_tx_valid, link_rx_credit));
    end
  end

  // small helpers

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic int new_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag % 16383) + 1;
    return tag;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  task automatic wait_sends();
    int waited;
    waited = 0;
    while (partner.pending() > 0) begin
      if (waited > 20000) begin
        fail($sformatf("%s: %0d flits still unsent after %0d link cycles, with %0d credits",
                       stage, partner.pending(), waited, partner.send_credits));
      end
      @(posedge clk_link);
      waited++;
    end
  endtask

  // Wait until both sides hold all their credits and nothing is left to send.
  task automatic wait_link_quiet();
    int waited;
    waited = 0;
    while (partner.pending() > 0 || partner.credit_due.size() > 0 || partner.initial_credits > 0
           || partner.send_credits < FIFO_ENTRIES) begin
      if (waited > 3000) begin
        fail($sformatf("%s: the link did not settle; the engine holds %0d of %0d credits and %0d flits wait",
                       stage, FIFO_ENTRIES - partner.send_credits, FIFO_ENTRIES, partner.pending()));
      end
      @(posedge clk_link);
      waited++;
    end
    wait_link(3);
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (partner.credits_counted < FIFO_ENTRIES) begin
      if (waited > 400) begin
        fail($sformatf("%s: the engine returned %0d of %0d credits after a link reset",
                       stage, partner.credits_counted, FIFO_ENTRIES));
      end
      @(posedge clk_link);
      waited++;
    end
  endtask

  task automatic reset_pulse(bit core, bit link, int hold_cycles);
    @(negedge clk_link);
    #(RELEASE_OFFSET_NS);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (link) begin
      rst_link_n = 1'b0;
      partner_reset_n = 1'b0;
    end
    repeat (hold_cycles) @(negedge clk_link);
    #(RELEASE_OFFSET_NS);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    partner_reset_n = 1'b1;
  endtask

  task automatic strobe(int tag);
    @(posedge clk_core);
    step_strobe <= 1'b1;
    @(posedge clk_core);
    step_strobe <= 1'b0;
    if (!strobe_cycle.exists(tag)) begin
      strobe_cycle[tag] = core_cycle;
    end
  endtask

  // scoreboard

  task automatic show_packet(string label, packet_t shown);
    $display("  %s %s packet, %0d flits", label, kind_name(kind_of(shown.data[0])), shown.flits);
    for (int i = 0; i < shown.flits; i++) begin
      $display("    flit %2d  %016h  mask %016h", i, shown.data[i], shown.mask[i]);
    end
  endtask

  task automatic show_mismatch(packet_t expected, packet_t received);
    int flits;
    flits = int'(expected.flits > received.flits ? expected.flits : received.flits);
    $display("  flit  expected          mask              received");
    for (int i = 0; i < flits; i++) begin
      $display("  %4d  %s  %s  %s%s", i,
               i < expected.flits ? $sformatf("%016h", expected.data[i]) : "----------------",
               i < expected.flits ? $sformatf("%016h", expected.mask[i]) : "----------------",
               i < received.flits ? $sformatf("%016h", received.data[i]) : "----------------",
               i < expected.flits && i < received.flits
                 && ((expected.data[i] ^ received.data[i]) & expected.mask[i]) !== 64'd0 ? "  <--" : "");
    end
  endtask

  task automatic show_pending();
    foreach (expected_status[i]) begin
      $display("  waiting for STATUS %016h%s", expected_status[i].data[0], expected_status[i].optional ? " (optional)" : "");
    end
    foreach (expected_norton[i]) begin
      $display("  waiting for NORTON %016h%s", expected_norton[i].data[0], expected_norton[i].optional ? " (optional)" : "");
    end
  endtask

  task automatic match_norton(packet_t received);
    logic [1:0] slot;
    int index;
    slot = slot_of(received.data[0]);
    index = 0;
    while (index < expected_norton.size()) begin
      if (slot_of(expected_norton[index].data[0]) != slot) begin
        index++;
      end else if (packets_match(expected_norton[index], received)) begin
        expected_norton.delete(index);
        return;
      end else if (expected_norton[index].optional) begin
        expected_norton.delete(index);
        optional_lost++;
      end else begin
        note($sformatf("%s: NORTON packet of slot %0d differs from the expected one", stage, slot));
        show_mismatch(expected_norton[index], received);
        fail("NORTON packet mismatch");
      end
    end
    note($sformatf("%s: NORTON packet of slot %0d arrived with none expected", stage, slot));
    show_packet("received", received);
    fail("unexpected NORTON packet");
  endtask

  task automatic match_status(packet_t received);
    while (expected_status.size() > 0) begin
      if (packets_match(expected_status[0], received)) begin
        void'(expected_status.pop_front());
        return;
      end else if (expected_status[0].optional) begin
        void'(expected_status.pop_front());
        optional_lost++;
      end else begin
        note($sformatf("%s: STATUS packet differs from the expected one", stage));
        show_mismatch(expected_status[0], received);
        fail("STATUS packet mismatch");
      end
    end
    note($sformatf("%s: STATUS packet arrived with none expected", stage));
    show_packet("received", received);
    fail("unexpected STATUS packet");
  endtask

  task automatic check_received(packet_t received);
    logic [63:0] head;
    int tag;
    head = received.data[0];
    tag = int'(tag_of(head));
    packets_checked++;
    if (kind_of(head) == TYPE_NORTON) begin
      match_norton(received);
      norton_arrival[slot_of(head)] = received.cycle;
      if (strobe_cycle.exists(tag)) begin
        last_latency = received.cycle - strobe_cycle[tag];
        if (last_latency > worst_latency) begin
          worst_latency = last_latency;
        end
      end
      if (deadline > 0) begin
        if (!strobe_cycle.exists(tag)) begin
          fail($sformatf("%s: NORTON packet with tag %0d has no strobe of that tag", stage, tag));
        end
        if (last_latency > deadline) begin
          fail($sformatf("%s: NORTON packet of slot %0d, tag %0d, arrived %0d cycles after its strobe, over the deadline of %0d",
                         stage, slot_of(head), tag, last_latency, deadline));
        end
      end
    end else begin
      match_status(received);
      status_by_tag[tag] = received;
    end
  endtask

  function automatic int mandatory_pending();
    int count;
    count = 0;
    foreach (expected_status[i]) begin
      count += expected_status[i].optional ? 0 : 1;
    end
    foreach (expected_norton[i]) begin
      count += expected_norton[i].optional ? 0 : 1;
    end
    return count;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (mandatory_pending() > 0) begin
      if (waited >= limit) begin
        show_pending();
        fail($sformatf("%s: %0d expected packets still missing after %0d core cycles", stage, mandatory_pending(), limit));
      end
      @(posedge clk_core);
      waited++;
    end
  endtask

  // Give optional packets time to arrive, then count the rest as lost.
  task automatic settle_optional();
    wait_core(SETTLE);
    optional_lost += expected_status.size() + expected_norton.size();
    if (mandatory_pending() > 0) begin
      show_pending();
      fail($sformatf("%s: expected packets missing", stage));
    end
    expected_status.delete();
    expected_norton.delete();
  endtask

  task automatic expect_packet(packet_t expected);
    case (kind_of(expected.data[0]))
      TYPE_NORTON: expected_norton.push_back(expected);
      TYPE_STATUS: expected_status.push_back(expected);
      default: fail($sformatf("%s: a packet of type %0d cannot be expected from the engine", stage, kind_of(expected.data[0])));
    endcase
  endtask

  task automatic reply_word(int tag, int index, output logic [63:0] word);
    if (!status_by_tag.exists(tag) || index + 1 >= status_by_tag[tag].flits) begin
      fail($sformatf("%s: no word %0d in the reply with tag %0d", stage, index, tag));
    end
    word = status_by_tag[tag].data[index + 1];
  endtask

  // requests

  task automatic write_words(logic [31:0] address, words_t values);
    int done;
    int length;
    done = 0;
    while (done < values.size()) begin
      length = values.size() - done > 15 ? 15 : values.size() - done;
      partner.send(build::header(TYPE_CONFIG_WRITE, 2'd0, 4'(length), 5'd0, 3'd0, 14'd0, address + 32'(done)));
      for (int i = 0; i < length; i++) begin
        partner.send(values[done + i]);
      end
      done += length;
    end
  endtask

  // Send a STATUS_READ and expect its reply; a mask word of 0 leaves a word unchecked.
  task automatic read_words(logic [31:0] address, words_t values, words_t masks, bit optional, output int tag);
    tag = new_tag();
    expected_status.push_back(build::status_reply(address, tag, values, masks, optional));
    partner.send(build::header(TYPE_STATUS_READ, 2'd0, 4'd0, 5'(values.size()), 3'd0, 14'(tag), address));
  endtask

  task automatic read_id(bit optional);
    int tag;
    read_words(REG_ID, '{ID_VALUE}, compare_all, optional, tag);
  endtask

  task automatic read_state(logic [63:0] value, logic [63:0] mask);
    int tag;
    read_words(REG_STATE, '{value}, '{mask}, 1'b0, tag);
  endtask

  task automatic read_capture(logic [31:0] address, int count, output int tag);
    read_words(address, build::same_words(64'd0, count), build::same_words(64'd0, count), 1'b0, tag);
  endtask

  task automatic send_voltage(int slot, int tag);
    words_t flits;
    flits = build::voltage_packet(slot, tag);
    foreach (flits[i]) begin
      partner.send(flits[i]);
    end
  endtask

  task automatic check_memories();
    int tag;
    read_words(MEM_SCHEDULE, '{64'd0, 64'd0}, compare_all, 1'b0, tag);
    for (int s = 0; s < 4; s++) begin
      read_words(MEM_HISTORY + 32'(256 * s) + 32'd6, build::history_words(s), compare_all, 1'b0, tag);
    end
    read_words(MEM_BREAKPOINTS, build::breakpoint_words(), compare_all, 1'b0, tag);
  endtask

  // Load an empty one-word schedule and fixed terminal values, then enable the slots.
  task automatic configure(logic [3:0] enable);
    int tag;
    write_words(REG_CONTROL, '{64'd0});
    read_state(64'd0, 64'h000F);
    write_words(MEM_SCHEDULE, '{64'd0, 64'd0});
    for (int s = 0; s < 4; s++) begin
      write_words(MEM_HISTORY + 32'(256 * s) + 32'd6, build::history_words(s));
    end
    write_words(MEM_BREAKPOINTS, build::breakpoint_words());
    write_words(REG_SLOT_CONFIG, '{SLOT_SETUP, SLOT_SETUP, SLOT_SETUP, SLOT_SETUP});
    write_words(REG_CONTROL, '{64'(enable)});
    check_memories();
    read_words(REG_CONTROL, '{64'(enable)}, compare_all, 1'b0, tag);
    read_words(REG_SLOT_CONFIG, '{SLOT_SETUP, SLOT_SETUP, SLOT_SETUP, SLOT_SETUP}, compare_all, 1'b0, tag);
    drain(STEP_LIMIT);
  endtask

  // Send the VOLTAGE packets of a step, let them land, then strobe.
  task automatic step(logic [3:0] slots, bit optional, output int tag);
    tag = new_tag();
    for (int s = 0; s < 4; s++) begin
      if (slots[s]) begin
        send_voltage(s, tag);
      end
    end
    wait_sends();
    wait_core(VOLTAGE_SETTLE);
    for (int s = 0; s < 4; s++) begin
      if (slots[s]) begin
        expected_norton.push_back(build::norton_packet(s, tag, optional));
      end
    end
    strobe(tag);
  endtask

  task automatic checked_step(logic [3:0] slots);
    int tag;
    step(slots, 1'b0, tag);
    drain(STEP_LIMIT);
  endtask

  // Start a step and a few requests whose replies a reset may cut off.
  task automatic busy_traffic(logic [3:0] slots);
    int tag;
    step(slots, 1'b1, tag);
    read_id(1'b1);
    read_id(1'b1);
    write_words(REG_SLOT_CONFIG, '{SLOT_SETUP, SLOT_SETUP, SLOT_SETUP, SLOT_SETUP});
    read_id(1'b1);
  endtask

  // case player

  task automatic take_expected(logic [63:0] flit, logic skip);
    if (!building_open) begin
      building = build::packet(flit, 1'b0);
      building.mask[0] = skip ? NONE : ALL;
      building_remaining = int'(length_of(flit));
      building_open = 1'b1;
    end else begin
      building = build::append(building, flit, skip ? NONE : ALL);
      building_remaining--;
    end
    if (building_remaining == 0) begin
      building_open = 1'b0;
      expect_packet(building);
    end
  endtask

  task automatic play_case(string name, longint first_deadline);
    string path;
    logic [95:0] command;
    logic [7:0] operation;
    logic [23:0] argument;
    logic [63:0] data;
    int lines;
    int sent;
    int strobes;
    int expected;

    path = {case_dir, "/", name, ".hex"};
    for (int i = 0; i < CASE_LINES; i++) begin
      case_commands[i] = CASE_EMPTY;
    end
    $readmemh(path, case_commands);
    if (case_commands[0] === CASE_EMPTY) begin
      fail($sformatf("case %s: %s is missing or holds no command", name, path));
    end
    if (case_commands[CASE_LINES - 1] !== CASE_EMPTY) begin
      fail($sformatf("case %s: %s holds more than %0d commands", name, path, CASE_LINES - 1));
    end
    lines = 0;
    while (case_commands[lines] !== CASE_EMPTY) begin
      lines++;
    end
    note($sformatf("case %s: %0d commands", name, lines));

    deadline = first_deadline;
    worst_latency = 0;
    strobe_cycle.delete();
    building_open = 1'b0;
    sent = 0;
    strobes = 0;
    expected = 0;

    for (int line = 0; line < lines; line++) begin
      command = case_commands[line];
      if ($isunknown(command)) begin
        fail($sformatf("case %s command %0d: unreadable command %h", name, line + 1, command));
      end
      operation = command[95:88];
      argument = command[87:64];
      data = command[63:0];
      stage = $sformatf("case %s command %0d", name, line + 1);
      if (building_open && operation != CMD_EXPECT) begin
        fail($sformatf("case %s command %0d: the expected packet before it is incomplete", name, line + 1));
      end

      case (operation)
        CMD_SEND: begin
          partner.send(data);
          sent++;
        end
        CMD_STROBE: begin
          strobe(int'(argument[13:0]));
          strobes++;
          note($sformatf("case %s command %0d: strobe, tag %0d", name, line + 1, argument));
        end
        CMD_WAIT: begin
          wait_core(int'(argument));
        end
        CMD_EXPECT: begin
          take_expected(data, argument[0]);
          expected++;
        end
        CMD_DRAIN: begin
          drain(int'(argument));
          note($sformatf("case %s command %0d: drained, %0d packets checked", name, line + 1, packets_checked));
        end
        CMD_END: begin
          wait_sends();
          drain(STEP_LIMIT);
          note($sformatf("case %s passed: %0d flits sent, %0d strobes, %0d expected flits, worst NORTON latency %0d cycles",
                         name, sent, strobes, expected, worst_latency));
          return;
        end
        CMD_DEADLINE: begin
          deadline = longint'(data);
          note($sformatf("case %s command %0d: NORTON deadline %0d cycles", name, line + 1, deadline));
        end
        default: begin
          fail($sformatf("case %s command %0d: unknown command %02h", name, line + 1, operation));
        end
      endcase
    end
    fail($sformatf("case %s: no END command", name));
  endtask

  task automatic play_cases(string names);
    string name;
    int start;
    int played;
    start = 0;
    played = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(start, i - 1);
        start = i + 1;
        if (played > 0) begin
          stage = {"reset before case ", name};
          reset_pulse(1'b1, 1'b1, 100);
          wait_link_up();
        end
        play_case(name, 0);
        played++;
      end
    end
    if (played == 0) begin
      fail("no case named: give +cases=NAME,NAME");
    end
  endtask

  // directed tests

  task automatic test_workload();
    int id_tag;
    int count_tag;
    logic [63:0] id;
    logic [63:0] busy;
    logic [63:0] solves;

    play_case("workload", STEP_DEADLINE);
    stage = "workload figures";
    read_capture(REG_ID, 1, id_tag);
    read_capture(REG_BUSY_CYCLES, 2, count_tag);
    drain(STEP_LIMIT);
    reply_word(id_tag, 0, id);
    reply_word(count_tag, 0, busy);
    reply_word(count_tag, 1, solves);
    if (id[63:32] != ID_VALUE[63:32]) begin
      fail($sformatf("workload: ID reads %016h", id));
    end
    if (solves[31:0] == 32'd0) begin
      fail("workload: SOLVES is 0");
    end
    note($sformatf("workload: BUSY_CYCLES %0d, SOLVES %0d, %0d lanes", busy[47:0], solves[31:0], id[7:0]));
    $display("FIGURE cycles_per_solve %0.2f", real'(busy[47:0]) / real'(solves[31:0]));
    $display("FIGURE lanes %0d", id[7:0]);
  endtask

  // Expect the reset values after a core reset; ERRORS and the voltage bits of STATE are left out.
  task automatic read_registers_after_core_reset();
    int tag;
    read_words(REG_ID, '{ID_VALUE, 64'd0, 64'd0, 64'd0, 64'd0, 64'd0, 64'd0, 64'd0},
               '{ALL, ALL, 64'h0F0F, ALL, NONE, ALL, ALL, ALL}, 1'b0, tag);
    read_words(REG_SLOT_STATUS, build::same_words(64'd0, 4), compare_all, 1'b0, tag);
  endtask

  task automatic test_core_reset();
    int delay;
    int hold;
    int credits_before;

    configure(4'hF);
    checked_step(4'hF);
    for (int round = 0; round < 6; round++) begin
      delay = random_below(160);
      hold = 64 + random_below(40);
      stage = $sformatf("core reset %0d", round);
      note($sformatf("%s: %0d ns, %0d cycles after the strobe", stage, hold, delay));
      busy_traffic(4'hF);
      wait_core(delay);

      // Keep one credit and whole packets, so that the access after the reset can go at once.
      whole_packets = 1'b1;
      reserve_credits = 1;
      @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      rst_core_n = 1'b0;
      read_id(1'b1);
      repeat (20) @(negedge clk_link);
      credits_before = partner.credits_counted;
      send_voltage(0, new_tag());
      read_id(1'b1);
      read_id(1'b1);
      repeat (hold - 40) @(negedge clk_link);
      hold_sends = 1'b1;
      repeat (20) @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      if (partner.credits_counted != credits_before) begin
        fail($sformatf("%s: the engine returned %0d credits while rst_core_n was held",
                       stage, partner.credits_counted - credits_before));
      end
      rst_core_n = 1'b1;
      partner.discard_unsent();
      hold_sends = 1'b0;
      whole_packets = 1'b0;
      reserve_credits = 0;
      read_registers_after_core_reset();
      drain(STEP_LIMIT);

      check_memories();
      drain(STEP_LIMIT);
      settle_optional();
      configure(4'hF);
      checked_step(4'hF);
      read_state(64'd0, 64'h0FFF);
      drain(STEP_LIMIT);
    end
  endtask

  task automatic check_errors(logic [63:0] errors_before, logic [63:0] errors_after, int most_framing);
    if (errors_after[15:0] != errors_before[15:0] || errors_after[31:16] != errors_before[31:16] || errors_after[63:48] != errors_before[63:48]) begin
      fail($sformatf("%s: ERRORS went from %016h to %016h", stage, errors_before, errors_after));
    end
    if (errors_after[47:32] < errors_before[47:32] || errors_after[47:32] > errors_before[47:32] + 16'(most_framing)) begin
      fail($sformatf("%s: framing errors went from %0d to %0d, expected at most %0d more",
                     stage, errors_before[47:32], errors_after[47:32], most_framing));
    end
  endtask

  task automatic test_link_reset();
    int tag;
    int hold;
    int delay;
    logic [63:0] errors_before;
    logic [63:0] errors_after;

    configure(4'h7);
    checked_step(4'h7);

    // a partial packet in the decoder becomes one framing error
    stage = "link reset with a partial packet";
    read_capture(REG_ERRORS, 1, tag);
    drain(STEP_LIMIT);
    reply_word(tag, 0, errors_before);
    partner.send(build::header(TYPE_VOLTAGE, 2'd3, 4'd3, 5'd0, 3'd0, 14'(new_tag()), 32'd0));
    partner.send(64'h3F80_0000_3F80_0000);
    wait_sends();
    wait_core(100);
    reset_pulse(1'b0, 1'b1, 70);
    read_words(REG_STATE, '{64'd0, 64'd0, errors_before + (64'd1 << 32)}, '{64'h0FFF, ALL, ALL}, 1'b0, tag);
    drain(STEP_LIMIT);
    note($sformatf("%s: one framing error counted", stage));

    for (int round = 0; round < 5; round++) begin
      delay = random_below(160);
      hold = 64 + random_below(40);
      stage = $sformatf("link reset %0d", round);
      note($sformatf("%s: %0d ns, %0d cycles after the strobe", stage, hold, delay));
      read_capture(REG_ERRORS, 1, tag);
      drain(STEP_LIMIT);
      reply_word(tag, 0, errors_before);
      busy_traffic(4'h7);
      wait_core(delay);
      reset_pulse(1'b0, 1'b1, hold);
      read_words(REG_ID, '{ID_VALUE, 64'h7, 64'd0, 64'd0, 64'd0},
                 '{ALL, ALL, NONE, ALL, NONE}, 1'b0, tag);
      drain(STEP_LIMIT);
      reply_word(tag, 4, errors_after);
      check_errors(errors_before, errors_after, 1);
      settle_optional();
      checked_step(4'h7);
      read_state(64'd0, 64'h0FFF);
      drain(STEP_LIMIT);
    end
  endtask

  task automatic test_both_resets();
    int delay;
    for (int round = 0; round < 3; round++) begin
      stage = $sformatf("both resets %0d", round);
      configure(4'hF);
      checked_step(4'hF);
      delay = random_below(160);
      note($sformatf("%s: 64 ns, %0d cycles after the strobe", stage, delay));
      busy_traffic(4'hF);
      wait_core(delay);
      reset_pulse(1'b1, 1'b1, 64);
      read_registers_after_core_reset();
      drain(STEP_LIMIT);
      check_memories();
      drain(STEP_LIMIT);
      settle_optional();
    end
    configure(4'hF);
    checked_step(4'hF);
  endtask

  task automatic test_reset_sweep();
    int tag;
    int flits_before;
    int write_at;
    int lead;
    longint start;
    int lost;
    logic [63:0] errors_before;

    // core reset ends while a flit enters the receive FIFO
    for (int offset = -14; offset <= 6; offset++) begin
      stage = $sformatf("core reset against a received flit, offset %0d", offset);
      wait_link_quiet();
      @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      rst_core_n = 1'b0;
      if (offset < 0) begin
        repeat (70 + offset) @(negedge clk_link);
        read_id(1'b0);
        repeat (-offset) @(negedge clk_link);
        #(RELEASE_OFFSET_NS);
        rst_core_n = 1'b1;
      end else begin
        repeat (70) @(negedge clk_link);
        #(RELEASE_OFFSET_NS);
        rst_core_n = 1'b1;
        repeat (offset) @(negedge clk_link);
        read_id(1'b0);
      end
      drain(STEP_LIMIT);
    end
    note("core reset against a received flit: 21 offsets passed");

    // core reset ends while a reply leaves the transmit FIFO
    for (int offset = -12; offset <= 8; offset++) begin
      stage = $sformatf("core reset against a sent reply, offset %0d", offset);
      wait_link_quiet();
      flits_before = partner.flits_received;
      hold_credits = 1'b1;
      read_words(UNUSED_REGISTERS, build::same_words(64'd0, 15), compare_all, 1'b0, tag);
      read_id(1'b0);
      wait_core(120);
      if (partner.flits_received - flits_before != FIFO_ENTRIES) begin
        fail($sformatf("%s: the engine sent %0d flits on %0d credits", stage, partner.flits_received - flits_before, FIFO_ENTRIES));
      end
      @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      rst_core_n = 1'b0;
      if (offset < 0) begin
        repeat (70 + offset) @(negedge clk_link);
        hold_credits = 1'b0;
        repeat (-offset) @(negedge clk_link);
        #(RELEASE_OFFSET_NS);
        rst_core_n = 1'b1;
      end else begin
        repeat (70) @(negedge clk_link);
        #(RELEASE_OFFSET_NS);
        rst_core_n = 1'b1;
        repeat (offset) @(negedge clk_link);
        hold_credits = 1'b0;
      end
      drain(STEP_LIMIT);
    end
    note("core reset against a sent reply: 21 offsets passed");

    // core reset while the core writes a 16-flit reply into the transmit FIFO
    stage = "core reset against a reply being written";
    wait_link_quiet();
    start = core_cycle;
    read_words(UNUSED_REGISTERS, build::same_words(64'd0, 15), compare_all, 1'b0, tag);
    drain(STEP_LIMIT);
    write_at = int'(status_by_tag[tag].cycle - start) - 16;
    note($sformatf("%s: the reply ends %0d cycles after its request", stage, write_at + 16));
    lost = optional_lost;
    for (int offset = -36; offset <= 4; offset++) begin
      stage = $sformatf("core reset against a reply being written, offset %0d", offset);
      wait_link_quiet();
      @(negedge clk_link);
      read_words(UNUSED_REGISTERS, build::same_words(64'd0, 15), compare_all, 1'b1, tag);
      wait_core(write_at + offset > 0 ? write_at + offset : 0);
      #(RELEASE_OFFSET_NS);
      rst_core_n = 1'b0;
      repeat (70) @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      rst_core_n = 1'b1;
      read_id(1'b0);
      drain(STEP_LIMIT);
      settle_optional();
    end
    note($sformatf("core reset against a reply being written: 41 offsets passed, %0d replies removed", optional_lost - lost));

    // link reset starts while a flit travels toward the core
    stage = "link reset against a received flit";
    read_capture(REG_ERRORS, 1, tag);
    drain(STEP_LIMIT);
    reply_word(tag, 0, errors_before);
    lost = optional_lost;
    for (int offset = 0; offset <= 20; offset++) begin
      stage = $sformatf("link reset against a received flit, offset %0d", offset);
      wait_link_quiet();
      @(negedge clk_link);
      read_id(1'b1);
      repeat (offset) @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      rst_link_n = 1'b0;
      partner_reset_n = 1'b0;
      repeat (70) @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      rst_link_n = 1'b1;
      partner_reset_n = 1'b1;
      read_words(REG_ERRORS, '{errors_before}, compare_all, 1'b0, tag);
      drain(STEP_LIMIT);
      settle_optional();
    end
    note($sformatf("link reset against a received flit: 21 offsets passed, %0d replies lost", optional_lost - lost));

    // link reset in each half link cycle after a STATUS_READ leaves, across the start of its reply
    lost = optional_lost;
    for (int offset = 0; offset < 80; offset++) begin
      stage = $sformatf("link reset against a reply being written, offset %0d", offset);
      wait_link_quiet();
      @(negedge clk_link);
      read_words(UNUSED_REGISTERS, build::same_words(64'd0, 15), compare_all, 1'b1, tag);
      wait_sends();
      #(0.5 * offset + RELEASE_OFFSET_NS);
      rst_link_n = 1'b0;
      partner_reset_n = 1'b0;
      repeat (70) @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      rst_link_n = 1'b1;
      partner_reset_n = 1'b1;
      read_id(1'b0);
      drain(STEP_LIMIT);
    end
    note($sformatf("link reset against a reply being written: 80 offsets passed, %0d replies lost", optional_lost - lost));

    // link reset meets a NORTON packet on its way into the transmit FIFO
    stage = "link reset against a NORTON packet";
    configure(4'h1);
    checked_step(4'h1);
    write_at = int'(last_latency) - 12;
    if (write_at < 8) begin
      write_at = 8;
    end
    note($sformatf("%s: NORTON arrives %0d cycles after the strobe", stage, last_latency));
    lost = optional_lost;
    for (int offset = -16; offset <= 88; offset += 4) begin
      stage = $sformatf("link reset against a NORTON packet, offset %0d", offset);
      tag = new_tag();
      send_voltage(0, tag);
      read_state(64'd0, 64'h0F0F);
      wait_sends();
      drain(STEP_LIMIT);
      expected_norton.push_back(build::norton_packet(0, tag, 1'b1));
      lead = write_at - offset;
      fork
        begin
          if (lead < 0) begin
            wait_core(-lead);
          end
          strobe(tag);
        end
        begin
          if (lead > 0) begin
            wait_core(lead);
          end
          reset_pulse(1'b0, 1'b1, 70);
          read_id(1'b0);
        end
      join
      drain(STEP_LIMIT);
      wait_core(200);
      read_state(64'd0, 64'h0FFF);
      drain(STEP_LIMIT);
      settle_optional();
      checked_step(4'h1);
    end
    note($sformatf("link reset against a NORTON packet: 27 offsets passed, %0d packets lost", optional_lost - lost));

    // core reset while a slot writes its NORTON packet
    write_at = int'(last_latency) - 12;
    lost = optional_lost;
    for (int offset = -24; offset <= 12; offset += 2) begin
      stage = $sformatf("core reset against a NORTON packet, offset %0d", offset);
      tag = new_tag();
      send_voltage(0, tag);
      read_state(64'd0, 64'h0F0F);
      wait_sends();
      drain(STEP_LIMIT);
      expected_norton.push_back(build::norton_packet(0, tag, 1'b1));
      strobe(tag);
      wait_core(write_at + offset > 0 ? write_at + offset : 0);
      #(RELEASE_OFFSET_NS);
      rst_core_n = 1'b0;
      repeat (70) @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      rst_core_n = 1'b1;
      read_registers_after_core_reset();
      drain(STEP_LIMIT);
      settle_optional();
      configure(4'h1);
      checked_step(4'h1);
    end
    note($sformatf("core reset against a NORTON packet: 19 offsets passed, %0d packets removed", optional_lost - lost));
  endtask

  task automatic test_link_skew();
    int skews[11] = '{0, 1, 3, 6, 9, 12, 15, 16, -1, -8, -16};
    int tag;
    int flits_before;
    int waited;

    foreach (skews[i]) begin
      stage = $sformatf("link reset, partner %0d link cycles after the engine", skews[i]);
      wait_link_quiet();
      @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      rst_link_n = 1'b0;
      partner_reset_n = 1'b0;
      repeat (70) @(negedge clk_link);
      #(RELEASE_OFFSET_NS);
      if (skews[i] >= 0) begin
        rst_link_n = 1'b1;
        repeat (skews[i]) @(negedge clk_link);
        #(skews[i] > 0 ? RELEASE_OFFSET_NS : 0.0);
        partner_reset_n = 1'b1;
      end else begin
        partner_reset_n = 1'b1;
        repeat (-skews[i]) @(negedge clk_link);
        #(RELEASE_OFFSET_NS);
        rst_link_n = 1'b1;
      end
      hold_credits = 1'b1;
      flits_before = partner.flits_received;

      // the partner must count all 16 credits
      waited = 0;
      while (partner.credits_counted < FIFO_ENTRIES && waited < 300) begin
        @(posedge clk_link);
        waited++;
      end
      wait_link(60);
      if (partner.credits_counted != FIFO_ENTRIES) begin
        fail($sformatf("%s: the partner counted %0d of %0d credits", stage, partner.credits_counted, FIFO_ENTRIES));
      end

      // the engine must count all 16 credits: with no credit returned it sends 16 flits
      read_words(UNUSED_REGISTERS, build::same_words(64'd0, 15), compare_all, 1'b0, tag);
      read_id(1'b0);
      wait_core(300);
      if (partner.flits_received - flits_before != FIFO_ENTRIES) begin
        fail($sformatf("%s: the engine sent %0d flits on %0d credits", stage, partner.flits_received - flits_before, FIFO_ENTRIES));
      end
      hold_credits = 1'b0;
      drain(STEP_LIMIT);
      note($sformatf("%s: both ends counted 16 credits", stage));
    end

    // test_mode silences the link outputs
    stage = "test_mode";
    wait_link_quiet();
    @(negedge clk_link);
    test_mode = 1'b1;
    partner.send(build::header(TYPE_STATUS_READ, 2'd0, 4'd0, 5'd1, 3'd0, 14'(new_tag()), REG_ID));
    wait_link(300);
    @(negedge clk_link);
    #(RELEASE_OFFSET_NS);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    partner_reset_n = 1'b0;
    repeat (20) @(negedge clk_link);
    test_mode = 1'b0;
    repeat (60) @(negedge clk_link);
    #(RELEASE_OFFSET_NS);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    partner_reset_n = 1'b1;
    wait_link_up();
    read_id(1'b0);
    drain(STEP_LIMIT);
    note("test_mode: no flit and no credit left the engine");
  endtask

  task automatic test_starvation();
    int tag;
    int flits_before;
    configure(4'hF);
    checked_step(4'hF);
    for (int round = 0; round < 2; round++) begin
      stage = $sformatf("credit starvation %0d", round);
      wait_link_quiet();
      flits_before = partner.flits_received;
      hold_credits = 1'b1;
      step(4'hF, 1'b0, tag);
      for (int i = 0; i < 6; i++) begin
        read_words(UNUSED_REGISTERS + 32'(i), build::same_words(64'd0, 15), compare_all, 1'b0, tag);
        read_id(1'b0);
      end
      wait_core(200);

      // The VOLTAGE packets queue behind the stalled reads, so strobe without waiting for them.
      tag = new_tag();
      for (int s = 0; s < 4; s++) begin
        send_voltage(s, tag);
        expected_norton.push_back(build::norton_packet(s, tag, 1'b0));
      end
      strobe(tag);
      for (int i = 0; i < 4; i++) begin
        read_id(1'b0);
      end
      wait_core(1500);
      note($sformatf("%s: %0d flits received on %0d credits, %0d flits waiting to be sent",
                     stage, partner.flits_received - flits_before, FIFO_ENTRIES, partner.pending()));
      hold_credits = 1'b0;
      drain(20000);
      read_words(REG_ERRORS, '{64'd0}, compare_all, 1'b0, tag);
      for (int s = 0; s < 4; s++) begin
        read_words(REG_SLOT_STATUS + 32'(s), '{64'd0}, '{64'hFFFF_0000_0000_0000}, 1'b0, tag);
      end
      drain(STEP_LIMIT);
    end
  endtask

  task automatic test_long_status();
    int tag;
    words_t values;
    words_t masks;
    configure(4'hF);
    checked_step(4'hF);
    for (int i = 0; i < 16; i++) begin
      values.push_back(i < 4 ? SLOT_SETUP : 64'd0);
      masks.push_back(i >= 8 && i < 12 ? NONE : ALL);
    end
    void'(values.pop_back());
    void'(masks.pop_back());
    deadline = STEP_DEADLINE;
    for (int round = 0; round < 8; round++) begin
      stage = $sformatf("long STATUS among NORTON packets %0d", round);
      step(4'hF, 1'b0, tag);
      wait_core(random_below(90));
      read_words(REG_SLOT_CONFIG, values, masks, 1'b0, tag);
      wait_core(random_below(20));
      read_words(MEM_BREAKPOINTS, build::breakpoint_words(), compare_all, 1'b0, tag);
      read_words(MEM_HISTORY + 32'(256 * (round % 4)) + 32'd6, build::history_after_step(round % 4), compare_all, 1'b0, tag);
      drain(STEP_LIMIT);
    end
    note("long STATUS replies among NORTON packets: 8 rounds passed");
  endtask

  // The issue rule keeps each slot about 16 words ahead of the slot after it, so
  // four slots that start one schedule together end in slot order and close
  // together, and a slot that starts late is served at once.
  task automatic test_issue_order();
    int long_words = 200;
    int short_words = 24;
    int delays[2] = '{100, 250};
    words_t halves;
    logic [63:0] short_setup;
    longint ends[4];
    int first_tag;
    int late_tag;
    int tag;

    // load the two schedules of empty words, each word 2 cycles after the one before
    stage = "issue order setup";
    write_words(REG_CONTROL, '{64'd0});
    read_state(64'd0, 64'h000F);
    for (int word = 0; word < long_words + short_words; word++) begin
      if (word == long_words - 1 || word == long_words + short_words - 1) begin
        halves.push_back(64'd0);
      end else begin
        halves.push_back(64'h8000_0000_0000_0000);
      end
      halves.push_back(64'd0);
    end
    write_words(MEM_SCHEDULE, halves);
    for (int s = 0; s < 4; s++) begin
      write_words(MEM_HISTORY + 32'(256 * s) + 32'd6, build::history_words(s));
    end
    write_words(REG_SLOT_CONFIG, '{SLOT_SETUP, SLOT_SETUP, SLOT_SETUP, SLOT_SETUP});
    write_words(REG_CONTROL, '{64'hF});
    read_words(MEM_SCHEDULE + 32'(2 * long_words - 2), '{64'd0, 64'd0, halves[2 * long_words], 64'd0},
               compare_all, 1'b0, tag);
    drain(STEP_LIMIT);

    // start the long schedule in every slot at once
    stage = "issue order, four slots together";
    norton_arrival = '{default: 0};
    step(4'hF, 1'b0, first_tag);
    drain(STEP_LIMIT);
    for (int s = 0; s < 4; s++) begin
      ends[s] = norton_arrival[s] - strobe_cycle[first_tag];
    end
    note($sformatf("%s: NORTON packets %0d, %0d, %0d and %0d cycles after the strobe",
                   stage, ends[0], ends[1], ends[2], ends[3]));
    for (int s = 1; s < 4; s++) begin
      if (ends[s] <= ends[s - 1] || ends[s] > ends[s - 1] + ORDER_GAP) begin
        fail($sformatf("%s: slot %0d ended %0d cycles after slot %0d, not within 1 to %0d",
                       stage, s, ends[s] - ends[s - 1], s - 1, ORDER_GAP));
      end
    end

    // start slot 3 on the short schedule while slots 0 to 2 run the long one
    short_setup = SLOT_SETUP | 64'(long_words);
    write_words(REG_SLOT_CONFIG + 32'd3, '{short_setup});
    foreach (delays[round]) begin
      stage = $sformatf("issue order, slot 3 strobed %0d cycles after slots 0 to 2", delays[round]);
      write_words(REG_CONTROL, '{64'h7});
      norton_arrival = '{default: 0};
      step(4'h7, 1'b0, first_tag);
      wait_core(delays[round]);

      // Disable the long slots, so that the second strobe starts slot 3 alone.
      late_tag = new_tag();
      write_words(REG_CONTROL, '{64'h8});
      send_voltage(3, late_tag);
      wait_sends();
      wait_core(VOLTAGE_SETTLE);
      expected_norton.push_back(build::norton_packet(3, late_tag, 1'b0));
      strobe(late_tag);
      drain(STEP_LIMIT);

      for (int s = 0; s < 4; s++) begin
        ends[s] = norton_arrival[s] - strobe_cycle[first_tag];
      end
      note($sformatf("%s: NORTON packets %0d, %0d, %0d and %0d cycles after the first strobe",
                     stage, ends[0], ends[1], ends[2], ends[3]));
      for (int s = 0; s < 3; s++) begin
        if (ends[3] >= ends[s]) begin
          fail($sformatf("%s: slot 3 ended after slot %0d, so the sequencer kept it waiting", stage, s));
        end
      end
    end
    read_words(REG_SLOT_STATUS, '{64'd3, 64'd3, 64'd3, 64'd3}, build::same_words(64'h0000_0000_FFFF_FFFF, 4),
               1'b0, tag);
    drain(STEP_LIMIT);
  endtask

  // run

  function automatic string_list_t split_names(string names);
    string_list_t parts;
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > start) begin
          parts.push_back(names.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
    return parts;
  endfunction

  // Start each test of a list from the same random choices that it makes alone.
  task automatic run_test(string name);
    random_state = 32'h1234_5678 ^ 32'(seed * 2654435761);
    deadline = 0;
    stage = name;
    note($sformatf("test %s", name));
    case (name)
      "cases": play_cases(case_names);
      "workload": test_workload();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "both_resets": test_both_resets();
      "reset_sweep": test_reset_sweep();
      "link_skew": test_link_skew();
      "starvation": test_starvation();
      "long_status": test_long_status();
      "issue_order": test_issue_order();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Let the last test's packets and credits settle before the next one.
  task automatic end_test();
    drain(20000);
    settle_optional();
    wait_link_quiet();
  endtask

  task automatic finish_run();
    stage = "end of run";
    end_test();
    wait_core(100);
    note($sformatf("%s: %0d packets checked, %0d optional packets lost, %0d flits sent, %0d received",
                   test, packets_checked, optional_lost, partner.flits_sent, partner.flits_received));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : run
    string tests[$];
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("link_period_ns=%f", link_period_ns));
    void'($value$plusargs("link_phase_ns=%f", link_phase_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_names));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_link %0.3f ns from %0.3f ns, credit delay %0d",
                   test, seed, core_period_ns, link_period_ns, link_phase_ns, credit_delay));

    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(link_phase_ns);
        forever #(link_period_ns / 2.0) clk_link = ~clk_link;
      end
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", stage, watchdog_us));
      end
    join_none

    // Both resets start low; a run that begins with both_resets releases them after the minimum of 64 ns.
    tests = split_names(test);
    if (tests.size() == 0) begin
      fail("no test named: give +test=NAME or +test=NAME,NAME");
    end
    #(tests[0] == "both_resets" ? 64.0 : 100.0);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    partner_reset_n = 1'b1;
    wait_link_up();
    note("link up");

    foreach (tests[i]) begin
      if (i > 0) begin
        end_test();
        stage = {"reset before test ", tests[i]};
        reset_pulse(1'b1, 1'b1, 100);
        wait_link_up();
      end
      run_test(tests[i]);
    end
    finish_run();
  end

endmodule
