// Saturation curve search

module curve_search
  import xfmr_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_enable,

  input  logic [31:0] act_sat_mask,

  input  logic        cap_valid,
  input  logic [1:0]  cap_slot,
  input  logic [6:0]  cap_index,
  input  logic [31:0] cap_value,

  output logic        seg_changed,
  output logic [1:0]  seg_changed_slot,

  output logic        hold,
  output logic        restamp_valid,
  output logic [1:0]  restamp_bank,
  output logic [6:0]  restamp_word,
  output logic [63:0] restamp_data,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [2:0]  host_target,
  input  logic [1:0]  host_index,
  input  logic [8:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic        host_ack_curve,
  output logic [63:0] host_rdata_curve
);

  localparam logic [2:0] TARGET_BREAKPOINTS = 3'd0;
  localparam logic [2:0] TARGET_CONDUCTANCES = 3'd1;
  localparam logic [2:0] TARGET_SEGMENTS = 3'd5;

  function automatic logic fp_is_nan(input logic [30:0] magnitude);
    return (magnitude[30:23] == 8'hFF) && (magnitude[22:0] != 23'd0);
  endfunction

  // IEEE less-than, false when either side is NaN, with -0 equal to +0
  function automatic logic fp_less(input logic [31:0] x, input logic [31:0] y);
    logic x_nan;
    logic y_nan;
    logic both_zero;
    logic magnitude_less;
    logic magnitude_greater;
    x_nan = fp_is_nan(x[30:0]);
    y_nan = fp_is_nan(y[30:0]);
    both_zero = (x[30:0] == 31'd0) && (y[30:0] == 31'd0);
    magnitude_less = x[30:0] < y[30:0];
    magnitude_greater = x[30:0] > y[30:0];
    if (x_nan || y_nan || both_zero) begin
      return 1'b0;
    end
    case ({x[31], y[31]})
      2'b10: return 1'b1;
      2'b01: return 1'b0;
      2'b00: return magnitude_less;
      default: return magnitude_greater;
    endcase
  endfunction

  // segment registers
  logic [2:0] segment [CONTEXTS][SAT_BRANCHES];

  // capture, W

  logic [2:0] cap_branch;
  logic capture_hit;
  logic [2:0] cap_segment;

  assign cap_branch = cap_index[2:0];
  assign capture_hit = cap_valid && (cap_index < 7'(SAT_BRANCHES)) && act_sat_mask[{cap_slot, cap_branch}];
  // A capture that follows another of the same branch within three cycles
  // starts from the segment that the earlier one has not yet moved.
  assign cap_segment = segment[cap_slot][cap_branch];

  logic loop_valid_1;
  logic loop_valid_2;
  logic loop_valid_3;

  // host requests for this unit
  logic host_busy;
  logic host_free;
  logic take_breakpoints;
  logic take_conductances;
  logic take_segments;
  logic changed;

  assign host_free = host_req && !host_busy;
  assign take_breakpoints = host_free && (host_target == TARGET_BREAKPOINTS) && !capture_hit;
  // The host waits out every compare cycle, moved or not, which keeps the
  // compare result off the host path.
  assign take_conductances = host_free && (host_target == TARGET_CONDUCTANCES) && !loop_valid_3;
  assign take_segments = host_free && (host_target == TARGET_SEGMENTS);

  // breakpoint memory pins, loaded at the end of W
  logic bp_ce;
  logic bp_we;
  logic [7:0] bp_addr;
  logic [63:0] bp_wdata;
  logic [63:0] bp_rdata;
  logic bp_wdata_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bp_ce <= 1'b0;
      bp_we <= 1'b0;
    end else begin
      bp_ce <= capture_hit || take_breakpoints;
      bp_we <= take_breakpoints && host_we;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_hit) begin
      bp_addr <= {cap_slot, cap_branch, cap_segment};
    end else if (take_breakpoints) begin
      bp_addr <= host_addr[7:0];
    end
  end

  clk_gate u_gate_bp_wdata (
    .clk         (clk),
    .enable      (take_breakpoints && host_we),
    .test_enable (test_enable),
    .gated_clk   (bp_wdata_clk)
  );

  always_ff @(posedge bp_wdata_clk) begin
    bp_wdata <= host_wdata;
  end

  sram_curve u_breakpoints (
    .clk   (clk),
    .ce    (bp_ce),
    .we    (bp_we),
    .addr  (bp_addr),
    .wdata (bp_wdata),
    .rdata (bp_rdata)
  );

  // flux pipeline, W+1 to W+3

  logic [31:0] flux_1;
  logic [31:0] flux_2;
  logic [31:0] flux_3;
  logic [7:0] word_2;
  logic [7:0] word_3;
  logic flux_1_clk;
  logic flux_2_clk;
  logic flux_3_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      loop_valid_1 <= 1'b0;
      loop_valid_2 <= 1'b0;
      loop_valid_3 <= 1'b0;
    end else begin
      loop_valid_1 <= capture_hit;
      loop_valid_2 <= loop_valid_1;
      loop_valid_3 <= loop_valid_2;
    end
  end

  clk_gate u_gate_flux_1 (
    .clk         (clk),
    .enable      (capture_hit),
    .test_enable (test_enable),
    .gated_clk   (flux_1_clk)
  );

  clk_gate u_gate_flux_2 (
    .clk         (clk),
    .enable      (loop_valid_1),
    .test_enable (test_enable),
    .gated_clk   (flux_2_clk)
  );

  clk_gate u_gate_flux_3 (
    .clk         (clk),
    .enable      (loop_valid_2),
    .test_enable (test_enable),
    .gated_clk   (flux_3_clk)
  );

  always_ff @(posedge flux_1_clk) begin
    flux_1 <= cap_value;
  end

  always_ff @(posedge flux_2_clk) begin
    flux_2 <= flux_1;
    word_2 <= bp_addr;
  end

  always_ff @(posedge flux_3_clk) begin
    flux_3 <= flux_2;
    word_3 <= word_2;
  end

  // register the breakpoint word, W+2
  logic [63:0] bounds;
  logic bounds_clk;

  clk_gate u_gate_bounds (
    .clk         (clk),
    .enable      (loop_valid_2),
    .test_enable (test_enable),
    .gated_clk   (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    bounds <= bp_rdata;
  end

  // compare and select, W+3

  logic [31:0] lower;
  logic [31:0] upper;
  logic [1:0] slot_3;
  logic [2:0] branch_3;
  logic [2:0] segment_3;
  logic below;
  logic at_or_above;
  logic move_down;
  logic move_up;
  logic [2:0] next_segment;

  assign lower = bounds[31:0];
  assign upper = bounds[63:32];
  assign slot_3 = word_3[7:6];
  assign branch_3 = word_3[5:3];
  assign segment_3 = word_3[2:0];

  assign below = fp_less(flux_3, lower);
  assign at_or_above = !fp_is_nan(flux_3[30:0]) && !fp_is_nan(upper[30:0]) && !fp_less(flux_3, upper);
  assign move_down = below && (segment_3 != 3'd0);
  assign move_up = !below && at_or_above && (segment_3 != 3'(SEGMENTS - 1));

  always_comb begin
    next_segment = segment_3;
    if (move_down) begin
      next_segment = segment_3 - 3'd1;
    end else if (move_up) begin
      next_segment = segment_3 + 3'd1;
    end
  end

  assign changed = loop_valid_3 && (move_down || move_up);
  assign seg_changed = changed;
  assign seg_changed_slot = slot_3;

  // Every compare writes its segment back, moved or not, which keeps the
  // compare result off the write enables. The loop wins over a host write.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        for (int branch = 0; branch < SAT_BRANCHES; branch++) begin
          segment[slot][branch] <= 3'd0;
        end
      end
    end else begin
      if (take_segments && host_we) begin
        for (int branch = 0; branch < SAT_BRANCHES; branch++) begin
          segment[host_index][branch] <= host_wdata[3 * branch +: 3];
        end
      end
      if (loop_valid_3) begin
        segment[slot_3][branch_3] <= next_segment;
      end
    end
  end

  // conductance read, W+4 to W+6

  logic cond_ce;
  logic cond_we;
  logic [7:0] cond_addr;
  logic [63:0] cond_wdata;
  logic [63:0] cond_rdata;
  logic cond_wdata_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cond_ce <= 1'b0;
      cond_we <= 1'b0;
    end else begin
      cond_ce <= changed || take_conductances;
      cond_we <= take_conductances && host_we;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_valid_3) begin
      cond_addr <= {slot_3, branch_3, next_segment};
    end else if (take_conductances) begin
      cond_addr <= host_addr[7:0];
    end
  end

  clk_gate u_gate_cond_wdata (
    .clk         (clk),
    .enable      (take_conductances && host_we),
    .test_enable (test_enable),
    .gated_clk   (cond_wdata_clk)
  );

  always_ff @(posedge cond_wdata_clk) begin
    cond_wdata <= host_wdata;
  end

  sram_curve u_conductances (
    .clk   (clk),
    .ce    (cond_ce),
    .we    (cond_we),
    .addr  (cond_addr),
    .wdata (cond_wdata),
    .rdata (cond_rdata)
  );

  // The hold is decided here and registered before it fans out to the issue
  // pipeline. hold and restamp_valid are separate flops, so that the restamp
  // logic does not load the hold net.
  logic hold_4;
  logic hold_5;
  logic hold_6;
  logic [4:0] target_4;
  logic [4:0] target_5;
  logic [4:0] target_6;
  logic [4:0] target_7;
  logic [63:0] cond_word_6;
  logic [63:0] cond_word_7;
  logic cond_word_6_clk;
  logic cond_word_7_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hold_4 <= 1'b0;
      hold_5 <= 1'b0;
      hold_6 <= 1'b0;
      hold <= 1'b0;
      restamp_valid <= 1'b0;
    end else begin
      hold_4 <= changed;
      hold_5 <= hold_4;
      hold_6 <= hold_5;
      hold <= hold_6;
      restamp_valid <= hold_6;
    end
  end

  always_ff @(posedge clk) begin
    target_4 <= word_3[7:3];
    target_5 <= target_4;
    target_6 <= target_5;
    target_7 <= target_6;
  end

  clk_gate u_gate_cond_word_6 (
    .clk         (clk),
    .enable      (hold_5),
    .test_enable (test_enable),
    .gated_clk   (cond_word_6_clk)
  );

  clk_gate u_gate_cond_word_7 (
    .clk         (clk),
    .enable      (hold_6),
    .test_enable (test_enable),
    .gated_clk   (cond_word_7_clk)
  );

  always_ff @(posedge cond_word_6_clk) begin
    cond_word_6 <= cond_rdata;
  end

  always_ff @(posedge cond_word_7_clk) begin
    cond_word_7 <= cond_word_6;
  end

  // restamp, W+7

  assign restamp_bank = target_7[1:0];
  assign restamp_word = {target_7[4:3], 5'(COND_WORD) + {4'd0, target_7[2]}};
  assign restamp_data = cond_word_7;

  // host port

  // Answer a memory access once its word is registered, two cycles after the
  // pins are loaded. A SEGMENTS access is answered in the next cycle.
  logic host_bp_1;
  logic host_bp_2;
  logic host_cond_1;
  logic host_cond_2;
  logic ack_next;
  logic load_host_rdata;
  logic host_rdata_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      host_busy <= 1'b0;
      host_bp_1 <= 1'b0;
      host_bp_2 <= 1'b0;
      host_cond_1 <= 1'b0;
      host_cond_2 <= 1'b0;
      host_ack_curve <= 1'b0;
    end else begin
      if (take_breakpoints || take_conductances || take_segments) begin
        host_busy <= 1'b1;
      end else if (host_ack_curve) begin
        host_busy <= 1'b0;
      end
      host_bp_1 <= take_breakpoints;
      host_bp_2 <= host_bp_1;
      host_cond_1 <= take_conductances;
      host_cond_2 <= host_cond_1;
      host_ack_curve <= ack_next;
    end
  end

  assign ack_next = take_segments || host_bp_2 || host_cond_2;
  assign load_host_rdata = ack_next && !host_we;

  clk_gate u_gate_host_rdata (
    .clk         (clk),
    .enable      (load_host_rdata),
    .test_enable (test_enable),
    .gated_clk   (host_rdata_clk)
  );

  always_ff @(posedge host_rdata_clk) begin
    if (host_bp_2) begin
      host_rdata_curve <= bp_rdata;
    end else if (host_cond_2) begin
      host_rdata_curve <= cond_rdata;
    end else begin
      host_rdata_curve <= '0;
      for (int branch = 0; branch < SAT_BRANCHES; branch++) begin
        host_rdata_curve[3 * branch +: 3] <= segment[host_index][branch];
      end
    end
  end

endmodule
