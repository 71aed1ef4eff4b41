// History banks and history update

module hist_update
  import xfmr_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_enable,

  input  logic [31:0] act_sat_mask,
  input  logic [63:0] act_lin_mask,
  input  logic [23:0] act_term_mask,
  input  logic [3:0]  active_set,

  input  logic        hist_start,
  input  logic [1:0]  hist_start_slot,
  output logic        history_done,
  output logic [1:0]  history_done_slot,

  input  logic        cap_valid,
  input  logic [1:0]  cap_slot,
  input  logic [6:0]  cap_index,
  input  logic [31:0] cap_value,

  input  logic        lane_hist_rd_valid,
  input  logic [1:0]  lane_hist_rd_slot,
  input  logic [5:0]  lane_hist_rd_word,
  output logic [63:0] lane_hist_rd_data,

  input  logic        norton_rd_valid,
  input  logic [1:0]  norton_rd_slot,
  input  logic [5:0]  norton_rd_word,
  output logic [63:0] norton_rd_data,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [2:0]  host_target,
  input  logic [1:0]  host_index,
  input  logic [8:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic        host_ack_hist,
  output logic [63:0] host_rdata_hist,

  output logic        flag_nan,
  output logic        flag_inf
);

  localparam logic [2:0] TARGET_HISTORY = 3'd2;

  localparam logic [31:0] FP_TWO = 32'h4000_0000;

  // kinds of program items
  localparam logic [1:0] ITEM_SAT = 2'd0;
  localparam logic [1:0] ITEM_LIN = 2'd1;
  localparam logic [1:0] ITEM_TERM = 2'd2;

  // work list positions: saturable branches, then linear records, then terminals
  localparam int WORK_LIN = SAT_BRANCHES;
  localparam int WORK_TERM = SAT_BRANCHES + RECORDS;
  localparam int WORK_BITS = SAT_BRANCHES + RECORDS + TERMINALS;

  // one item of the history program
  typedef struct packed {
    logic [1:0] kind;
    logic term_on;
    logic term_high;
    logic [5:0] word_a;
    logic [5:0] word_b;
    logic [5:0] dest_word;
    logic dest_high;
  } item_t;

  // an FMA in flight and where its result goes
  typedef struct packed {
    logic first_of_lin;
    logic [5:0] word;
    logic high;
  } tag_t;

  // a linear record waiting for its second FMA
  typedef struct packed {
    logic [5:0] word;
    logic [31:0] conductance;
    logic [31:0] voltage;
  } lin_t;

  logic [63:0] bank_rdata [CONTEXTS];

  // word 16 + 2r, or 17 + 2r for the second word of record r
  function automatic logic [5:0] record_word(input logic [3:0] record, input logic second);
    return 6'(HIST_RECORD) + {1'b0, record, second};
  endfunction

  // program control

  logic [3:0] pending;
  logic running;
  logic phase;
  logic [1:0] program_slot;
  logic [WORK_BITS-1:0] work;
  logic [TERMINALS-1:0] terms_on;
  item_t item_read;
  item_t item_data;
  logic item_read_valid;
  logic item_data_valid;
  tag_t tag_op;
  tag_t tag_1;
  tag_t tag_2;
  tag_t tag_3;
  tag_t tag_4;
  logic [4:0] tag_valid;
  lin_t lin_1;
  lin_t lin_2;
  logic lin_1_valid;
  logic lin_2_valid;
  logic program_wrote;

  // pick the lowest pending slot
  logic [1:0] start_slot;
  logic start;

  always_comb begin
    start_slot = 2'd0;
    for (int slot = CONTEXTS - 1; slot >= 0; slot--) begin
      if (pending[slot]) begin
        start_slot = 2'(slot);
      end
    end
  end

  assign start = !running && (pending != 4'd0);

  // build the work list of the starting slot
  logic [SAT_BRANCHES-1:0] start_sat;
  logic [RECORDS-1:0] start_lin;
  logic [WORK_BITS-1:0] start_work;

  assign start_sat = act_sat_mask[SAT_BRANCHES * start_slot +: SAT_BRANCHES];
  assign start_lin = act_lin_mask[RECORDS * start_slot +: RECORDS];
  assign start_work = {{TERMINALS{1'b1}}, start_lin & ~RECORDS'(start_sat), start_sat};

  // take the next item off the work list
  logic [4:0] position;
  logic work_left;
  item_t next_item;

  always_comb begin
    position = 5'd0;
    for (int bit_index = WORK_BITS - 1; bit_index >= 0; bit_index--) begin
      if (work[bit_index]) begin
        position = 5'(bit_index);
      end
    end
  end

  assign work_left = work != '0;

  always_comb begin
    logic [3:0] record;
    logic [2:0] terminal;
    logic [7:0] terms_padded;
    terms_padded = 8'(terms_on);
    record = 4'(position);
    terminal = 3'(position - 5'(WORK_TERM));
    next_item = '0;
    if (position < 5'(WORK_LIN)) begin
      next_item.kind = ITEM_SAT;
      next_item.word_a = record_word(record, 1'b0);
      next_item.word_b = record_word(record, 1'b1);
      next_item.dest_word = record_word(record, 1'b0);
      next_item.dest_high = 1'b1;
    end else if (position < 5'(WORK_TERM)) begin
      record = 4'(position - 5'(WORK_LIN));
      next_item.kind = ITEM_LIN;
      next_item.word_a = record_word(record, 1'b0);
      next_item.word_b = record_word(record, 1'b1);
      next_item.dest_word = record_word(record, 1'b1);
      next_item.dest_high = 1'b1;
    end else begin
      next_item.kind = ITEM_TERM;
      next_item.term_on = terms_padded[terminal];
      next_item.term_high = terminal[0];
      next_item.word_a = 6'(HIST_TERM_G) + {4'd0, terminal[2:1]};
      next_item.word_b = 6'(HIST_TERM_X) + {4'd0, terminal[2:1]};
      next_item.dest_word = 6'(HIST_NORTON_I) + {4'd0, terminal[2:1]};
      next_item.dest_high = terminal[0];
    end
  end

  // nothing left in flight
  logic program_empty;

  assign program_empty = !work_left && !item_read_valid && !item_data_valid && (tag_valid == 5'd0)
                         && !lin_1_valid && !lin_2_valid && !program_wrote;

  // Every item is a beat of two cycles. Phase 0 reads word A and phase 1
  // word B. The FMA takes the item's own op at the end of the next phase 0,
  // and the second op of the linear record two beats back at phase 1, which
  // is when that record's first result leaves the FMA.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending <= 4'd0;
      running <= 1'b0;
      phase <= 1'b0;
      work <= '0;
      item_read_valid <= 1'b0;
      item_data_valid <= 1'b0;
      history_done <= 1'b0;
    end else begin
      history_done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        phase <= 1'b1;
        work <= start_work;
      end else if (running) begin
        phase <= !phase;
        if (phase) begin
          item_read_valid <= work_left;
          item_data_valid <= item_read_valid;
          work[position] <= 1'b0;
        end
        if (program_empty) begin
          running <= 1'b0;
          history_done <= 1'b1;
        end
      end
      if (start) begin
        pending[start_slot] <= 1'b0;
      end
      if (hist_start) begin
        pending[hist_start_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && phase) begin
      item_read <= next_item;
      item_data <= item_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      program_slot <= start_slot;
      terms_on <= act_term_mask[TERMINALS * start_slot +: TERMINALS];
    end
  end

  assign history_done_slot = program_slot;

  // operands

  logic [63:0] program_rdata;
  logic [63:0] word_a;
  logic word_a_clk;

  assign program_rdata = bank_rdata[program_slot];

  clk_gate u_gate_word_a (
    .clk         (clk),
    .enable      (running && phase && item_read_valid),
    .test_enable (test_enable),
    .gated_clk   (word_a_clk)
  );

  always_ff @(posedge word_a_clk) begin
    word_a <= program_rdata;
  end

  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic fma_neg_product;
  logic fma_neg_addend;
  logic [31:0] fma_result;
  logic fma_nan;
  logic fma_inf;
  logic load_primary;
  logic load_secondary;
  logic operand_clk;

  assign load_primary = running && !phase && item_data_valid;
  assign load_secondary = running && phase && lin_2_valid;

  clk_gate u_gate_operands (
    .clk         (clk),
    .enable      (load_primary || load_secondary),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    fma_neg_product <= 1'b0;
    fma_neg_addend <= 1'b0;
    if (load_secondary) begin
      fma_a <= lin_2.conductance;
      fma_b <= lin_2.voltage;
      fma_c <= fma_result;
    end else begin
      case (item_data.kind)
        ITEM_SAT: begin
          fma_a <= FP_TWO;
          fma_b <= program_rdata[31:0];
          fma_c <= word_a[63:32];
          fma_neg_addend <= 1'b1;
        end
        ITEM_LIN: begin
          fma_a <= word_a[31:0];
          fma_b <= program_rdata[31:0];
          fma_c <= word_a[63:32];
        end
        default: begin
          fma_a <= '0;
          fma_b <= '0;
          fma_c <= '0;
          if (item_data.term_on) begin
            fma_a <= item_data.term_high ? word_a[63:32] : word_a[31:0];
            fma_b <= item_data.term_high ? program_rdata[63:32] : program_rdata[31:0];
            fma_neg_product <= 1'b1;
          end
        end
      endcase
    end
  end

  // FMA and its tags

  fp_fma u_fma (
    .clk         (clk),
    .enable      (running),
    .a           (fma_a),
    .b           (fma_b),
    .c           (fma_c),
    .neg_product (fma_neg_product),
    .neg_addend  (fma_neg_addend),
    .result      (fma_result),
    .flag_nan    (fma_nan),
    .flag_inf    (fma_inf)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tag_valid <= 5'd0;
      lin_1_valid <= 1'b0;
      lin_2_valid <= 1'b0;
    end else if (running) begin
      tag_valid[4:1] <= tag_valid[3:0];
      if (phase) begin
        tag_valid[0] <= lin_2_valid;
        lin_1_valid <= tag_valid[0] && tag_op.first_of_lin;
        lin_2_valid <= lin_1_valid;
      end else begin
        tag_valid[0] <= item_data_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      tag_1 <= tag_op;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_4 <= tag_3;
      if (phase) begin
        tag_op.first_of_lin <= 1'b0;
        tag_op.word <= lin_2.word;
        tag_op.high <= 1'b1;
      end else begin
        tag_op.first_of_lin <= item_data.kind == ITEM_LIN;
        tag_op.word <= item_data.dest_word;
        tag_op.high <= item_data.dest_high;
      end
    end
  end

  // keep the operands of each linear record for its second op
  logic lin_clk;

  clk_gate u_gate_lin (
    .clk         (clk),
    .enable      (running && phase),
    .test_enable (test_enable),
    .gated_clk   (lin_clk)
  );

  always_ff @(posedge lin_clk) begin
    lin_1.word <= {tag_op.word[5:1], 1'b0};
    lin_1.conductance <= fma_a;
    lin_1.voltage <= fma_b;
    lin_2 <= lin_1;
  end

  // report NaN and infinity of the program's own results
  always_ff @(posedge clk) begin
    if (core_rst) begin
      flag_nan <= 1'b0;
      flag_inf <= 1'b0;
    end else begin
      flag_nan <= running && tag_valid[4] && fma_nan;
      flag_inf <= running && tag_valid[4] && fma_inf;
    end
  end

  // read ports

  logic host_busy;
  logic host_free;
  logic take_host_read;
  logic take_host_write;
  logic program_reading;
  logic [5:0] program_word;
  logic [5:0] lane_word;
  logic [3:0] lane_hit;
  logic [3:0] norton_hit;
  logic [3:0] program_read_hit;
  logic [3:0] host_read_hit;
  logic [3:0] bank_ren;
  logic [5:0] bank_raddr [CONTEXTS];

  assign host_free = host_req && !host_busy && (host_target == TARGET_HISTORY);

  assign program_reading = running && item_read_valid;
  assign program_word = phase ? item_read.word_b : item_read.word_a;

  // translate voltage words 0 to 2 into the slot's active set
  always_comb begin
    lane_word = lane_hist_rd_word;
    if (lane_hist_rd_word < 6'(HIST_VOLT_SET1) && active_set[lane_hist_rd_slot]) begin
      lane_word = lane_hist_rd_word + 6'(HIST_VOLT_SET1);
    end
  end

  always_comb begin
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      lane_hit[slot] = lane_hist_rd_valid && (lane_hist_rd_slot == 2'(slot));
      norton_hit[slot] = norton_rd_valid && (norton_rd_slot == 2'(slot));
      program_read_hit[slot] = program_reading && (program_slot == 2'(slot));
    end
  end

  assign take_host_read = host_free && !host_we
                          && !lane_hit[host_index] && !norton_hit[host_index] && !program_read_hit[host_index];

  // Lane and Norton reads are answered in the next cycle, so their addresses
  // reach the read pins through this mux and not through a register.
  always_comb begin
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      host_read_hit[slot] = take_host_read && (host_index == 2'(slot));
      bank_ren[slot] = lane_hit[slot] || norton_hit[slot] || program_read_hit[slot] || host_read_hit[slot];
      if (lane_hit[slot]) begin
        bank_raddr[slot] = lane_word;
      end else if (norton_hit[slot]) begin
        bank_raddr[slot] = norton_rd_word;
      end else if (program_read_hit[slot]) begin
        bank_raddr[slot] = program_word;
      end else begin
        bank_raddr[slot] = host_addr[5:0];
      end
    end
  end

  // steer the returned words
  logic [1:0] lane_slot_1;
  logic [1:0] norton_slot_1;

  always_ff @(posedge clk) begin
    if (lane_hist_rd_valid) begin
      lane_slot_1 <= lane_hist_rd_slot;
    end
    if (norton_rd_valid) begin
      norton_slot_1 <= norton_rd_slot;
    end
  end

  assign lane_hist_rd_data = bank_rdata[lane_slot_1];
  assign norton_rd_data = bank_rdata[norton_slot_1];

  // write ports

  logic capture_write;
  logic [5:0] capture_word;
  logic capture_high;
  logic [3:0] capture_hit;
  logic [3:0] program_write_hit;
  logic [3:0] host_write_hit;

  // Index 16 + k writes the node voltage of terminal k. Indexes of 22 and
  // above break the op rules and write nothing.
  assign capture_write = cap_valid && (cap_index < 7'(CAPTURE_TERMINAL + TERMINALS));
  assign capture_high = cap_index[4] && cap_index[0];

  always_comb begin
    if (cap_index[4]) begin
      capture_word = 6'(HIST_TERM_X) + {4'd0, cap_index[2:1]};
    end else begin
      capture_word = record_word(cap_index[3:0], 1'b1);
    end
  end

  always_comb begin
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      capture_hit[slot] = capture_write && (cap_slot == 2'(slot));
      program_write_hit[slot] = running && tag_valid[4] && (program_slot == 2'(slot));
    end
  end

  assign take_host_write = host_free && host_we && !capture_hit[host_index] && !program_write_hit[host_index];

  always_comb begin
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      host_write_hit[slot] = take_host_write && (host_index == 2'(slot));
    end
  end

  // write pins of each bank, loaded one cycle ahead of the write
  logic [3:0] bank_wen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_wen <= 4'd0;
      program_wrote <= 1'b0;
    end else begin
      bank_wen <= capture_hit | program_write_hit | host_write_hit;
      program_wrote <= running && tag_valid[4];
    end
  end

  for (genvar slot = 0; slot < CONTEXTS; slot++) begin : g_bank
    logic [5:0] waddr;
    logic [63:0] wdata;
    logic [1:0] halves;
    logic write_clk;

    clk_gate u_gate_write (
      .clk         (clk),
      .enable      (capture_hit[slot] || program_write_hit[slot] || host_write_hit[slot]),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (capture_hit[slot]) begin
        waddr <= capture_word;
        wdata <= {cap_value, cap_value};
        halves <= {capture_high, !capture_high};
      end else if (program_write_hit[slot]) begin
        waddr <= tag_4.word;
        wdata <= {fma_result, fma_result};
        halves <= {tag_4.high, !tag_4.high};
      end else begin
        waddr <= host_addr[5:0];
        wdata <= host_wdata;
        halves <= 2'b11;
      end
    end

    sram_hist u_bank (
      .clk   (clk),
      .ren   (bank_ren[slot]),
      .raddr (bank_raddr[slot]),
      .rdata (bank_rdata[slot]),
      .wen   (bank_wen[slot]),
      .waddr (waddr),
      .wdata (wdata),
      .wmask ({{32{halves[1]}}, {32{halves[0]}}})
    );
  end

  // host port

  logic host_taken;
  logic host_read_1;
  logic host_rdata_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      host_busy <= 1'b0;
      host_taken <= 1'b0;
      host_read_1 <= 1'b0;
      host_ack_hist <= 1'b0;
    end else begin
      if (take_host_read || take_host_write) begin
        host_busy <= 1'b1;
      end else if (host_ack_hist) begin
        host_busy <= 1'b0;
      end
      host_taken <= take_host_read || take_host_write;
      host_read_1 <= take_host_read;
      host_ack_hist <= host_taken;
    end
  end

  clk_gate u_gate_host_rdata (
    .clk         (clk),
    .enable      (host_read_1),
    .test_enable (test_enable),
    .gated_clk   (host_rdata_clk)
  );

  always_ff @(posedge host_rdata_clk) begin
    host_rdata_hist <= bank_rdata[host_index];
  end

  // checks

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

  // The slot state keeps the lanes, norton_out and the program on separate
  // banks, and captures away from a bank that the program writes.
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      assert ((program_read_hit & (lane_hit | norton_hit)) == 4'd0)
        else $error("hist_update: a lane or Norton read met the history program on bank %0d", program_slot);
      assert ((program_write_hit & capture_hit) == 4'd0)
        else $error("hist_update: a capture met a history program write on bank %0d", program_slot);
      assert (!(hist_start && (pending[hist_start_slot] || (running && program_slot == hist_start_slot))))
        else $error("hist_update: history start for slot %0d, which is already queued", hist_start_slot);
    end
  end

endmodule
