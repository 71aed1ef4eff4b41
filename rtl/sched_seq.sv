// Schedule sequencer

module sched_seq
  import xfmr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         hold,

  // step control
  input  logic         step_strobe,
  input  logic [3:0]   cfg_enable,
  input  logic [31:0]  cfg_sched_base,
  input  logic [31:0]  cfg_sat_mask,
  input  logic [63:0]  cfg_lin_mask,
  input  logic [23:0]  cfg_term_mask,
  output logic [31:0]  act_sat_mask,
  output logic [63:0]  act_lin_mask,
  output logic [23:0]  act_term_mask,
  output logic [3:0]   active_set,
  output logic [55:0]  step_tag,
  input  logic         volt_valid,
  input  logic [1:0]   volt_slot,
  input  logic [13:0]  volt_tag,
  output logic [3:0]   slot_busy,
  output logic [3:0]   volt_waiting,
  output logic [3:0]   strobe_pending,
  output logic         hist_start,
  output logic [1:0]   hist_start_slot,
  input  logic         history_done,
  input  logic [1:0]   history_done_slot,
  input  logic         norton_done,
  input  logic [1:0]   norton_done_slot,
  input  logic         seg_changed,
  input  logic [1:0]   seg_changed_slot,

  // counters and flags
  output logic [63:0]  cnt_steps,
  output logic [63:0]  cnt_nonconv,
  output logic [63:0]  cnt_late,
  output logic [63:0]  cnt_missed,
  output logic [47:0]  busy_cycles,
  output logic [31:0]  solves,
  output logic [31:0]  holds,
  output logic         flag_rule,

  // host port, schedule memory
  input  logic         host_req,
  input  logic         host_we,
  input  logic [2:0]   host_target,
  input  logic [8:0]   host_addr,
  input  logic [63:0]  host_wdata,
  output logic         host_ack_sched,
  output logic [63:0]  host_rdata_sched,

  // schedule word, cycle 1
  output logic [127:0] sched_word,
  output logic         sched_valid,
  output logic [1:0]   sched_slot
);

  localparam int SLOTS = CONTEXTS;
  localparam int COUNT_WIDTH = 11;
  localparam logic [2:0] TARGET_SCHED = 3'd4;

  localparam logic [2:0] SLOT_IDLE = 3'd0;
  localparam logic [2:0] SLOT_ISSUE = 3'd1;
  localparam logic [2:0] SLOT_END_WAIT = 3'd2;
  localparam logic [2:0] SLOT_HISTORY = 3'd3;
  localparam logic [2:0] SLOT_NORTON = 3'd4;

  // per-slot state
  logic [2:0] state [SLOTS];
  logic [7:0] base [SLOTS];
  logic [7:0] pc [SLOTS];
  logic [3:0] wait_count [SLOTS];
  logic [4:0] end_count [SLOTS];
  logic [COUNT_WIDTH-1:0] words [SLOTS];
  logic [1:0] solve_index [SLOTS];
  logic [13:0] tag_waiting [SLOTS];
  logic [SLOTS-1:0] due;
  logic [SLOTS-1:0] moved;
  logic [SLOTS-1:0] volt_ready;
  logic [SLOTS-1:0] pending;

  // issue choice
  logic [SLOTS*SLOTS-1:0] ahead;  // entry first * SLOTS + second, first < second
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] winner;
  logic [1:0] winner_slot;
  logic issue;
  logic [7:0] issue_addr;

  // step events
  logic strobe_sample;
  logic strobe_last;
  logic strobe_edge;
  logic [3:0] distance;
  logic [SLOTS-1:0] start;
  logic [SLOTS-1:0] distance_here;
  logic [SLOTS-1:0] decide;
  logic [SLOTS-1:0] moved_now;
  logic [SLOTS-1:0] again;
  logic [SLOTS-1:0] finish;
  logic [SLOTS-1:0] late;
  logic [SLOTS-1:0] missed;

  // schedule memory port
  logic memory_ce;
  logic memory_we;
  logic [7:0] memory_addr;
  logic [127:0] memory_wdata;
  logic [63:0] even_half;
  logic host_pending;
  logic host_read_upper;
  logic host_match;
  logic host_even_write;
  logic host_access;

  // counters
  logic [15:0] steps_count [SLOTS];
  logic [15:0] nonconv_count [SLOTS];
  logic [15:0] late_count [SLOTS];
  logic [15:0] missed_count [SLOTS];
  logic busy_last;
  logic decided_last;
  logic held_last;

  // schedule rules
  logic rule_bank_read;
  logic rule_hist_read;
  logic rule_bank_write;
  logic rule_broadcast;
  logic rule_flag;
  logic rule_distance;
  logic rule_select;
  logic rule_dest;
  logic rule_hist_dest;
  logic rule_capture;
  logic rule_any;

  // register the strobe at the boundary and find its rising edge
  always_ff @(posedge clk) begin
    if (core_rst) begin
      strobe_sample <= 1'b1;
      strobe_last <= 1'b1;
    end else begin
      strobe_sample <= step_strobe;
      strobe_last <= strobe_sample;
    end
  end

  assign strobe_edge = strobe_sample & ~strobe_last;

  // choose among due slots, fewest words plus the slot offset first, lowest slot among equals
  assign eligible = due & {SLOTS{~hold}};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      winner[slot] = eligible[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot) begin
          winner[slot] = winner[slot] & (~eligible[other] | ~ahead[other * SLOTS + slot]);
        end else if (other > slot) begin
          winner[slot] = winner[slot] & (~eligible[other] | ahead[slot * SLOTS + other]);
        end
      end
    end
  end

  assign issue = |winner;
  assign winner_slot[0] = winner[1] | winner[3];
  assign winner_slot[1] = winner[2] | winner[3];

  always_comb begin
    issue_addr = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      issue_addr = issue_addr | (pc[slot] & {8{winner[slot]}});
    end
  end

  // Compare the word counts, each offset by SLOT_STAGGER words a slot, one
  // cycle late to keep the compare off the address path. A slot that issued in the last cycle is not due, so its
  // stale entries are never used.
  always_ff @(posedge clk) begin
    for (int first = 0; first < SLOTS; first++) begin
      for (int second = first + 1; second < SLOTS; second++) begin
        ahead[first * SLOTS + second] <= ({1'b0, words[first]} <= {1'b0, words[second]} + (COUNT_WIDTH + 1)'((second - first) * SLOT_STAGGER));
      end
    end
  end

  // host access to the schedule memory in cycles without issue
  assign host_match = host_req & (host_target == TARGET_SCHED) & ~host_pending;
  assign host_even_write = host_match & host_we & ~host_addr[0];
  assign host_access = host_match & ~host_even_write & ~issue & ~hold;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      host_pending <= 1'b0;
      host_read_upper <= 1'b0;
    end else begin
      host_pending <= host_even_write | host_access;
      if (host_match) begin
        host_read_upper <= host_addr[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_even_write) begin
      even_half <= host_wdata;
    end
  end

  assign host_ack_sched = host_pending;
  assign host_rdata_sched = host_read_upper ? sched_word[127:64] : sched_word[63:0];

  // drive the schedule memory
  assign memory_ce = issue | host_access;
  assign memory_we = host_access & host_we;
  assign memory_addr = issue_addr | (host_addr[8:1] & {8{host_access}});
  assign memory_wdata = {host_wdata, even_half};

  sram_sched u_sched (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (sched_word)
  );

  // stage 1, the word being read
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sched_valid <= 1'b0;
    end else if (!hold) begin
      sched_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      sched_slot <= winner_slot;
    end
  end

  // gather the distance, op 0 giving the least significant bit
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      distance[lane] = sched_word[32 * lane + 31];
    end
  end

  // slot events
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      start[slot] = cfg_enable[slot] & (state[slot] == SLOT_IDLE) & volt_ready[slot] & pending[slot];
      distance_here[slot] = sched_valid & ~hold & (sched_slot == slot[1:0]);
      decide[slot] = (state[slot] == SLOT_END_WAIT) & (end_count[slot] == 5'd0) & ~hold;
      moved_now[slot] = moved[slot] | (seg_changed & (seg_changed_slot == slot[1:0]));
      again[slot] = decide[slot] & moved_now[slot] & (solve_index[slot] != 2'(MAX_SOLVES - 1));
      finish[slot] = decide[slot] & ~again[slot];
      late[slot] = volt_valid & (volt_slot == slot[1:0]) & pending[slot] & ~volt_ready[slot];
      missed[slot] = strobe_edge & cfg_enable[slot] & pending[slot] & ~start[slot];
    end
  end

  // slot state machines
  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        state[slot] <= SLOT_IDLE;
      end
      due <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        case (state[slot])
          SLOT_IDLE: begin
            if (start[slot]) begin
              state[slot] <= SLOT_ISSUE;
            end
          end
          SLOT_ISSUE: begin
            if (distance_here[slot] && distance == 4'd0) begin
              state[slot] <= SLOT_END_WAIT;
            end
          end
          SLOT_END_WAIT: begin
            if (again[slot]) begin
              state[slot] <= SLOT_ISSUE;
            end else if (finish[slot]) begin
              state[slot] <= SLOT_HISTORY;
            end
          end
          SLOT_HISTORY: begin
            if (norton_done && norton_done_slot == slot[1:0]) begin
              state[slot] <= SLOT_IDLE;
            end else if (history_done && history_done_slot == slot[1:0]) begin
              state[slot] <= SLOT_NORTON;
            end
          end
          SLOT_NORTON: begin
            if (norton_done && norton_done_slot == slot[1:0]) begin
              state[slot] <= SLOT_IDLE;
            end
          end
          default: begin
            state[slot] <= SLOT_IDLE;
          end
        endcase

        // A started slot waits one more cycle, until its word count of 0 has
        // reached the issue choice. A new solve keeps its count and is due at once.
        if (start[slot] || winner[slot]) begin
          due[slot] <= 1'b0;
        end else if (again[slot]) begin
          due[slot] <= 1'b1;
        end else if (distance_here[slot]) begin
          due[slot] <= (distance == 4'd1) || (distance == 4'd2);
        end else if (state[slot] == SLOT_ISSUE && !hold && wait_count[slot] == 4'd1) begin
          due[slot] <= 1'b1;
        end
      end
    end
  end

  // counts, addresses and waits of each slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (start[slot]) begin
        base[slot] <= cfg_sched_base[8 * slot +: 8];
        pc[slot] <= cfg_sched_base[8 * slot +: 8];
        words[slot] <= '0;
        solve_index[slot] <= 2'd0;
        wait_count[slot] <= 4'd1;
      end else if (again[slot]) begin
        pc[slot] <= base[slot];
        solve_index[slot] <= solve_index[slot] + 2'd1;
        wait_count[slot] <= 4'd0;
      end else if (winner[slot]) begin
        pc[slot] <= pc[slot] + 8'd1;
        if (words[slot] != '1) begin
          words[slot] <= words[slot] + 1'b1;
        end
      end else if (distance_here[slot]) begin
        wait_count[slot] <= (distance > 4'd2) ? distance - 4'd2 : 4'd0;
        end_count[slot] <= 5'(END_WAIT - 2);
      end else if (!hold) begin
        if (wait_count[slot] != 4'd0) begin
          wait_count[slot] <= wait_count[slot] - 4'd1;
        end
        if (end_count[slot] != 5'd0) begin
          end_count[slot] <= end_count[slot] - 5'd1;
        end
      end
    end
  end

  // voltage, strobe and segment bookkeeping
  always_ff @(posedge clk) begin
    if (core_rst) begin
      volt_ready <= '0;
      pending <= '0;
      moved <= '0;
      active_set <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (volt_valid && volt_slot == slot[1:0]) begin
          volt_ready[slot] <= 1'b1;
        end else if (start[slot]) begin
          volt_ready[slot] <= 1'b0;
        end

        if (strobe_edge && cfg_enable[slot]) begin
          pending[slot] <= 1'b1;
        end else if (start[slot]) begin
          pending[slot] <= 1'b0;
        end

        if (start[slot] || again[slot]) begin
          moved[slot] <= 1'b0;
        end else if (seg_changed && seg_changed_slot == slot[1:0]) begin
          moved[slot] <= 1'b1;
        end

        if (start[slot]) begin
          active_set[slot] <= ~active_set[slot];
        end
      end
    end
  end

  // latch the packet tag and the slot configuration at the start
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (volt_valid && volt_slot == slot[1:0]) begin
        tag_waiting[slot] <= volt_tag;
      end
      if (start[slot]) begin
        step_tag[14 * slot +: 14] <= tag_waiting[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (start[slot]) begin
        act_sat_mask[8 * slot +: 8] <= cfg_sat_mask[8 * slot +: 8];
        act_lin_mask[16 * slot +: 16] <= cfg_lin_mask[16 * slot +: 16];
        act_term_mask[6 * slot +: 6] <= cfg_term_mask[6 * slot +: 6];
      end
    end
  end

  // hand the finished slot to the history unit
  always_ff @(posedge clk) begin
    if (core_rst) begin
      hist_start <= 1'b0;
    end else begin
      hist_start <= |finish;
    end
  end

  always_ff @(posedge clk) begin
    hist_start_slot[0] <= finish[1] | finish[3];
    hist_start_slot[1] <= finish[2] | finish[3];
  end

  // status to the packet control
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = state[slot] != SLOT_IDLE;
    end
  end

  assign volt_waiting = volt_ready;
  assign strobe_pending = pending;

  // Count events. The wide counters take their events a cycle late, which
  // keeps the incrementers off the paths from the slot states and the hold.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        steps_count[slot] <= '0;
        nonconv_count[slot] <= '0;
        late_count[slot] <= '0;
        missed_count[slot] <= '0;
      end
      busy_cycles <= '0;
      solves <= '0;
      holds <= '0;
      busy_last <= 1'b0;
      decided_last <= 1'b0;
      held_last <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        steps_count[slot] <= steps_count[slot] + 16'(start[slot]);
        nonconv_count[slot] <= nonconv_count[slot] + 16'(finish[slot] & moved_now[slot]);
        late_count[slot] <= late_count[slot] + 16'(late[slot]);
        missed_count[slot] <= missed_count[slot] + 16'(missed[slot]);
      end
      busy_last <= |slot_busy;
      decided_last <= |decide;
      held_last <= hold;
      busy_cycles <= busy_cycles + 48'(busy_last);
      solves <= solves + 32'(decided_last);
      holds <= holds + 32'(held_last);
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      cnt_steps[16 * slot +: 16] = steps_count[slot];
      cnt_nonconv[16 * slot +: 16] = nonconv_count[slot];
      cnt_late[16 * slot +: 16] = late_count[slot];
      cnt_missed[16 * slot +: 16] = missed_count[slot];
    end
  end

  // check the op format rules on the word being read
  always_comb begin
    op_t op;
    logic live;
    logic bank_write;
    logic broadcast_write;
    logic [3:0] banks_read;
    logic [3:0] banks_written;
    logic [15:0] entries_written;
    logic hist_seen;
    logic flag_seen;

    rule_bank_read = 1'b0;
    rule_hist_read = 1'b0;
    rule_bank_write = 1'b0;
    rule_broadcast = 1'b0;
    rule_flag = 1'b0;
    rule_select = 1'b0;
    rule_dest = 1'b0;
    rule_hist_dest = 1'b0;
    rule_capture = 1'b0;
    banks_read = '0;
    banks_written = '0;
    entries_written = '0;
    hist_seen = 1'b0;
    flag_seen = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      op = op_t'(sched_word[32 * lane +: 32]);
      live = (op.dest != DEST_NONE) || (op.flag != FLAG_NONE);
      bank_write = live && op.flag != FLAG_CAPTURE && !op.hist
                   && (op.dest == DEST_BANK || op.dest == DEST_BANK_OTHER || op.dest == DEST_BANK_BCAST);
      broadcast_write = live && op.flag != FLAG_CAPTURE
                        && (op.dest == DEST_BCAST || (op.dest == DEST_BANK_BCAST && !op.hist));

      // reads
      if (live && op.hist) begin
        rule_hist_read = rule_hist_read | hist_seen;
        hist_seen = 1'b1;
      end
      if (live && !op.hist) begin
        rule_bank_read = rule_bank_read | banks_read[op.bank];
        banks_read[op.bank] = 1'b1;
      end

      // writes
      if (bank_write) begin
        rule_bank_write = rule_bank_write | banks_written[op.bank];
        banks_written[op.bank] = 1'b1;
      end
      if (broadcast_write) begin
        rule_broadcast = rule_broadcast | entries_written[op.dsel];
        entries_written[op.dsel] = 1'b1;
      end

      // pivots and captures
      if (op.flag != FLAG_NONE) begin
        rule_flag = rule_flag | flag_seen;
        flag_seen = 1'b1;
      end

      // codes of one op
      if (live) begin
        rule_select = rule_select
                      | (op.xsel > SEL_TWO) | (op.xsel > 5'd19 && op.xsel < SEL_RECIP0)
                      | (op.ysel > SEL_TWO) | (op.ysel > 5'd19 && op.ysel < SEL_RECIP0);
      end
      if (live && op.flag != FLAG_CAPTURE) begin
        rule_dest = rule_dest | (op.dest > DEST_BANK_BCAST);
        rule_hist_dest = rule_hist_dest
                         | (op.hist && (op.dest == DEST_BANK || op.dest == DEST_BANK_OTHER
                                        || op.dest == DEST_BANK_BCAST));
      end
      if (op.flag == FLAG_CAPTURE) begin
        rule_capture = rule_capture | ({op.dest, op.dsel} >= 7'(CAPTURE_TERMINAL + TERMINALS));
      end
    end
  end

  assign rule_distance = distance == 4'd1;
  assign rule_any = rule_bank_read | rule_hist_read | rule_bank_write | rule_broadcast | rule_flag
                    | rule_distance | rule_select | rule_dest | rule_hist_dest | rule_capture;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flag_rule <= 1'b0;
    end else begin
      flag_rule <= sched_valid & ~hold & rule_any;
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

  // report a broken rule in simulation
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst && sched_valid && !hold) begin
      assert (!rule_bank_read) else $error("slot %0d: two ops read one factor bank", sched_slot);
      assert (!rule_hist_read) else $error("slot %0d: two ops read the history bank", sched_slot);
      assert (!rule_bank_write) else $error("slot %0d: two ops write one factor bank", sched_slot);
      assert (!rule_broadcast) else $error("slot %0d: two ops write one broadcast entry", sched_slot);
      assert (!rule_flag) else $error("slot %0d: more than one pivot or capture", sched_slot);
      assert (!rule_distance) else $error("slot %0d: issue distance 1", sched_slot);
      assert (!rule_select) else $error("slot %0d: undefined operand select", sched_slot);
      assert (!rule_dest) else $error("slot %0d: reserved destination", sched_slot);
      assert (!rule_hist_dest) else $error("slot %0d: history read with a bank destination", sched_slot);
      assert (!rule_capture) else $error("slot %0d: capture index out of range", sched_slot);
    end
  end

  // at most one slot can reach its decision in a cycle
  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      assert ($onehot0(finish)) else $error("two slots finished their solves in one cycle");
    end
  end

endmodule
