// Lane crossbar and factor banks

module lane_xbar
  import xfmr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                test_enable,
  input  logic                hold,

  // schedule word, cycle 1
  input  logic [127:0]        sched_word,
  input  logic                sched_valid,
  input  logic [1:0]          sched_slot,

  // lane writes, cycle 8, and results, cycle 9
  input  logic [LANES-1:0]    lanes_next_write_valid,
  input  logic [2*LANES-1:0]  lanes_next_write_slot,
  input  logic [32*LANES-1:0] lanes_next_write_op,
  input  logic [32*LANES-1:0] lanes_result,
  input  logic [LANES-1:0]    lanes_flag_nan,
  input  logic [LANES-1:0]    lanes_flag_inf,

  // operands to the lanes
  output logic [511:0]        broadcast_view,
  output logic [63:0]         recip_view,
  output logic [255:0]        bank_data,
  output logic [63:0]         hist_data,
  output logic                recip_valid,
  output logic [1:0]          recip_slot,
  output logic                recip_parity,
  output logic [31:0]         recip_value,
  output logic                recip_next_valid,
  output logic [1:0]          recip_next_slot,
  output logic                recip_next_parity,

  // history reads
  output logic                lane_hist_rd_valid,
  output logic [1:0]          lane_hist_rd_slot,
  output logic [5:0]          lane_hist_rd_word,
  input  logic [63:0]         lane_hist_rd_data,

  // captures
  output logic                cap_valid,
  output logic [1:0]          cap_slot,
  output logic [6:0]          cap_index,
  output logic [31:0]         cap_value,

  // restamp from the curve search
  input  logic                restamp_valid,
  input  logic [1:0]          restamp_bank,
  input  logic [6:0]          restamp_word,
  input  logic [63:0]         restamp_data,

  // host port, factor banks
  input  logic                host_req,
  input  logic                host_we,
  input  logic [2:0]          host_target,
  input  logic [1:0]          host_index,
  input  logic [8:0]          host_addr,
  input  logic [63:0]         host_wdata,
  output logic                host_ack_fact,
  output logic [63:0]         host_rdata_fact,

  // flags
  output logic                flag_nan,
  output logic                flag_inf,
  output logic                flag_zero_pivot
);

  localparam int SLOTS = CONTEXTS;
  localparam int BANKS = 4;
  localparam int HISTORY_DEPTH = RECIP_DISTANCE - 1;
  localparam logic [2:0] TARGET_FACT = 3'd3;

  // writes of one word, kept for the distance check
  typedef struct packed {
    logic valid;
    logic [1:0] slot;
    logic [BANKS-1:0] bank;
    logic [BANKS-1:0][4:0] bank_word;
    logic [BANKS-1:0] bank_half;
    logic [BROADCASTS-1:0] broadcast;
    logic [3:0][LANE_REGS-1:0] lane_reg;
    logic [1:0] pivot;
  } word_writes_t;

  logic pipe_clk;

  // stage 2
  logic valid_2;
  logic [1:0] slot_2;
  op_t op_2 [LANES];
  logic [LANES-1:0] live_2;
  logic [BANKS-1:0] lane_reads_2;
  logic [6:0] bank_addr_2 [BANKS];
  logic hist_read_2;
  logic [5:0] hist_word_2;

  // stage 3
  logic [SLOTS-1:0] slot_select_3;
  logic [BANKS-1:0] bank_read_3;
  logic [6:0] bank_addr_3 [BANKS];
  logic host_read_3;
  logic [1:0] host_bank_3;

  // host port
  logic host_busy;
  logic host_ack;
  logic [1:0] host_ack_bank;
  logic host_read_want;
  logic host_write_want;
  logic [BANKS-1:0] host_read_go;
  logic [BANKS-1:0] host_write_go;

  // stage 9 writes, decoded in cycle 8
  logic [BANKS-1:0] bank_write_9;
  logic [LANES-1:0] bank_lane_9 [BANKS];
  logic [6:0] bank_waddr_9 [BANKS];
  logic [BANKS-1:0] bank_upper_9;
  logic [LANES-1:0] broadcast_lane_9 [BROADCASTS];
  logic [BROADCASTS-1:0] broadcast_write_9 [SLOTS];
  logic capture_9;
  logic [LANES-1:0] capture_lane_9;
  logic [1:0] capture_slot_9;
  logic [6:0] capture_index_9;
  logic pivot_9;
  logic [LANES-1:0] pivot_lane_9;
  logic [1:0] pivot_slot_9;
  logic pivot_parity_9;

  // factor bank ports
  logic [BANKS-1:0] bank_ren;
  logic [BANKS-1:0] bank_wen;
  logic [6:0] bank_waddr [BANKS];
  logic [63:0] bank_wdata [BANKS];
  logic [63:0] bank_wmask [BANKS];

  // broadcast buffer and reciprocals
  logic [31:0] broadcast [SLOTS][BROADCASTS];
  logic [31:0] broadcast_bus [BROADCASTS];
  logic [31:0] recip [SLOTS][2];
  logic [RECIP_LATENCY-1:0] recip_track_valid;
  logic [2:0] recip_track [RECIP_LATENCY];
  logic recip_nan;
  logic recip_zero;
  logic [31:0] pivot_value;

  // history read data across a hold
  logic held_last;
  logic [63:0] hist_copy;

  // distance check
  word_writes_t writes_2;
  word_writes_t history [HISTORY_DEPTH];

  function automatic logic op_live(input op_t op);
    return op.dest != DEST_NONE || op.flag != FLAG_NONE;
  endfunction

  function automatic logic writes_bank(input op_t op);
    return op.flag != FLAG_CAPTURE && !op.hist
           && (op.dest == DEST_BANK || op.dest == DEST_BANK_OTHER || op.dest == DEST_BANK_BCAST);
  endfunction

  function automatic logic writes_broadcast(input op_t op);
    return op.flag != FLAG_CAPTURE && (op.dest == DEST_BCAST || (op.dest == DEST_BANK_BCAST && !op.hist));
  endfunction

  function automatic logic writes_lane_reg(input op_t op);
    return op.flag != FLAG_CAPTURE && op.dest == DEST_LREG;
  endfunction

  function automatic logic written_half(input op_t op);
    return (op.dest == DEST_BANK_OTHER) ? ~op.addr[0] : op.addr[0];
  endfunction

  // gate the pipeline registers with the hold
  clk_gate u_pipe_gate (
    .clk         (clk),
    .enable      (~hold | core_rst),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // stage 2, this unit's copy of the word
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= sched_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    slot_2 <= sched_slot;
    for (int lane = 0; lane < LANES; lane++) begin
      op_2[lane] <= op_t'(sched_word[32 * lane +: 32]);
    end
  end

  // route the bank and history reads, lowest lane first
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      live_2[lane] = valid_2 && op_live(op_2[lane]);
    end

    lane_reads_2 = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_addr_2[bank] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (live_2[lane] && !op_2[lane].hist && op_2[lane].bank == bank[1:0]) begin
          lane_reads_2[bank] = 1'b1;
          bank_addr_2[bank] = {slot_2, op_2[lane].addr[5:1]};
        end
      end
    end

    hist_read_2 = 1'b0;
    hist_word_2 = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (live_2[lane] && op_2[lane].hist) begin
        hist_read_2 = 1'b1;
        hist_word_2 = op_2[lane].addr[6:1];
      end
    end
  end

  // give the host a bank read that no lane takes
  assign host_read_want = host_req & (host_target == TARGET_FACT) & ~host_we & ~host_busy;
  assign host_write_want = host_req & (host_target == TARGET_FACT) & host_we & ~host_busy;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      host_read_go[bank] = host_read_want & ~hold & (host_index == bank[1:0]) & ~lane_reads_2[bank];
    end
  end

  // stage 3, bank addresses next to the macros
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      bank_read_3 <= '0;
      host_read_3 <= 1'b0;
      lane_hist_rd_valid <= 1'b0;
    end else begin
      bank_read_3 <= lane_reads_2 | host_read_go;
      host_read_3 <= |host_read_go;
      lane_hist_rd_valid <= hist_read_2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_addr_3[bank] <= host_read_go[bank] ? host_addr[6:0] : bank_addr_2[bank];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_select_3[slot] <= slot_2 == slot[1:0];
    end
    host_bank_3 <= host_index;
    lane_hist_rd_slot <= slot_2;
    lane_hist_rd_word <= hist_word_2;
  end

  // Read the banks only in cycles without hold. A held op in cycle 4 then
  // keeps the word it read, because the macro output stays until the next read.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ren[bank] = bank_read_3[bank] & ~hold;
    end
  end

  // The history unit serves the held read again, so keep the word of the
  // first held cycle for the op waiting in cycle 4.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      held_last <= 1'b0;
    end else begin
      held_last <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (hold && !held_last) begin
      hist_copy <= lane_hist_rd_data;
    end
  end

  assign hist_data = held_last ? hist_copy : lane_hist_rd_data;

  // decode the writes of cycle 9 from the ops in cycle 8
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      bank_write_9 <= '0;
      capture_9 <= 1'b0;
      pivot_9 <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        broadcast_write_9[slot] <= '0;
      end
    end else begin
      bank_write_9 <= '0;
      capture_9 <= 1'b0;
      pivot_9 <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        broadcast_write_9[slot] <= '0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        op_t op;
        logic [1:0] slot;
        op = op_t'(lanes_next_write_op[32 * lane +: 32]);
        slot = lanes_next_write_slot[2 * lane +: 2];
        if (lanes_next_write_valid[lane]) begin
          if (writes_bank(op)) begin
            bank_write_9[op.bank] <= 1'b1;
          end
          if (writes_broadcast(op)) begin
            broadcast_write_9[slot][op.dsel] <= 1'b1;
          end
          if (op.flag == FLAG_CAPTURE && {op.dest, op.dsel} < 7'(CAPTURE_TERMINAL + TERMINALS)) begin
            capture_9 <= 1'b1;
          end
          if (op.flag == FLAG_PIVOT0 || op.flag == FLAG_PIVOT1) begin
            pivot_9 <= 1'b1;
          end
        end
      end
    end
  end

  // lane selects and addresses of the writes, highest lane first so the lowest wins
  always_ff @(posedge pipe_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_lane_9[bank] <= '0;
    end
    for (int entry = 0; entry < BROADCASTS; entry++) begin
      broadcast_lane_9[entry] <= '0;
    end
    capture_lane_9 <= '0;
    pivot_lane_9 <= '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      op_t op;
      logic [1:0] slot;
      op = op_t'(lanes_next_write_op[32 * lane +: 32]);
      slot = lanes_next_write_slot[2 * lane +: 2];
      if (lanes_next_write_valid[lane]) begin
        if (writes_bank(op)) begin
          bank_lane_9[op.bank] <= LANES'(1) << lane;
          bank_waddr_9[op.bank] <= {slot, op.addr[5:1]};
          bank_upper_9[op.bank] <= written_half(op);
        end
        if (writes_broadcast(op)) begin
          broadcast_lane_9[op.dsel] <= LANES'(1) << lane;
        end
        if (op.flag == FLAG_CAPTURE) begin
          capture_lane_9 <= LANES'(1) << lane;
          capture_slot_9 <= slot;
          capture_index_9 <= {op.dest, op.dsel};
        end
        if (op.flag == FLAG_PIVOT0 || op.flag == FLAG_PIVOT1) begin
          pivot_lane_9 <= LANES'(1) << lane;
          pivot_slot_9 <= slot;
          pivot_parity_9 <= op.flag == FLAG_PIVOT1;
        end
      end
    end
  end

  // host writes take a cycle in which neither a lane nor the restamp writes the bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      host_write_go[bank] = host_write_want & (host_index == bank[1:0])
                            & ~(restamp_valid & (restamp_bank == bank[1:0]))
                            & ~(bank_write_9[bank] & ~hold);
    end
  end

  // Drive the write ports. The restamp always comes with the hold, so it
  // never meets a lane write, which waits for the next cycle.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic restamp_here;
      logic lane_here;
      logic [31:0] lane_value;
      restamp_here = restamp_valid & (restamp_bank == bank[1:0]);
      lane_here = bank_write_9[bank] & ~hold;
      lane_value = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_value = lane_value | (lanes_result[32 * lane +: 32] & {32{bank_lane_9[bank][lane]}});
      end
      bank_wen[bank] = restamp_here | lane_here | host_write_go[bank];
      bank_waddr[bank] = (restamp_word & {7{restamp_here}})
                         | (bank_waddr_9[bank] & {7{lane_here}})
                         | (host_addr[6:0] & {7{host_write_go[bank]}});
      bank_wdata[bank] = (restamp_data & {64{restamp_here}})
                         | ({lane_value, lane_value} & {64{lane_here}})
                         | (host_wdata & {64{host_write_go[bank]}});
      bank_wmask[bank] = {{32{~lane_here | bank_upper_9[bank]}}, {32{~lane_here | ~bank_upper_9[bank]}}};
    end
  end

  // factor banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_fact u_bank (
      .clk   (clk),
      .ren   (bank_ren[bank]),
      .raddr (bank_addr_3[bank]),
      .rdata (bank_data[64 * bank +: 64]),
      .wen   (bank_wen[bank]),
      .waddr (bank_waddr[bank]),
      .wdata (bank_wdata[bank]),
      .wmask (bank_wmask[bank])
    );
  end

  // answer the host a cycle after its access
  always_ff @(posedge clk) begin
    if (core_rst) begin
      host_busy <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      host_ack <= (host_read_3 & ~hold) | (|host_write_go);
      if (host_ack) begin
        host_busy <= 1'b0;
      end else if ((|host_read_go) || (|host_write_go)) begin
        host_busy <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_read_3) begin
      host_ack_bank <= host_bank_3;
    end
  end

  assign host_ack_fact = host_ack;
  assign host_rdata_fact = bank_data[64 * host_ack_bank +: 64];

  // broadcast buffer, written by any lane
  always_comb begin
    for (int entry = 0; entry < BROADCASTS; entry++) begin
      broadcast_bus[entry] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        broadcast_bus[entry] = broadcast_bus[entry]
                               | (lanes_result[32 * lane +: 32] & {32{broadcast_lane_9[entry][lane]}});
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_broadcast_slot
    for (genvar entry = 0; entry < BROADCASTS; entry++) begin : g_entry
      logic entry_clk;
      logic [31:0] value;

      clk_gate u_entry_gate (
        .clk         (clk),
        .enable      (broadcast_write_9[slot][entry] & ~hold),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= broadcast_bus[entry];
      end

      assign broadcast[slot][entry] = value;
    end
  end

  // show the lanes the entries of the slot in cycle 3
  always_comb begin
    for (int entry = 0; entry < BROADCASTS; entry++) begin
      broadcast_view[32 * entry +: 32] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        broadcast_view[32 * entry +: 32] = broadcast_view[32 * entry +: 32]
                                           | (broadcast[slot][entry] & {32{slot_select_3[slot]}});
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      recip_view[32 * parity +: 32] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        recip_view[32 * parity +: 32] = recip_view[32 * parity +: 32]
                                        | (recip[slot][parity] & {32{slot_select_3[slot]}});
      end
    end
  end

  // reciprocal of the pivot
  always_comb begin
    pivot_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pivot_value = pivot_value | (lanes_result[32 * lane +: 32] & {32{pivot_lane_9[lane]}});
    end
  end

  pivot_recip u_recip (
    .clk             (clk),
    .core_rst        (core_rst),
    .hold            (hold),
    .in_valid        (pivot_9 & ~hold),
    .in_slot         (pivot_slot_9),
    .in_parity       (pivot_parity_9),
    .in_value        (pivot_value),
    .out_valid       (recip_valid),
    .out_slot        (recip_slot),
    .out_parity      (recip_parity),
    .out_value       (recip_value),
    .flag_zero_pivot (recip_zero),
    .flag_nan        (recip_nan)
  );

  // Follow the pivots through the unit, so that the lanes know one cycle
  // ahead which reciprocal leaves next.
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      recip_track_valid <= '0;
    end else begin
      recip_track_valid <= {recip_track_valid[RECIP_LATENCY-2:0], pivot_9};
    end
  end

  always_ff @(posedge pipe_clk) begin
    recip_track[0] <= {pivot_slot_9, pivot_parity_9};
    for (int stage = 1; stage < RECIP_LATENCY; stage++) begin
      recip_track[stage] <= recip_track[stage - 1];
    end
  end

  assign recip_next_valid = recip_track_valid[RECIP_LATENCY - 2];
  assign recip_next_slot = recip_track[RECIP_LATENCY - 2][2:1];
  assign recip_next_parity = recip_track[RECIP_LATENCY - 2][0];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_recip_slot
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic recip_clk;
      logic [31:0] value;

      clk_gate u_recip_gate (
        .clk         (clk),
        .enable      (recip_valid & ~hold & (recip_slot == slot) & (recip_parity == parity)),
        .test_enable (test_enable),
        .gated_clk   (recip_clk)
      );

      always_ff @(posedge recip_clk) begin
        value <= recip_value;
      end

      assign recip[slot][parity] = value;
    end
  end

  // capture to the curve search and the history unit
  assign cap_valid = capture_9 & ~hold;
  assign cap_slot = capture_slot_9;
  assign cap_index = capture_index_9;

  always_comb begin
    cap_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      cap_value = cap_value | (lanes_result[32 * lane +: 32] & {32{capture_lane_9[lane]}});
    end
  end

  // flags
  always_ff @(posedge clk) begin
    if (core_rst) begin
      flag_nan <= 1'b0;
      flag_inf <= 1'b0;
      flag_zero_pivot <= 1'b0;
    end else begin
      flag_nan <= (|lanes_flag_nan) | (recip_nan & recip_valid & ~hold);
      flag_inf <= |lanes_flag_inf;
      flag_zero_pivot <= recip_zero & recip_valid & ~hold;
    end
  end

  // summarize the writes of the word in cycle 2
  always_comb begin
    writes_2 = '0;
    writes_2.valid = valid_2;
    writes_2.slot = slot_2;
    for (int lane = 0; lane < LANES; lane++) begin
      if (live_2[lane]) begin
        if (writes_bank(op_2[lane])) begin
          writes_2.bank[op_2[lane].bank] = 1'b1;
          writes_2.bank_word[op_2[lane].bank] = op_2[lane].addr[5:1];
          writes_2.bank_half[op_2[lane].bank] = written_half(op_2[lane]);
        end
        if (writes_broadcast(op_2[lane])) begin
          writes_2.broadcast[op_2[lane].dsel] = 1'b1;
        end
        if (writes_lane_reg(op_2[lane])) begin
          writes_2.lane_reg[lane][op_2[lane].dsel[1:0]] = 1'b1;
        end
        if (op_2[lane].flag == FLAG_PIVOT0) begin
          writes_2.pivot[0] = 1'b1;
        end
        if (op_2[lane].flag == FLAG_PIVOT1) begin
          writes_2.pivot[1] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int distance = 0; distance < HISTORY_DEPTH; distance++) begin
        history[distance] <= '0;
      end
    end else if (!hold) begin
      history[0] <= writes_2;
      for (int distance = 1; distance < HISTORY_DEPTH; distance++) begin
        history[distance] <= history[distance - 1];
      end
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

  // check that no op reads what a recent op of its slot still writes
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst && !hold) begin
      for (int distance = 1; distance <= HISTORY_DEPTH; distance++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          op_t op;
          word_writes_t older;
          logic [4:0] selects [2];
          op = op_2[lane];
          older = history[distance - 1];
          selects[0] = op.xsel;
          selects[1] = op.ysel;
          if (live_2[lane] && older.valid && older.slot == slot_2) begin
            if (distance < DEPENDENT_DISTANCE) begin
              assert (op.hist || !older.bank[op.bank] || older.bank_word[op.bank] != op.addr[5:1]
                      || older.bank_half[op.bank] != op.addr[0])
                else $error("slot %0d lane %0d reads bank %0d word %0d at distance %0d from its write",
                            slot_2, lane, op.bank, op.addr[5:1], distance);
              for (int operand = 0; operand < 2; operand++) begin
                assert (!(selects[operand] < SEL_LREG0 && older.broadcast[selects[operand][3:0]]))
                  else $error("slot %0d lane %0d reads broadcast %0d at distance %0d from its write",
                              slot_2, lane, selects[operand], distance);
                assert (!(selects[operand] >= SEL_LREG0 && selects[operand] < SEL_LREG0 + 5'(LANE_REGS)
                          && older.lane_reg[lane][selects[operand][1:0]]))
                  else $error("slot %0d lane %0d reads lane register %0d at distance %0d from its write",
                              slot_2, lane, selects[operand][1:0], distance);
              end
            end
            for (int operand = 0; operand < 2; operand++) begin
              assert (!(selects[operand] == SEL_RECIP0 && older.pivot[0])
                      && !(selects[operand] == SEL_RECIP1 && older.pivot[1]))
                else $error("slot %0d lane %0d reads a reciprocal at distance %0d from its pivot",
                            slot_2, lane, distance);
            end
          end
        end
      end
    end
  end

  // the tracked pivots must leave with the unit's output
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      assert (recip_valid == recip_track_valid[RECIP_LATENCY - 1])
        else $error("reciprocal unit out of step with its pivots");
      assert (!recip_valid || {recip_slot, recip_parity} == recip_track[RECIP_LATENCY - 1])
        else $error("reciprocal unit returned slot %0d parity %0d out of order", recip_slot, recip_parity);
    end
  end

endmodule
