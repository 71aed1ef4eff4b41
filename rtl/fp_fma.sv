// FP32 fused multiply-add

module fp_fma (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        neg_product,
  input  logic        neg_addend,
  output logic [31:0] result,
  output logic        flag_nan,
  output logic        flag_inf
);

  // Window bit 0 weighs as the product's last place, and the addend's last
  // place sits at most 50 bits higher.
  localparam int WINDOW = 74;
  localparam int SUM_WIDTH = WINDOW + 1;
  localparam int ALIGN_WIDTH = WINDOW + 48;
  localparam int MAX_SHIFT = WINDOW + 24;
  localparam int TREE_LEVELS = 7;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic logic [6:0] leading_zeros(input logic [127:0] value);
    logic [127:0] found;
    logic [6:0] count [128];
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      found[bit_index] = value[bit_index];
      count[bit_index] = 7'd0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        if (found[2 * node + 1]) begin
          count[node] = count[2 * node + 1];
        end else begin
          count[node] = count[2 * node] | (7'd1 << level);
        end
        found[node] = found[2 * node + 1] | found[2 * node];
      end
    end
    return count[0];
  endfunction

  // ---------------------------------------------------------------- stage 1

  // classify the operands
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [7:0] exponent_c;
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign exponent_c = c[30:23];

  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic top_a;
  logic top_b;
  logic top_c;
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign top_a = exponent_a == 8'hFF;
  assign top_b = exponent_b == 8'hFF;
  assign top_c = exponent_c == 8'hFF;

  logic nan_a;
  logic nan_b;
  logic nan_c;
  logic inf_a;
  logic inf_b;
  logic inf_c;
  assign nan_a = top_a & (a[22:0] != 23'd0);
  assign nan_b = top_b & (b[22:0] != 23'd0);
  assign nan_c = top_c & (c[22:0] != 23'd0);
  assign inf_a = top_a & (a[22:0] == 23'd0);
  assign inf_b = top_b & (b[22:0] == 23'd0);
  assign inf_c = top_c & (c[22:0] == 23'd0);

  // Give the multiplier the hidden bit unconditionally to keep the exponent
  // test off the tree, and clear the product of a zero or subnormal factor in
  // stage 2 instead.
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] significand_c;
  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};
  assign significand_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  logic sign_product;
  logic sign_addend;
  logic product_zero;
  assign sign_product = a[31] ^ b[31] ^ neg_product;
  assign sign_addend = c[31] ^ neg_addend;
  assign product_zero = zero_a | zero_b;

  // decide the special results
  logic product_inf;
  logic invalid;
  logic special_inf;
  logic special_sign;
  assign product_inf = inf_a | inf_b;
  assign invalid = nan_a | nan_b | nan_c | (inf_a & zero_b) | (inf_b & zero_a)
                 | (product_inf & inf_c & (sign_product ^ sign_addend));
  assign special_inf = product_inf | inf_c;
  assign special_sign = product_inf ? sign_product : sign_addend;

  // Shift the addend down from the top of the window by ea + eb - ec - 100.
  // An addend that lies further ahead stays at the top, and the exponent is
  // taken from it. The product then sits below a quarter of the addend's last
  // place, where its exact position no longer changes the rounding.
  logic signed [10:0] shift_raw;
  logic addend_ahead;
  logic clamp;
  logic [6:0] shift_amount;
  logic signed [9:0] exponent_base;
  assign shift_raw = $signed({3'b000, exponent_a}) + $signed({3'b000, exponent_b})
                   - $signed({3'b000, exponent_c}) - 11'sd100;
  assign addend_ahead = shift_raw < 0;
  assign clamp = product_zero | (addend_ahead & !zero_c);

  always_comb begin
    if (addend_ahead | product_zero) begin
      shift_amount = 7'd0;
    end else if (shift_raw > $signed(11'(MAX_SHIFT))) begin
      shift_amount = 7'(MAX_SHIFT);
    end else begin
      shift_amount = shift_raw[6:0];
    end
  end

  // find the biased exponent of window bit 74
  always_comb begin
    if (clamp) begin
      exponent_base = $signed({2'b00, exponent_c}) + 10'sd1;
    end else begin
      exponent_base = $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd99;
    end
  end

  // reduce the partial products to two rows
  logic [47:0] tree_rows [24];
  logic [47:0] next_rows [24];
  logic [47:0] tree_sum;
  logic [47:8] tree_carry;

  always_comb begin
    int rows;
    int groups;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] third;
    for (int row = 0; row < 24; row++) begin
      tree_rows[row] = {24'd0, significand_a & {24{significand_b[row]}}} << row;
      next_rows[row] = 48'd0;
    end
    rows = 24;
    for (int level = 0; level < TREE_LEVELS; level++) begin
      groups = rows / 3;
      for (int group = 0; group < groups; group++) begin
        first = tree_rows[3 * group];
        second = tree_rows[3 * group + 1];
        third = tree_rows[3 * group + 2];
        next_rows[2 * group] = first ^ second ^ third;
        next_rows[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (int row = 3 * groups; row < rows; row++) begin
        next_rows[row - groups] = tree_rows[row];
      end
      rows = rows_after(rows);
      for (int row = 0; row < 24; row++) begin
        tree_rows[row] = row < rows ? next_rows[row] : 48'd0;
      end
    end
    tree_sum = tree_rows[0];
    tree_carry = tree_rows[1][47:8];
  end

  // The tree leaves the eight lowest bits of the carry row at zero, so they
  // are neither kept nor stored.
  logic [47:0] stage1_sum;
  logic [47:8] stage1_carry;
  logic [23:0] stage1_addend;
  logic [6:0] stage1_shift;
  logic signed [9:0] stage1_exponent;
  logic stage1_product_zero;
  logic stage1_sign_product;
  logic stage1_sign_addend;
  logic stage1_invalid;
  logic stage1_special_inf;
  logic stage1_special_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage1_sum <= tree_sum;
      stage1_carry <= tree_carry;
      stage1_addend <= significand_c;
      stage1_shift <= shift_amount;
      stage1_exponent <= exponent_base;
      stage1_product_zero <= product_zero;
      stage1_sign_product <= sign_product;
      stage1_sign_addend <= sign_addend;
      stage1_invalid <= invalid;
      stage1_special_inf <= special_inf;
      stage1_special_sign <= special_sign;
    end
  end

  // ---------------------------------------------------------------- stage 2

  // finish the product
  logic [47:0] product;
  assign product = stage1_product_zero ? 48'd0 : stage1_sum + {stage1_carry, 8'd0};

  // align the addend, keeping the bits that fall below the window as sticky
  logic [ALIGN_WIDTH-1:0] aligned;
  logic [WINDOW-1:0] addend_window;
  logic addend_sticky;
  assign aligned = {stage1_addend, {(ALIGN_WIDTH - 24){1'b0}}} >> stage1_shift;
  assign addend_window = aligned[ALIGN_WIDTH-1:48];
  assign addend_sticky = aligned[47:0] != 48'd0;

  logic [47:0] stage2_product;
  logic [WINDOW-1:0] stage2_addend;
  logic stage2_sticky;
  logic signed [9:0] stage2_exponent;
  logic stage2_sign_product;
  logic stage2_sign_addend;
  logic stage2_invalid;
  logic stage2_special_inf;
  logic stage2_special_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage2_product <= product;
      stage2_addend <= addend_window;
      stage2_sticky <= addend_sticky;
      stage2_exponent <= stage1_exponent;
      stage2_sign_product <= stage1_sign_product;
      stage2_sign_addend <= stage1_sign_addend;
      stage2_invalid <= stage1_invalid;
      stage2_special_inf <= stage1_special_inf;
      stage2_special_sign <= stage1_special_sign;
    end
  end

  // ---------------------------------------------------------------- stage 3

  // Add, or subtract both ways round and keep the positive difference. When
  // sticky bits were shifted out of a subtracted addend, the forward
  // difference leaves out its +1 so that it is truncated toward zero.
  logic subtract;
  logic [SUM_WIDTH-1:0] product_wide;
  logic [SUM_WIDTH-1:0] addend_wide;
  logic [SUM_WIDTH-1:0] forward_sum;
  logic [SUM_WIDTH-1:0] reverse_difference;
  logic addend_larger;
  logic [SUM_WIDTH-1:0] magnitude;
  assign subtract = stage2_sign_product ^ stage2_sign_addend;
  assign product_wide = {{(SUM_WIDTH - 48){1'b0}}, stage2_product};
  assign addend_wide = {1'b0, stage2_addend};
  assign forward_sum = product_wide + (addend_wide ^ {SUM_WIDTH{subtract}})
                     + {{(SUM_WIDTH - 1){1'b0}}, subtract & !stage2_sticky};
  assign reverse_difference = addend_wide - product_wide;
  assign addend_larger = subtract & forward_sum[SUM_WIDTH-1];
  assign magnitude = addend_larger ? reverse_difference : forward_sum;

  // count leading zeros
  logic [6:0] leading_zero_count;
  logic magnitude_zero;
  assign leading_zero_count = leading_zeros({magnitude, {(128 - SUM_WIDTH){1'b0}}});
  assign magnitude_zero = magnitude == {SUM_WIDTH{1'b0}};

  logic [SUM_WIDTH-2:0] stage3_magnitude;
  logic [6:0] stage3_leading_zeros;
  logic stage3_zero;
  logic stage3_sticky;
  logic stage3_sign;
  logic stage3_zero_sign;
  logic signed [9:0] stage3_exponent;
  logic stage3_invalid;
  logic stage3_special_inf;
  logic stage3_special_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage3_magnitude <= magnitude[SUM_WIDTH-2:0];
      stage3_leading_zeros <= leading_zero_count;
      stage3_zero <= magnitude_zero;
      stage3_sticky <= stage2_sticky;
      stage3_sign <= addend_larger ? stage2_sign_addend : stage2_sign_product;
      stage3_zero_sign <= stage2_sign_product & stage2_sign_addend;
      stage3_exponent <= stage2_exponent;
      stage3_invalid <= stage2_invalid;
      stage3_special_inf <= stage2_special_inf;
      stage3_special_sign <= stage2_special_sign;
    end
  end

  // ---------------------------------------------------------------- stage 4

  // Normalize and drop the leading one, which is why bit 74 of the sum is
  // not stored. Sticky bits of the addend only exist when the product leads
  // by more than 23 places. The sum then keeps its leading one within 30
  // places of the top, so the sticky bits always lie below the guard.
  logic [SUM_WIDTH-2:0] normalized;
  logic [22:0] fraction;
  logic guard;
  logic sticky;
  assign normalized = stage3_magnitude << stage3_leading_zeros;
  assign fraction = normalized[SUM_WIDTH-2:SUM_WIDTH-24];
  assign guard = normalized[SUM_WIDTH-25];
  assign sticky = (normalized[SUM_WIDTH-26:0] != '0) | stage3_sticky;

  // round to nearest even
  logic round_up;
  logic [23:0] rounded;
  logic signed [9:0] exponent_normal;
  logic signed [9:0] exponent_rounded;
  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign exponent_normal = stage3_exponent - $signed({3'b000, stage3_leading_zeros});
  assign exponent_rounded = exponent_normal + $signed({9'd0, rounded[23]});

  // pack
  logic underflow;
  logic overflow;
  logic [31:0] packed_result;
  logic packed_nan;
  logic packed_inf;
  assign underflow = exponent_rounded <= 0;
  assign overflow = exponent_rounded >= 255;

  always_comb begin
    packed_nan = 1'b0;
    packed_inf = 1'b0;
    if (stage3_invalid) begin
      packed_result = QUIET_NAN;
      packed_nan = 1'b1;
    end else if (stage3_special_inf) begin
      packed_result = {stage3_special_sign, 8'hFF, 23'd0};
      packed_inf = 1'b1;
    end else if (stage3_zero) begin
      packed_result = {stage3_zero_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {stage3_sign, 8'hFF, 23'd0};
      packed_inf = 1'b1;
    end else if (underflow) begin
      packed_result = {stage3_sign, 31'd0};
    end else begin
      packed_result = {stage3_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      result <= packed_result;
      flag_nan <= packed_nan;
      flag_inf <= packed_inf;
    end
  end

endmodule
