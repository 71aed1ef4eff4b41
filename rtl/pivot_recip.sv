// Pivot reciprocal

module pivot_recip
  import xfmr_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [1:0]  in_slot,
  input  logic        in_parity,
  input  logic [31:0] in_value,
  output logic        out_valid,
  output logic [1:0]  out_slot,
  output logic        out_parity,
  output logic [31:0] out_value,
  output logic        flag_zero_pivot,
  output logic        flag_nan
);

  // The last stage rounds and packs. The others share the 24 quotient bits
  // below the leading one, two bits to a step.
  localparam int DIVIDE_STAGES = RECIP_LATENCY - 1;
  localparam int LAST = DIVIDE_STAGES - 1;
  localparam int QUOTIENT_BITS = 24;
  localparam int STEP_COUNT = QUOTIENT_BITS / 2;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  function automatic int first_step(input int stage);
    return (STEP_COUNT * stage) / DIVIDE_STAGES;
  endfunction

  // One radix-4 restoring step: {two quotient bits, next remainder}. The
  // three trials run side by side. A nonnegative trial is below the divisor,
  // so a trial fits when its bits above 23 are all zero.
  function automatic logic [25:0] divide_step(input logic [23:0] remainder,
                                              input logic [23:0] divisor,
                                              input logic [25:0] divisor_triple);
    logic [26:0] scaled;
    logic [26:0] less_one;
    logic [26:0] less_two;
    logic [26:0] less_three;
    scaled = {1'b0, remainder, 2'b00};
    less_one = scaled - {3'b000, divisor};
    less_two = scaled - {2'b00, divisor, 1'b0};
    less_three = scaled - {1'b0, divisor_triple};
    if (less_three[26:24] == 3'b000) begin
      return {2'd3, 24'(less_three)};
    end
    if (less_two[26:24] == 3'b000) begin
      return {2'd2, 24'(less_two)};
    end
    if (less_one[26:24] == 3'b000) begin
      return {2'd1, 24'(less_one)};
    end
    return {2'd0, 24'(scaled)};
  endfunction

  // classify the pivot
  logic [7:0] exponent_in;
  logic [22:0] fraction_in;
  logic pivot_zero;
  logic pivot_special;
  logic power_of_two;
  assign exponent_in = in_value[30:23];
  assign fraction_in = in_value[22:0];
  assign pivot_zero = exponent_in == 8'd0;
  assign pivot_special = exponent_in == 8'hFF;
  assign power_of_two = fraction_in == 23'd0;

  // Work out the exponent. For a significand d above 2^23 the quotient
  // 2^48/d stays below 2^25 - 2, so rounding never carries into the exponent.
  logic [7:0] exponent_result;
  logic flush;

  always_comb begin
    if (power_of_two) begin
      exponent_result = 8'd254 - exponent_in;
      flush = exponent_in >= 8'd254;
    end else begin
      exponent_result = 8'd253 - exponent_in;
      flush = exponent_in >= 8'd253;
    end
  end

  // pipeline registers, one entry per division stage
  logic stage_valid [DIVIDE_STAGES];
  logic [1:0] stage_slot [DIVIDE_STAGES];
  logic stage_parity [DIVIDE_STAGES];
  logic stage_sign [DIVIDE_STAGES];
  logic [7:0] stage_exponent [DIVIDE_STAGES];
  logic stage_power_of_two [DIVIDE_STAGES];
  logic stage_zero_result [DIVIDE_STAGES];
  logic stage_zero_pivot [DIVIDE_STAGES];
  logic stage_nan [DIVIDE_STAGES];
  logic [23:0] stage_remainder [DIVIDE_STAGES];

  // Keep the divisor for every stage but the last. Its triple 3d has exactly
  // one of bits 25 and 24 set, and its bit 0 is that of d, so only bits 24
  // to 1 of it are stored.
  logic [22:0] stage_fraction [LAST];
  logic [23:0] stage_triple [LAST];

  for (genvar stage = 0; stage < DIVIDE_STAGES; stage++) begin : g_divide
    localparam int STEPS = first_step(stage + 1) - first_step(stage);
    localparam int KNOWN = 2 * first_step(stage + 1);

    // the quotient bits found so far, kept only as wide as they are
    logic [KNOWN-1:0] quotient;

    logic valid_in;
    logic [22:0] fraction;
    logic [25:0] triple;
    logic [23:0] remainder_in;
    logic [KNOWN-1:0] quotient_in;
    logic [23:0] remainder_out;
    logic [KNOWN-1:0] quotient_out;

    // start from 2^24 - d, since the quotient's leading one is known
    if (stage == 0) begin : g_first
      assign valid_in = in_valid;
      assign fraction = fraction_in;
      assign triple = {2'b01, fraction_in, 1'b0} + {2'b00, 1'b1, fraction_in};
      assign remainder_in = 24'h80_0000 - {1'b0, fraction_in};
      assign quotient_in = '0;
    end else begin : g_later
      assign valid_in = stage_valid[stage - 1];
      assign fraction = stage_fraction[stage - 1];
      assign triple = {!stage_triple[stage - 1][23], stage_triple[stage - 1], stage_fraction[stage - 1][0]};
      assign remainder_in = stage_remainder[stage - 1];
      assign quotient_in = KNOWN'(g_divide[stage - 1].quotient);
    end

    // resolve this stage's quotient bits
    always_comb begin
      logic [25:0] step;
      remainder_out = remainder_in;
      quotient_out = quotient_in;
      for (int index = 0; index < STEPS; index++) begin
        step = divide_step(remainder_out, {1'b1, fraction}, triple);
        quotient_out = KNOWN'({quotient_out, step[25:24]});
        remainder_out = step[23:0];
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        stage_valid[stage] <= 1'b0;
      end else if (!hold) begin
        stage_valid[stage] <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      if (!hold) begin
        stage_remainder[stage] <= remainder_out;
        quotient <= quotient_out;
      end
    end

    if (stage < LAST) begin : g_divisor
      always_ff @(posedge clk) begin
        if (!hold) begin
          stage_fraction[stage] <= fraction;
          stage_triple[stage] <= triple[24:1];
        end
      end
    end

    if (stage == 0) begin : g_first_side
      always_ff @(posedge clk) begin
        if (!hold) begin
          stage_slot[0] <= in_slot;
          stage_parity[0] <= in_parity;
          stage_sign[0] <= in_value[31];
          stage_exponent[0] <= exponent_result;
          stage_power_of_two[0] <= power_of_two;
          stage_zero_result[0] <= pivot_zero | flush;
          stage_zero_pivot[0] <= pivot_zero;
          stage_nan[0] <= pivot_special;
        end
      end
    end else begin : g_later_side
      always_ff @(posedge clk) begin
        if (!hold) begin
          stage_slot[stage] <= stage_slot[stage - 1];
          stage_parity[stage] <= stage_parity[stage - 1];
          stage_sign[stage] <= stage_sign[stage - 1];
          stage_exponent[stage] <= stage_exponent[stage - 1];
          stage_power_of_two[stage] <= stage_power_of_two[stage - 1];
          stage_zero_result[stage] <= stage_zero_result[stage - 1];
          stage_zero_pivot[stage] <= stage_zero_pivot[stage - 1];
          stage_nan[stage] <= stage_nan[stage - 1];
        end
      end
    end
  end

  // round to nearest even, with the remainder as sticky
  logic [23:0] quotient_final;
  logic guard;
  logic sticky;
  logic round_up;
  logic [22:0] fraction_rounded;
  assign quotient_final = g_divide[LAST].quotient;
  assign guard = quotient_final[0];
  assign sticky = stage_remainder[LAST] != 24'd0;
  assign round_up = guard & (sticky | quotient_final[1]);
  assign fraction_rounded = quotient_final[23:1] + {22'd0, round_up};

  // pack
  logic [31:0] value_packed;

  always_comb begin
    if (stage_nan[LAST]) begin
      value_packed = QUIET_NAN;
    end else if (stage_zero_result[LAST]) begin
      value_packed = {stage_sign[LAST], 31'd0};
    end else if (stage_power_of_two[LAST]) begin
      value_packed = {stage_sign[LAST], stage_exponent[LAST], 23'd0};
    end else begin
      value_packed = {stage_sign[LAST], stage_exponent[LAST], fraction_rounded};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      flag_zero_pivot <= 1'b0;
      flag_nan <= 1'b0;
    end else if (!hold) begin
      out_valid <= stage_valid[LAST];
      flag_zero_pivot <= stage_valid[LAST] & stage_zero_pivot[LAST];
      flag_nan <= stage_valid[LAST] & stage_nan[LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      out_slot <= stage_slot[LAST];
      out_parity <= stage_parity[LAST];
      out_value <= value_packed;
    end
  end

endmodule
