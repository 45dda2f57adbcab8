// One update lane: FP32 product, alignment and rounding into a 56-bit addend
//
// Stage 1 takes the update when it is valid and owned by this tile, classes
// both operands, forms the right shift 273 - ev - ed - exponent (9 - s) and
// Booth-recodes the value. Stage 2 reduces the partial products to carry-save
// form, stage 3 adds them and limits the shift, stage 4 aligns with round and
// sticky bits and takes the nearest-even decision with the sign, and stage 5
// increments and saturates. Valid bits have a synchronous reset and each
// stage's payload is clocked through its own gate, enabled by the valid that
// loads it.
module fdu_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  tile_id,
  input  logic        upd_valid,
  input  logic [31:0] upd_value,
  input  logic [31:0] upd_factor,
  input  logic [3:0]  upd_owner,
  input  logic [4:0]  upd_entry,
  input  logic [3:0]  upd_scale,
  output logic        accept,
  output logic        result_next,
  output logic [4:0]  entry_next,
  output logic [55:0] addend,
  output logic [4:0]  addend_entry,
  output logic        nan_event,
  output logic        overflow_event
);

  // Stage 1: ownership, operand classes, exponent sum, Booth recoding
  logic        value_sign;
  logic [7:0]  value_exponent;
  logic [22:0] value_fraction;
  logic        factor_sign;
  logic [7:0]  factor_exponent;
  logic [22:0] factor_fraction;
  logic        value_zero;
  logic        value_nan;
  logic        value_infinite;
  logic        factor_zero;
  logic        factor_nan;
  logic        factor_infinite;
  logic        product_invalid;
  logic        product_infinite;
  logic        product_sign;
  logic [9:0]  product_shift;
  logic [23:0] value_significand;
  logic [23:0] factor_significand;
  logic [12:0] booth_negative;
  logic [12:0] booth_one;
  logic [12:0] booth_two;

  assign accept = upd_valid & (upd_owner == tile_id);

  assign value_sign = upd_value[31];
  assign value_exponent = upd_value[30:23];
  assign value_fraction = upd_value[22:0];
  assign factor_sign = upd_factor[31];
  assign factor_exponent = upd_factor[30:23];
  assign factor_fraction = upd_factor[22:0];

  // Zero exponent fields (zero and denormal) count as zero
  assign value_zero = value_exponent == 8'h00;
  assign value_nan = (value_exponent == 8'hff) & (value_fraction != 23'd0);
  assign value_infinite = (value_exponent == 8'hff) & (value_fraction == 23'd0);
  assign factor_zero = factor_exponent == 8'h00;
  assign factor_nan = (factor_exponent == 8'hff) & (factor_fraction != 23'd0);
  assign factor_infinite = (factor_exponent == 8'hff) & (factor_fraction == 23'd0);

  assign product_invalid = value_nan | factor_nan | (value_infinite & factor_zero) | (factor_infinite & value_zero);
  assign product_infinite = value_infinite | factor_infinite;
  assign product_sign = value_sign ^ factor_sign ^ upd_scale[3];

  // Right shift from the 2^9 position, two's complement over 10 bits
  assign product_shift = 10'd273 - {2'b00, value_exponent} - {2'b00, factor_exponent} - {{7{upd_scale[2]}}, upd_scale[2:0]};

  assign value_significand = value_zero ? 24'd0 : {1'b1, value_fraction};
  assign factor_significand = factor_zero ? 24'd0 : {1'b1, factor_fraction};

  fdu_booth_recoder u_booth (
    .multiplier     (value_significand),
    .digit_negative (booth_negative),
    .digit_one      (booth_one),
    .digit_two      (booth_two)
  );

  logic        stage1_valid;
  logic        stage1_clk;
  logic [12:0] stage1_negative;
  logic [12:0] stage1_one;
  logic [12:0] stage1_two;
  logic [23:0] stage1_multiplicand;
  logic [9:0]  stage1_shift;
  logic        stage1_sign;
  logic        stage1_invalid;
  logic        stage1_infinite;
  logic [4:0]  stage1_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  fdu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_negative <= booth_negative;
    stage1_one <= booth_one;
    stage1_two <= booth_two;
    stage1_multiplicand <= factor_significand;
    stage1_shift <= product_shift;
    stage1_sign <= product_sign;
    stage1_invalid <= product_invalid;
    stage1_infinite <= product_infinite;
    stage1_entry <= upd_entry;
  end

  // Stage 2: partial-product tree
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  fdu_product_tree u_tree (
    .digit_negative (stage1_negative),
    .digit_one      (stage1_one),
    .digit_two      (stage1_two),
    .multiplicand   (stage1_multiplicand),
    .sum            (tree_sum),
    .carry          (tree_carry)
  );

  logic        stage2_valid;
  logic        stage2_clk;
  logic [47:0] stage2_sum;
  logic [47:0] stage2_carry;
  logic [9:0]  stage2_shift;
  logic        stage2_sign;
  logic        stage2_invalid;
  logic        stage2_infinite;
  logic [4:0]  stage2_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  fdu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_sum <= tree_sum;
    stage2_carry <= tree_carry;
    stage2_shift <= stage1_shift;
    stage2_sign <= stage1_sign;
    stage2_invalid <= stage1_invalid;
    stage2_infinite <= stage1_infinite;
    stage2_entry <= stage1_entry;
  end

  // Stage 3: carry-propagate add, shift limit
  logic [47:0] product;
  logic        shift_negative;
  logic        shift_beyond;
  logic [5:0]  align_shift;

  fdu_prefix_adder #(.WIDTH(48)) u_product_adder (
    .a        (stage2_sum),
    .b        (stage2_carry),
    .carry_in (1'b0),
    .sum      (product)
  );

  // A negative shift means s > 9, beyond the 56-bit range for any product
  assign shift_negative = stage2_shift[9];
  assign shift_beyond = ~stage2_shift[9] & (stage2_shift[8:6] != 3'd0);
  assign align_shift = shift_beyond ? 6'd63 : stage2_shift[5:0];

  logic        stage3_valid;
  logic        stage3_clk;
  logic [47:0] stage3_product;
  logic [5:0]  stage3_shift;
  logic        stage3_sign;
  logic        stage3_invalid;
  logic        stage3_saturate;
  logic [4:0]  stage3_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  fdu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_product <= product;
    stage3_shift <= align_shift;
    stage3_sign <= stage2_sign;
    stage3_invalid <= stage2_invalid;
    stage3_saturate <= stage2_infinite | shift_negative;
    stage3_entry <= stage2_entry;
  end

  // Stage 4: alignment with round and sticky bits
  logic [56:0] aligned;
  logic        aligned_round;
  logic        aligned_sticky;

  fdu_align_shifter u_shifter (
    .product   (stage3_product),
    .shift     (stage3_shift),
    .magnitude (aligned),
    .round_bit (aligned_round),
    .sticky    (aligned_sticky)
  );

  // Negation and rounding share one increment, -(m + r) = ~m + (1 - r)
  logic        round_up;
  logic [57:0] inverted;
  logic        increment;

  assign round_up = aligned_round & (aligned_sticky | aligned[0]);
  assign inverted = {1'b0, aligned} ^ {58{stage3_sign}};
  assign increment = stage3_sign ^ round_up;

  logic        stage4_valid;
  logic        stage4_clk;
  logic [57:0] stage4_operand;
  logic        stage4_increment;
  logic        stage4_sign;
  logic        stage4_invalid;
  logic        stage4_saturate;
  logic [4:0]  stage4_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  fdu_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_operand <= inverted;
    stage4_increment <= increment;
    stage4_sign <= stage3_sign;
    stage4_invalid <= stage3_invalid;
    stage4_saturate <= stage3_saturate;
    stage4_entry <= stage3_entry;
  end

  // Stage 5: increment, saturation
  logic [57:0] signed_sum;
  logic        out_of_range;
  logic        saturate;
  logic [55:0] limit;
  logic [55:0] rounded;
  logic        result_valid;

  assign signed_sum = stage4_operand + {57'd0, stage4_increment};
  assign out_of_range = (signed_sum[57:55] != 3'b000) & (signed_sum[57:55] != 3'b111);
  assign saturate = stage4_saturate | out_of_range;
  assign limit = stage4_sign ? {1'b1, 55'd0} : {1'b0, {55{1'b1}}};
  assign rounded = saturate ? limit : signed_sum[55:0];
  assign result_valid = stage4_valid & ~stage4_invalid;
  assign result_next = result_valid;
  assign entry_next = stage4_entry;

  logic stage5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nan_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      nan_event <= stage4_valid & stage4_invalid;
      overflow_event <= result_valid & saturate;
    end
  end

  fdu_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    addend <= rounded;
    addend_entry <= stage4_entry;
  end

endmodule
