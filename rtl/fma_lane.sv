// FMA lane

module fma_lane
  import xfmr_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                test_enable,
  input  logic                hold,

  // schedule word, cycle 1
  input  logic [127:0]        sched_word,
  input  logic                sched_valid,
  input  logic [1:0]          sched_slot,

  // register operands of the slot in cycle 3
  input  logic [511:0]        broadcast_view,
  input  logic [63:0]         recip_view,

  // bank operands in cycle 4
  input  logic [255:0]        bank_data,
  input  logic [63:0]         hist_data,

  // reciprocal leaving the unit, and the one a cycle behind it
  input  logic                recip_valid,
  input  logic [1:0]          recip_slot,
  input  logic                recip_parity,
  input  logic [31:0]         recip_value,
  input  logic                recip_next_valid,
  input  logic [1:0]          recip_next_slot,
  input  logic                recip_next_parity,

  // writes of every lane, cycles 8 and 9
  input  logic [LANES-1:0]    lanes_next_write_valid,
  input  logic [2*LANES-1:0]  lanes_next_write_slot,
  input  logic [32*LANES-1:0] lanes_next_write_op,
  input  logic [LANES-1:0]    lanes_write_valid,
  input  logic [2*LANES-1:0]  lanes_write_slot,
  input  logic [32*LANES-1:0] lanes_write_op,
  input  logic [32*LANES-1:0] lanes_result,
  input  logic [32*LANES-1:0] lanes_last_result,

  // this lane's writes
  output logic                next_write_valid,
  output logic [1:0]          next_write_slot,
  output logic [31:0]         next_write_op,
  output logic                write_valid,
  output logic [1:0]          write_slot,
  output logic [31:0]         write_op,
  output logic [31:0]         result,
  output logic [31:0]         last_result,
  output logic                flag_nan,
  output logic                flag_inf
);

  localparam int SLOTS = CONTEXTS;
  localparam int LANE_ENTRIES = SLOTS * LANE_REGS;
  localparam int BANK_SOURCES = 10;
  localparam logic [31:0] VALUE_ONE = 32'h3F80_0000;
  localparam logic [31:0] VALUE_TWO = 32'h4000_0000;

  // the fields an op still needs once its operands are read
  typedef struct packed {
    logic hist;
    logic [1:0] bank;
    logic [5:0] addr;
    logic [2:0] dest;
    logic [3:0] dsel;
    logic [1:0] flag;
  } write_fields_t;

  // register operand selects, one-hot
  typedef struct packed {
    logic [BROADCASTS-1:0] broadcast;
    logic [LANE_ENTRIES-1:0] lane_reg;
    logic [1:0] recip;
    logic one;
    logic two;
  } select_t;

  logic pipe_clk;

  // stage 2
  logic valid_2;
  logic [1:0] slot_2;
  op_t op_2;
  logic live_2;
  select_t x_select_2;
  select_t y_select_2;

  // stage 3
  logic live_3;
  logic [1:0] slot_3;
  write_fields_t fields_3;
  logic bank_is_a_3;
  logic neg_3;
  select_t x_select_3;
  select_t y_select_3;
  logic [3:0] x_entry_3;
  logic [3:0] y_entry_3;
  logic [1:0] x_reg_3;
  logic [1:0] y_reg_3;
  logic x_broadcast_3;
  logic y_broadcast_3;
  logic x_lane_reg_3;
  logic y_lane_reg_3;

  // cycle 3 reads and compares
  logic [31:0] x_read;
  logic [31:0] y_read;
  logic [31:0] x_value;
  logic [31:0] y_value;
  logic [LANES-1:0] x_now_match;
  logic [LANES-1:0] y_now_match;
  logic [LANES-1:0] x_next_match;
  logic [LANES-1:0] y_next_match;
  logic x_recip_now;
  logic y_recip_now;
  logic x_recip_next;
  logic y_recip_next;
  logic [LANES-1:0] bank_next_match;
  logic [LANES-1:0] bank_now_match;
  logic [BANK_SOURCES-1:0] bank_source;

  // stage 4
  logic live_4;
  logic [1:0] slot_4;
  write_fields_t fields_4;
  logic bank_is_a_4;
  logic neg_4;
  logic [31:0] x_held_4;
  logic [31:0] y_held_4;
  logic x_keep_4;
  logic y_keep_4;
  logic [LANES-1:0] x_forward_4;
  logic [LANES-1:0] y_forward_4;
  logic x_recip_4;
  logic y_recip_4;
  logic [BANK_SOURCES-1:0] bank_source_4;
  logic [LANES-1:0] bank_result_4;
  logic [LANES-1:0] bank_last_4;
  logic [31:0] x_operand;
  logic [31:0] y_operand;
  logic [31:0] bank_operand;

  // stages 5 to 9
  logic live_5;
  logic live_6;
  logic live_7;
  logic live_8;
  logic live_9;
  logic [1:0] slot_5;
  logic [1:0] slot_6;
  logic [1:0] slot_7;
  logic [1:0] slot_8;
  logic [1:0] slot_9;
  write_fields_t fields_5;
  write_fields_t fields_6;
  write_fields_t fields_7;
  write_fields_t fields_8;
  write_fields_t fields_9;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic negate;
  logic fma_nan;
  logic fma_inf;
  logic [LANE_ENTRIES-1:0] lane_reg_write_9;

  logic [31:0] lane_reg [LANE_ENTRIES];

  // decode one operand select code
  function automatic select_t decode_select(input logic [4:0] code, input logic [1:0] slot);
    select_t select;
    select = '0;
    if (code < SEL_LREG0) begin
      select.broadcast[code[3:0]] = 1'b1;
    end
    if (code >= SEL_LREG0 && code < SEL_LREG0 + 5'(LANE_REGS)) begin
      select.lane_reg[LANE_REGS * slot + 32'(code[1:0])] = 1'b1;
    end
    select.recip[0] = code == SEL_RECIP0;
    select.recip[1] = code == SEL_RECIP1;
    select.one = code == SEL_ONE;
    select.two = code == SEL_TWO;
    return select;
  endfunction

  // keep only the fields used after the operand read
  function automatic write_fields_t write_fields(input op_t op);
    write_fields_t fields;
    fields.hist = op.hist;
    fields.bank = op.bank;
    fields.addr = op.addr[5:0];
    fields.dest = op.dest;
    fields.dsel = op.dsel;
    fields.flag = op.flag;
    return fields;
  endfunction

  function automatic op_t write_op_of(input write_fields_t fields);
    op_t op;
    op = '0;
    op.hist = fields.hist;
    op.bank = fields.bank;
    op.addr = {1'b0, fields.addr};
    op.dest = fields.dest;
    op.dsel = fields.dsel;
    op.flag = fields.flag;
    return op;
  endfunction

  // what another op writes, from its op fields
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

  // stage 2, the word next to the lane
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= sched_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    op_2 <= op_t'(sched_word[32 * LANE +: 32]);
    slot_2 <= sched_slot;
  end

  assign live_2 = valid_2 && (op_2.dest != DEST_NONE || op_2.flag != FLAG_NONE);
  assign x_select_2 = decode_select(op_2.xsel, slot_2);
  assign y_select_2 = decode_select(op_2.ysel, slot_2);

  // stage 3, register read
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      live_3 <= 1'b0;
    end else begin
      live_3 <= live_2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    slot_3 <= slot_2;
    fields_3 <= write_fields(op_2);
    bank_is_a_3 <= op_2.bank_is_a;
    neg_3 <= op_2.neg;
    x_select_3 <= x_select_2;
    y_select_3 <= y_select_2;
    x_entry_3 <= op_2.xsel[3:0];
    y_entry_3 <= op_2.ysel[3:0];
    x_reg_3 <= op_2.xsel[1:0];
    y_reg_3 <= op_2.ysel[1:0];
    x_broadcast_3 <= op_2.xsel < SEL_LREG0;
    y_broadcast_3 <= op_2.ysel < SEL_LREG0;
    x_lane_reg_3 <= op_2.xsel >= SEL_LREG0 && op_2.xsel < SEL_LREG0 + 5'(LANE_REGS);
    y_lane_reg_3 <= op_2.ysel >= SEL_LREG0 && op_2.ysel < SEL_LREG0 + 5'(LANE_REGS);
  end

  // read the register operands
  always_comb begin
    x_read = '0;
    y_read = '0;
    for (int entry = 0; entry < BROADCASTS; entry++) begin
      x_read = x_read | (broadcast_view[32 * entry +: 32] & {32{x_select_3.broadcast[entry]}});
      y_read = y_read | (broadcast_view[32 * entry +: 32] & {32{y_select_3.broadcast[entry]}});
    end
    for (int entry = 0; entry < LANE_ENTRIES; entry++) begin
      x_read = x_read | (lane_reg[entry] & {32{x_select_3.lane_reg[entry]}});
      y_read = y_read | (lane_reg[entry] & {32{y_select_3.lane_reg[entry]}});
    end
    for (int parity = 0; parity < 2; parity++) begin
      x_read = x_read | (recip_view[32 * parity +: 32] & {32{x_select_3.recip[parity]}});
      y_read = y_read | (recip_view[32 * parity +: 32] & {32{y_select_3.recip[parity]}});
    end
    x_read = x_read | (VALUE_ONE & {32{x_select_3.one}}) | (VALUE_TWO & {32{x_select_3.two}});
    y_read = y_read | (VALUE_ONE & {32{y_select_3.one}}) | (VALUE_TWO & {32{y_select_3.two}});
  end

  // Compare the reads with the ops in cycles 8 and 9. A write in this cycle
  // misses the register read and is taken from the write bus now, and a write
  // in the next cycle is taken from the write bus in cycle 4.
  always_comb begin
    op_t now_op;
    op_t next_op;
    logic now_slot_equal;
    logic next_slot_equal;
    for (int lane = 0; lane < LANES; lane++) begin
      now_op = op_t'(lanes_write_op[32 * lane +: 32]);
      next_op = op_t'(lanes_next_write_op[32 * lane +: 32]);
      now_slot_equal = lanes_write_valid[lane] && lanes_write_slot[2 * lane +: 2] == slot_3;
      next_slot_equal = lanes_next_write_valid[lane] && lanes_next_write_slot[2 * lane +: 2] == slot_3;

      x_now_match[lane] = now_slot_equal
                           && ((x_broadcast_3 && writes_broadcast(now_op) && now_op.dsel == x_entry_3)
                               || (lane == LANE && x_lane_reg_3 && writes_lane_reg(now_op)
                                   && now_op.dsel[1:0] == x_reg_3));
      y_now_match[lane] = now_slot_equal
                           && ((y_broadcast_3 && writes_broadcast(now_op) && now_op.dsel == y_entry_3)
                               || (lane == LANE && y_lane_reg_3 && writes_lane_reg(now_op)
                                   && now_op.dsel[1:0] == y_reg_3));
      x_next_match[lane] = next_slot_equal
                           && ((x_broadcast_3 && writes_broadcast(next_op) && next_op.dsel == x_entry_3)
                               || (lane == LANE && x_lane_reg_3 && writes_lane_reg(next_op)
                                   && next_op.dsel[1:0] == x_reg_3));
      y_next_match[lane] = next_slot_equal
                           && ((y_broadcast_3 && writes_broadcast(next_op) && next_op.dsel == y_entry_3)
                               || (lane == LANE && y_lane_reg_3 && writes_lane_reg(next_op)
                                   && next_op.dsel[1:0] == y_reg_3));

      bank_now_match[lane] = now_slot_equal && !fields_3.hist && writes_bank(now_op)
                              && now_op.bank == fields_3.bank && now_op.addr[5:1] == fields_3.addr[5:1]
                              && written_half(now_op) == fields_3.addr[0];
      bank_next_match[lane] = next_slot_equal && !fields_3.hist && writes_bank(next_op)
                              && next_op.bank == fields_3.bank && next_op.addr[5:1] == fields_3.addr[5:1]
                              && written_half(next_op) == fields_3.addr[0];
    end
  end

  // the reciprocal leaving now, and the one leaving next cycle
  assign x_recip_now = recip_valid && recip_slot == slot_3 && x_select_3.recip[recip_parity];
  assign y_recip_now = recip_valid && recip_slot == slot_3 && y_select_3.recip[recip_parity];
  assign x_recip_next = recip_next_valid && recip_next_slot == slot_3 && x_select_3.recip[recip_next_parity];
  assign y_recip_next = recip_next_valid && recip_next_slot == slot_3 && y_select_3.recip[recip_next_parity];

  // take a write of this cycle into the register operands
  always_comb begin
    x_value = x_read & {32{~(|x_now_match) & ~x_recip_now}};
    y_value = y_read & {32{~(|y_now_match) & ~y_recip_now}};
    for (int lane = 0; lane < LANES; lane++) begin
      x_value = x_value | (lanes_result[32 * lane +: 32] & {32{x_now_match[lane]}});
      y_value = y_value | (lanes_result[32 * lane +: 32] & {32{y_now_match[lane]}});
    end
    x_value = x_value | (recip_value & {32{x_recip_now}});
    y_value = y_value | (recip_value & {32{y_recip_now}});
  end

  // choose the bank operand source, newest write first
  always_comb begin
    logic forwarded;
    forwarded = (|bank_next_match) | (|bank_now_match);
    bank_source = '0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_source[2 * bank] = !forwarded && !fields_3.hist && fields_3.bank == bank[1:0] && !fields_3.addr[0];
      bank_source[2 * bank + 1] = !forwarded && !fields_3.hist && fields_3.bank == bank[1:0] && fields_3.addr[0];
    end
    bank_source[8] = fields_3.hist && !fields_3.addr[0];
    bank_source[9] = fields_3.hist && fields_3.addr[0];
  end

  // stage 4, bank data and operands
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      live_4 <= 1'b0;
    end else begin
      live_4 <= live_3;
    end
  end

  always_ff @(posedge pipe_clk) begin
    slot_4 <= slot_3;
    fields_4 <= fields_3;
    bank_is_a_4 <= bank_is_a_3;
    neg_4 <= neg_3;
    x_held_4 <= x_value;
    y_held_4 <= y_value;
    x_keep_4 <= ~(|x_next_match) & ~x_recip_next;
    y_keep_4 <= ~(|y_next_match) & ~y_recip_next;
    x_forward_4 <= x_next_match;
    y_forward_4 <= y_next_match;
    x_recip_4 <= x_recip_next;
    y_recip_4 <= y_recip_next;
    bank_source_4 <= bank_source;
    bank_result_4 <= bank_next_match;
    bank_last_4 <= bank_now_match & {LANES{~(|bank_next_match)}};
  end

  // take a write of this cycle into the operands
  always_comb begin
    x_operand = (x_held_4 & {32{x_keep_4}}) | (recip_value & {32{x_recip_4}});
    y_operand = (y_held_4 & {32{y_keep_4}}) | (recip_value & {32{y_recip_4}});
    bank_operand = (hist_data[31:0] & {32{bank_source_4[8]}}) | (hist_data[63:32] & {32{bank_source_4[9]}});
    for (int bank = 0; bank < 4; bank++) begin
      bank_operand = bank_operand
                     | (bank_data[64 * bank +: 32] & {32{bank_source_4[2 * bank]}})
                     | (bank_data[64 * bank + 32 +: 32] & {32{bank_source_4[2 * bank + 1]}});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      x_operand = x_operand | (lanes_result[32 * lane +: 32] & {32{x_forward_4[lane]}});
      y_operand = y_operand | (lanes_result[32 * lane +: 32] & {32{y_forward_4[lane]}});
      bank_operand = bank_operand
                     | (lanes_result[32 * lane +: 32] & {32{bank_result_4[lane]}})
                     | (lanes_last_result[32 * lane +: 32] & {32{bank_last_4[lane]}});
    end
  end

  // stage 5, FMA operands
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      live_5 <= 1'b0;
    end else begin
      live_5 <= live_4;
    end
  end

  always_ff @(posedge pipe_clk) begin
    slot_5 <= slot_4;
    fields_5 <= fields_4;
    operand_a <= bank_is_a_4 ? bank_operand : x_operand;
    operand_b <= bank_is_a_4 ? x_operand : y_operand;
    operand_c <= bank_is_a_4 ? y_operand : bank_operand;
    negate <= neg_4;
  end

  fp_fma u_fma (
    .clk         (clk),
    .enable      (~hold),
    .a           (operand_a),
    .b           (operand_b),
    .c           (operand_c),
    .neg_product (negate),
    .neg_addend  (1'b0),
    .result      (result),
    .flag_nan    (fma_nan),
    .flag_inf    (fma_inf)
  );

  // stages 6 to 9, the op beside the FMA
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      live_6 <= 1'b0;
      live_7 <= 1'b0;
      live_8 <= 1'b0;
      live_9 <= 1'b0;
    end else begin
      live_6 <= live_5;
      live_7 <= live_6;
      live_8 <= live_7;
      live_9 <= live_8;
    end
  end

  always_ff @(posedge pipe_clk) begin
    slot_6 <= slot_5;
    slot_7 <= slot_6;
    slot_8 <= slot_7;
    slot_9 <= slot_8;
    fields_6 <= fields_5;
    fields_7 <= fields_6;
    fields_8 <= fields_7;
    fields_9 <= fields_8;
  end

  assign next_write_valid = live_8;
  assign next_write_slot = slot_8;
  assign next_write_op = write_op_of(fields_8);
  assign write_valid = live_9;
  assign write_slot = slot_9;
  assign write_op = write_op_of(fields_9);

  // keep the write bus one cycle for the bank reads that just missed it
  always_ff @(posedge pipe_clk) begin
    last_result <= result;
  end

  // decode the lane register write a cycle early
  always_ff @(posedge pipe_clk) begin
    for (int entry = 0; entry < LANE_ENTRIES; entry++) begin
      lane_reg_write_9[entry] <= live_8 && writes_lane_reg(write_op_of(fields_8))
                                 && entry == LANE_REGS * slot_8 + 32'(fields_8.dsel[1:0]);
    end
  end

  // lane registers, one clock gate each
  for (genvar entry = 0; entry < LANE_ENTRIES; entry++) begin : g_lane_reg
    logic entry_clk;
    logic [31:0] value;

    clk_gate u_entry_gate (
      .clk         (clk),
      .enable      (lane_reg_write_9[entry] & ~hold),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= result;
    end

    assign lane_reg[entry] = value;
  end

  // flags of a written result
  assign flag_nan = live_9 & ~hold & fma_nan;
  assign flag_inf = live_9 & ~hold & fma_inf;

endmodule
