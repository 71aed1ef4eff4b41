// Packet controller

module pkt_ctrl
  import xfmr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_enable,

  // receive FIFO
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic [63:0] rx_flit,
  output logic        rx_ready,
  input  logic        rx_flushed,

  // transmit FIFO
  input  logic [4:0]  tx_space,
  output logic        tx_valid,
  output logic [63:0] tx_flit,
  output logic        tx_last,
  input  logic        norton_req,
  output logic        norton_grant,
  input  logic        norton_tx_valid,
  input  logic [63:0] norton_tx_flit,
  input  logic        norton_tx_last,

  // slot configuration
  output logic [3:0]  cfg_enable,
  output logic [31:0] cfg_sched_base,
  output logic [31:0] cfg_sat_mask,
  output logic [63:0] cfg_lin_mask,
  output logic [23:0] cfg_term_mask,
  input  logic [3:0]  active_set,

  // step control
  output logic        volt_valid,
  output logic [1:0]  volt_slot,
  output logic [13:0] volt_tag,
  input  logic [3:0]  slot_busy,
  input  logic [3:0]  volt_waiting,
  input  logic [3:0]  strobe_pending,

  // counters and flags
  input  logic [63:0] cnt_steps,
  input  logic [63:0] cnt_nonconv,
  input  logic [63:0] cnt_late,
  input  logic [63:0] cnt_missed,
  input  logic [47:0] busy_cycles,
  input  logic [31:0] solves,
  input  logic [31:0] holds,
  input  logic        flag_nan,
  input  logic        flag_inf,
  input  logic        flag_zero_pivot,
  input  logic        flag_rule,

  // host port
  output logic        host_req,
  output logic        host_we,
  output logic [2:0]  host_target,
  output logic [1:0]  host_index,
  output logic [8:0]  host_addr,
  output logic [63:0] host_wdata,
  input  logic        host_ack_curve,
  input  logic [63:0] host_rdata_curve,
  input  logic        host_ack_hist,
  input  logic [63:0] host_rdata_hist,
  input  logic        host_ack_fact,
  input  logic [63:0] host_rdata_fact,
  input  logic        host_ack_sched,
  input  logic [63:0] host_rdata_sched
);

  // host targets
  localparam logic [2:0] TARGET_CURVE = 3'd0;
  localparam logic [2:0] TARGET_COND = 3'd1;
  localparam logic [2:0] TARGET_HIST = 3'd2;
  localparam logic [2:0] TARGET_FACT = 3'd3;
  localparam logic [2:0] TARGET_SCHED = 3'd4;
  localparam logic [2:0] TARGET_SEGMENTS = 3'd5;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATE = 8'h02;
  localparam logic [7:0] REG_FLAGS = 8'h03;
  localparam logic [7:0] REG_ERRORS = 8'h04;
  localparam logic [7:0] REG_BUSY_CYCLES = 8'h05;
  localparam logic [7:0] REG_SOLVES = 8'h06;
  localparam logic [7:0] REG_HOLDS = 8'h07;
  localparam logic [5:0] REG_SLOT_CONFIG = 6'h04;
  localparam logic [5:0] REG_SLOT_STATUS = 6'h06;
  localparam logic [5:0] REG_SEGMENTS = 6'h08;

  localparam logic [31:0] ID_MAGIC = 32'h5846_4D45;
  localparam logic [7:0] ID_VERSION = 8'd1;

  // decoder states
  typedef enum logic [3:0] {
    S_SKIP,
    S_HEADER,
    S_VOLTAGE,
    S_CONFIG,
    S_DROP,
    S_READ_CHECK,
    S_READ,
    S_REPLY_WAIT,
    S_REPLY
  } state_t;

  // where a word address lands
  typedef struct packed {
    logic       in_map;
    logic       is_register;
    logic       is_segments;
    logic       is_memory;
    logic [2:0] target;
    logic [1:0] index;
    logic [8:0] word;
  } place_t;

  function automatic place_t locate(input logic [31:0] address);
    place_t place;
    place = '0;
    if (address[31:8] == 24'h0) begin
      place.in_map = 1'b1;
      if (address[7:2] == REG_SEGMENTS) begin
        place.is_segments = 1'b1;
        place.target = TARGET_SEGMENTS;
        place.index = address[1:0];
      end else begin
        place.is_register = 1'b1;
      end
    end else if (address[31:16] == 16'h0001 && address[15:8] == 8'h0) begin
      place.in_map = 1'b1;
      place.is_memory = 1'b1;
      place.target = TARGET_CURVE;
      place.word = {1'b0, address[7:0]};
    end else if (address[31:16] == 16'h0002 && address[15:8] == 8'h0) begin
      place.in_map = 1'b1;
      place.is_memory = 1'b1;
      place.target = TARGET_COND;
      place.word = {1'b0, address[7:0]};
    end else if (address[31:16] == 16'h0003 && address[15:10] == 6'h0 && address[7:6] == 2'b00) begin
      place.in_map = 1'b1;
      place.is_memory = 1'b1;
      place.target = TARGET_HIST;
      place.index = address[9:8];
      place.word = {3'b000, address[5:0]};
    end else if (address[31:16] == 16'h0004 && address[15:10] == 6'h0 && !address[7]) begin
      place.in_map = 1'b1;
      place.is_memory = 1'b1;
      place.target = TARGET_FACT;
      place.index = address[9:8];
      place.word = {2'b00, address[6:0]};
    end else if (address[31:16] == 16'h0005 && address[15:9] == 7'h0) begin
      place.in_map = 1'b1;
      place.is_memory = 1'b1;
      place.target = TARGET_SCHED;
      place.word = address[8:0];
    end
    return place;
  endfunction

  // decoder registers
  state_t      state;
  logic [1:0]  packet_slot;
  logic [3:0]  packet_length;
  logic [4:0]  packet_count;
  logic [13:0] packet_tag;
  logic [31:0] packet_address;
  logic [3:0]  word_index;
  logic [31:0] word_address;
  logic [2:0]  volt_base;
  logic [2:0]  reply_code;
  logic [3:0]  reply_length;
  logic [3:0]  send_index;
  logic [63:0] reply_words [15];
  logic        host_live;
  logic        norton_busy;

  // configuration and status registers
  logic [3:0]  control_enable;
  logic [7:0]  slot_base [CONTEXTS];
  logic [7:0]  slot_sat [CONTEXTS];
  logic [15:0] slot_lin [CONTEXTS];
  logic [5:0]  slot_term [CONTEXTS];
  logic [3:0]  flags;
  logic [15:0] bad_packets;
  logic [15:0] dropped_writes;
  logic [15:0] framing_errors;
  logic [15:0] voltage_overruns;

  // header fields
  logic [3:0]  header_type;
  logic [1:0]  header_slot;
  logic [3:0]  header_length;
  logic [4:0]  header_count;
  logic [13:0] header_tag;
  logic [31:0] header_address;

  assign header_type = rx_flit[63:60];
  assign header_slot = rx_flit[59:58];
  assign header_length = rx_flit[57:54];
  assign header_count = rx_flit[53:49];
  assign header_tag = rx_flit[45:32];
  assign header_address = rx_flit[31:0];

  // host answer
  logic        host_ack;
  logic [63:0] host_rdata;
  logic        host_done;

  always_comb begin
    host_ack = 1'b0;
    host_rdata = host_rdata_curve;
    case (host_target)
      TARGET_CURVE,
      TARGET_COND,
      TARGET_SEGMENTS: begin
        host_ack = host_ack_curve;
        host_rdata = host_rdata_curve;
      end
      TARGET_HIST: begin
        host_ack = host_ack_hist;
        host_rdata = host_rdata_hist;
      end
      TARGET_FACT: begin
        host_ack = host_ack_fact;
        host_rdata = host_rdata_fact;
      end
      TARGET_SCHED: begin
        host_ack = host_ack_sched;
        host_rdata = host_rdata_sched;
      end
      default: begin
        host_ack = 1'b0;
      end
    endcase
  end

  assign host_done = host_req && host_ack && host_live;

  // register reads
  place_t      word_place;
  logic [63:0] register_value;
  logic [1:0]  register_slot;

  assign word_place = locate(word_address);
  assign register_slot = word_address[1:0];

  always_comb begin
    register_value = '0;
    case (word_address[7:0])
      REG_ID: register_value = {ID_MAGIC, 8'h00, ID_VERSION, 8'(CONTEXTS), 8'(LANES)};
      REG_CONTROL: register_value = {60'h0, control_enable};
      REG_STATE: register_value = {48'h0, active_set, strobe_pending, volt_waiting, slot_busy};
      REG_FLAGS: register_value = {60'h0, flags};
      REG_ERRORS: register_value = {voltage_overruns, framing_errors, dropped_writes, bad_packets};
      REG_BUSY_CYCLES: register_value = {16'h0, busy_cycles};
      REG_SOLVES: register_value = {32'h0, solves};
      REG_HOLDS: register_value = {32'h0, holds};
      default: begin
        if (word_address[7:2] == REG_SLOT_CONFIG) begin
          register_value = {26'h0, slot_term[register_slot], slot_lin[register_slot], slot_sat[register_slot],
                            slot_base[register_slot]};
        end else if (word_address[7:2] == REG_SLOT_STATUS) begin
          register_value = {cnt_missed[16*register_slot +: 16], cnt_late[16*register_slot +: 16],
                            cnt_nonconv[16*register_slot +: 16], cnt_steps[16*register_slot +: 16]};
        end
      end
    endcase
  end

  // register writes
  logic write_control;
  logic write_flags;
  logic write_slot_config;
  logic write_read_only;

  assign write_control = word_address[7:0] == REG_CONTROL;
  assign write_flags = word_address[7:0] == REG_FLAGS;
  assign write_slot_config = word_address[7:2] == REG_SLOT_CONFIG;
  assign write_read_only = word_address[7:0] == REG_ID
                        || word_address[7:0] == REG_STATE
                        || word_address[7:0] == REG_ERRORS
                        || word_address[7:0] == REG_BUSY_CYCLES
                        || word_address[7:0] == REG_SOLVES
                        || word_address[7:0] == REG_HOLDS
                        || word_address[7:2] == REG_SLOT_STATUS;

  // transmit arbitration
  logic [4:0] space_left;
  logic       tx_busy;
  logic       grant_now;
  logic       reply_start;
  logic       reply_turn;

  // The flit in the output register is not yet in the FIFO's count. A
  // waiting reply lets one NORTON packet pass and then goes first, because a
  // reply needs more room than a NORTON packet and would otherwise starve.
  assign space_left = tx_space - 5'(tx_valid);
  assign tx_busy = norton_busy || state == S_REPLY;
  assign grant_now = norton_req && !tx_busy && space_left >= 5'd7 && !core_rst
                  && !(reply_turn && state == S_REPLY_WAIT);
  assign reply_start = state == S_REPLY_WAIT && !tx_busy && !grant_now
                    && space_left > 5'(reply_length);

  // decoder
  state_t      state_next;
  logic        pop;
  logic        issue;
  logic        issue_we;
  logic [2:0]  issue_target;
  logic [1:0]  issue_index;
  logic [8:0]  issue_word;
  logic        advance;
  logic        count_bad;
  logic        count_dropped;
  logic        count_framing;
  logic        voltage_done;
  logic        config_write;
  logic        reply_store;
  logic [63:0] reply_value;
  logic        payload_sop;
  logic        bad_count;
  logic [2:0]  check_code;

  assign payload_sop = rx_valid && rx_sop;
  assign bad_count = packet_count == 5'd0 || packet_count > 5'd15;

  // A range is inside the map when its first word is and its last word is in
  // the same block. Only the low address bits take part in the sum, because
  // the blocks are at most 512 words long.
  place_t      first_place;
  logic [3:0]  count_less_one;
  logic [8:0]  last_low;
  logic [9:0]  last_sched;
  logic        range_fits;

  assign first_place = locate(packet_address);
  assign count_less_one = packet_count[3:0] - 4'd1;
  assign last_low = {1'b0, packet_address[7:0]} + 9'(count_less_one);
  assign last_sched = {1'b0, packet_address[8:0]} + 10'(count_less_one);

  always_comb begin
    case (first_place.target)
      TARGET_HIST: range_fits = last_low < 9'd64;
      TARGET_FACT: range_fits = last_low < 9'd128;
      TARGET_SCHED: range_fits = last_sched < 10'd512;
      default: range_fits = last_low < 9'd256;
    endcase
  end

  always_comb begin
    if (bad_count) begin
      check_code = CODE_BAD_COUNT;
    end else if (!first_place.in_map || !range_fits) begin
      check_code = CODE_BAD_ADDRESS;
    end else begin
      check_code = CODE_OK;
    end
  end

  always_comb begin
    state_next = state;
    pop = 1'b0;
    issue = 1'b0;
    issue_we = 1'b0;
    issue_target = word_place.target;
    issue_index = word_place.index;
    issue_word = word_place.word;
    advance = 1'b0;
    count_bad = 1'b0;
    count_dropped = 1'b0;
    count_framing = 1'b0;
    voltage_done = 1'b0;
    config_write = 1'b0;
    reply_store = 1'b0;
    reply_value = register_value;

    case (state)
      // Drop flits up to the next start of a packet.
      S_SKIP: begin
        if (rx_valid && !rx_sop) begin
          pop = 1'b1;
        end else if (rx_valid) begin
          state_next = S_HEADER;
        end
      end

      S_HEADER: begin
        if (rx_valid && !rx_sop) begin
          count_framing = 1'b1;
          state_next = S_SKIP;
        end else if (rx_valid) begin
          pop = 1'b1;
          if (header_type == PKT_VOLTAGE && header_length == 4'd3) begin
            state_next = S_VOLTAGE;
          end else if (header_type == PKT_CONFIG_WRITE) begin
            state_next = (header_length == '0) ? S_HEADER : S_CONFIG;
          end else if (header_type == PKT_STATUS_READ && header_length == '0) begin
            state_next = S_READ_CHECK;
          end else begin
            count_bad = 1'b1;
            state_next = (header_length == '0) ? S_HEADER : S_DROP;
          end
        end
      end

      S_VOLTAGE: begin
        if (payload_sop && !host_req) begin
          count_framing = 1'b1;
          state_next = S_HEADER;
        end else if (rx_valid && !host_req) begin
          issue = 1'b1;
          issue_we = 1'b1;
          issue_target = TARGET_HIST;
          issue_index = packet_slot;
          issue_word = 9'(volt_base) + 9'(word_index);
        end else if (host_done) begin
          pop = 1'b1;
          advance = 1'b1;
          if (word_index == 4'd2) begin
            voltage_done = 1'b1;
            state_next = S_HEADER;
          end
        end
      end

      // Registers are written at once, and memories and SEGMENTS through
      // the host port. A word that cannot be written is dropped and counted.
      S_CONFIG: begin
        if (payload_sop && !host_req) begin
          count_framing = 1'b1;
          state_next = S_HEADER;
        end else if (host_done) begin
          pop = 1'b1;
          advance = 1'b1;
        end else if (rx_valid && !host_req) begin
          if (word_place.is_register) begin
            pop = 1'b1;
            advance = 1'b1;
            config_write = 1'b1;
            count_dropped = !write_control && !write_flags && !write_slot_config && !write_read_only;
          end else if (word_place.is_segments && !slot_busy[word_place.index]) begin
            issue = 1'b1;
            issue_we = 1'b1;
          end else if (word_place.is_memory && slot_busy == '0) begin
            issue = 1'b1;
            issue_we = 1'b1;
          end else begin
            pop = 1'b1;
            advance = 1'b1;
            count_dropped = 1'b1;
          end
        end
        if (advance && word_index == packet_length - 4'd1) begin
          state_next = S_HEADER;
        end
      end

      S_DROP: begin
        if (payload_sop) begin
          count_framing = 1'b1;
          state_next = S_HEADER;
        end else if (rx_valid) begin
          pop = 1'b1;
          advance = 1'b1;
          if (word_index == packet_length - 4'd1) begin
            state_next = S_HEADER;
          end
        end
      end

      S_READ_CHECK: begin
        state_next = (check_code == CODE_OK) ? S_READ : S_REPLY_WAIT;
      end

      S_READ: begin
        if (word_place.is_register) begin
          reply_store = 1'b1;
          advance = 1'b1;
        end else if (host_done) begin
          reply_store = 1'b1;
          reply_value = host_rdata;
          advance = 1'b1;
        end else if (!host_req) begin
          issue = 1'b1;
        end
        if (advance && word_index == 4'(packet_count - 5'd1)) begin
          state_next = S_REPLY_WAIT;
        end
      end

      S_REPLY_WAIT: begin
        if (reply_start) begin
          state_next = S_REPLY;
        end
      end

      S_REPLY: begin
        if (send_index == reply_length) begin
          state_next = S_HEADER;
        end
      end

      default: begin
        state_next = S_SKIP;
      end
    endcase

    // A link flush ends a partly read packet.
    if (rx_flushed) begin
      if (state == S_VOLTAGE || state == S_CONFIG || state == S_DROP) begin
        count_framing = 1'b1;
        state_next = S_HEADER;
        pop = 1'b0;
        issue = 1'b0;
        advance = 1'b0;
        voltage_done = 1'b0;
        config_write = 1'b0;
        count_dropped = 1'b0;
      end else if (state == S_SKIP) begin
        state_next = S_HEADER;
        pop = 1'b0;
      end
    end
  end

  assign rx_ready = pop && !core_rst;

  // decoder state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= S_SKIP;
    end else begin
      state <= state_next;
    end
  end

  // packet fields and word counters
  always_ff @(posedge clk) begin
    if (state == S_HEADER && pop) begin
      packet_slot <= header_slot;
      packet_length <= header_length;
      packet_count <= header_count;
      packet_tag <= header_tag;
      packet_address <= header_address;
      word_address <= header_address;
      word_index <= '0;
      volt_base <= active_set[header_slot] ? 3'(HIST_VOLT_SET0) : 3'(HIST_VOLT_SET1);
    end else if (state == S_READ_CHECK) begin
      word_address <= packet_address;
      word_index <= '0;
    end else if (advance) begin
      word_address <= word_address + 32'd1;
      word_index <= word_index + 4'd1;
    end
  end

  // status reply
  always_ff @(posedge clk) begin
    if (state == S_READ_CHECK) begin
      reply_code <= check_code;
      reply_length <= (check_code == CODE_OK) ? packet_count[3:0] : 4'd0;
    end
    if (reply_store) begin
      reply_words[word_index] <= reply_value;
    end
  end

  // host requests, held until the owner answers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      host_req <= 1'b0;
      host_live <= 1'b0;
    end else if (issue) begin
      host_req <= 1'b1;
      host_live <= 1'b1;
    end else begin
      if (host_req && host_ack) begin
        host_req <= 1'b0;
      end
      if (rx_flushed && state != S_READ) begin
        host_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      host_we <= issue_we;
      host_target <= issue_target;
      host_index <= issue_index;
      host_addr <= issue_word;
      host_wdata <= rx_flit;
    end
  end

  // VOLTAGE handover
  always_ff @(posedge clk) begin
    if (core_rst) begin
      volt_valid <= 1'b0;
    end else begin
      volt_valid <= voltage_done;
    end
  end

  always_ff @(posedge clk) begin
    if (voltage_done) begin
      volt_slot <= packet_slot;
      volt_tag <= packet_tag;
    end
  end

  // transmit output register
  logic [63:0] reply_header;

  assign reply_header = {PKT_STATUS, 2'b00, reply_length, packet_count, reply_code, packet_tag, packet_address};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      norton_busy <= 1'b0;
      norton_grant <= 1'b0;
      reply_turn <= 1'b0;
      send_index <= '0;
    end else begin
      norton_grant <= grant_now;
      if (state != S_REPLY_WAIT) begin
        reply_turn <= 1'b0;
      end else if (grant_now) begin
        reply_turn <= 1'b1;
      end
      if (grant_now) begin
        norton_busy <= 1'b1;
      end else if (norton_tx_valid && norton_tx_last) begin
        norton_busy <= 1'b0;
      end
      if (state == S_REPLY) begin
        tx_valid <= 1'b1;
        tx_last <= send_index == reply_length;
        send_index <= send_index + 4'd1;
      end else begin
        tx_valid <= norton_tx_valid;
        tx_last <= norton_tx_last;
        send_index <= '0;
      end
    end
  end

  // Select the header or payload word without an index that could pass the
  // end of the reply buffer.
  logic [63:0] reply_flit;

  always_comb begin
    reply_flit = reply_header;
    for (int index = 0; index < 15; index++) begin
      if (send_index == 4'(index + 1)) begin
        reply_flit = reply_words[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_REPLY) begin
      tx_flit <= reply_flit;
    end else begin
      tx_flit <= norton_tx_flit;
    end
  end

  // Clock the configuration registers only when they are written.
  logic config_clk;
  logic config_enable;

  assign config_enable = core_rst || (config_write && (write_control || write_slot_config));

  clk_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      control_enable <= '0;
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        slot_base[slot] <= '0;
        slot_sat[slot] <= '0;
        slot_lin[slot] <= '0;
        slot_term[slot] <= '0;
      end
    end else if (config_write && write_control) begin
      control_enable <= rx_flit[3:0];
    end else if (config_write && write_slot_config) begin
      slot_base[register_slot] <= rx_flit[7:0];
      slot_sat[register_slot] <= rx_flit[15:8];
      slot_lin[register_slot] <= rx_flit[31:16];
      slot_term[register_slot] <= rx_flit[37:32];
    end
  end

  for (genvar slot = 0; slot < CONTEXTS; slot++) begin : g_config
    assign cfg_sched_base[8*slot +: 8] = slot_base[slot];
    assign cfg_sat_mask[8*slot +: 8] = slot_sat[slot];
    assign cfg_lin_mask[16*slot +: 16] = slot_lin[slot];
    assign cfg_term_mask[6*slot +: 6] = slot_term[slot];
  end

  assign cfg_enable = control_enable;

  // sticky flags, cleared by writing ones
  logic [3:0] flags_set;
  logic [3:0] flags_clear;

  assign flags_set = {flag_rule, flag_zero_pivot, flag_inf, flag_nan};
  assign flags_clear = (config_write && write_flags) ? rx_flit[3:0] : 4'h0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // error counters
  logic overrun;

  assign overrun = voltage_done && volt_waiting[packet_slot];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bad_packets <= '0;
      dropped_writes <= '0;
      framing_errors <= '0;
      voltage_overruns <= '0;
    end else begin
      bad_packets <= bad_packets + 16'(count_bad);
      dropped_writes <= dropped_writes + 16'(count_dropped);
      framing_errors <= framing_errors + 16'(count_framing);
      voltage_overruns <= voltage_overruns + 16'(overrun);
    end
  end

  // The synchronizer and the registers behind it power up at random, so
  // core_rst can read 0 before any reset has reached them. The checks wait
  // for the first reset cycle. Only the checks read this flag, so synthesis
  // drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The two writers never share a cycle.
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      assert (!(state == S_REPLY && norton_tx_valid))
        else $error("pkt_ctrl: NORTON flit while a STATUS reply is written");
    end
  end

endmodule
