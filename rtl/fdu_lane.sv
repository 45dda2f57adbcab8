// One update lane: FP32 product, alignment and rounding into a 56-bit addend
//
// Stage 1 takes the update when it is valid and owned by this tile, classes
// both operands and adds their exponent fields. Stage 2 Booth-recodes the
// value, reduces the partial products to four rows and forms the right shift
// 273 - ev - ed - exponent (9 - s). Stage 3 compresses and adds the rows,
// limits the shift and takes its first step of 32, stage 4 finishes the
// alignment with round and sticky bits and takes the nearest-even and sign
// decisions, and stage 5 increments and, in parallel, saturates from the top
// bits. Valid bits have a synchronous reset and each stage's payload is
// clocked through its own gate, enabled by the valid that loads it.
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
  output logic [4:0]  select_entry,
  output logic        nan_event,
  output logic        overflow_event
);

  // Stage 1: ownership, operand classes, exponent sum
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
  logic [8:0]  exponent_sum;
  logic [23:0] value_significand;
  logic [23:0] factor_significand;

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

  assign exponent_sum = {1'b0, value_exponent} + {1'b0, factor_exponent};

  assign value_significand = value_zero ? 24'd0 : {1'b1, value_fraction};
  assign factor_significand = factor_zero ? 24'd0 : {1'b1, factor_fraction};

  logic        stage1_valid;
  logic        stage1_clk;
  logic [23:0] stage1_multiplier;
  logic [23:0] stage1_multiplicand;
  logic [8:0]  stage1_exponent_sum;
  logic [2:0]  stage1_exponent;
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
    stage1_multiplier <= value_significand;
    stage1_multiplicand <= factor_significand;
    stage1_exponent_sum <= exponent_sum;
    stage1_exponent <= upd_scale[2:0];
    stage1_sign <= product_sign;
    stage1_invalid <= product_invalid;
    stage1_infinite <= product_infinite;
    stage1_entry <= upd_entry;
  end

  // Stage 2: Booth recoding, partial-product tree to four rows, shift
  logic [12:0]      booth_negative;
  logic [12:0]      booth_one;
  logic [12:0]      booth_two;
  logic [3:0][47:0] tree_rows;
  logic [9:0]       product_shift;

  fdu_booth_recoder u_booth (
    .multiplier     (stage1_multiplier),
    .digit_negative (booth_negative),
    .digit_one      (booth_one),
    .digit_two      (booth_two)
  );

  fdu_product_tree u_tree (
    .digit_negative (booth_negative),
    .digit_one      (booth_one),
    .digit_two      (booth_two),
    .multiplicand   (stage1_multiplicand),
    .rows           (tree_rows)
  );

  // Right shift from the 2^9 position, two's complement over 10 bits
  assign product_shift = 10'd273 - {1'b0, stage1_exponent_sum} - {{7{stage1_exponent[2]}}, stage1_exponent};

  logic             stage2_valid;
  logic             stage2_clk;
  logic [3:0][47:0] stage2_rows;
  logic [9:0]       stage2_shift;
  logic             stage2_sign;
  logic             stage2_invalid;
  logic             stage2_infinite;
  logic [4:0]       stage2_entry;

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
    stage2_rows <= tree_rows;
    stage2_shift <= product_shift;
    stage2_sign <= stage1_sign;
    stage2_invalid <= stage1_invalid;
    stage2_infinite <= stage1_infinite;
    stage2_entry <= stage1_entry;
  end

  // Stage 3: last two 3:2 levels, carry-propagate add, shift limit, step of 32
  logic [47:0] partial_sum;
  logic [47:0] partial_carry;
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic [47:0] product;
  logic        shift_negative;
  logic        shift_beyond;
  logic [5:0]  align_shift;
  logic [57:0] coarse_window;
  logic        coarse_lost;

  fdu_csa #(.WIDTH(48)) u_partial_csa (
    .a     (stage2_rows[0]),
    .b     (stage2_rows[1]),
    .c     (stage2_rows[2]),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  fdu_csa #(.WIDTH(48)) u_product_csa (
    .a     (partial_sum),
    .b     (partial_carry),
    .c     (stage2_rows[3]),
    .sum   (product_sum),
    .carry (product_carry)
  );

  fdu_prefix_adder #(.WIDTH(48)) u_product_adder (
    .a        (product_sum),
    .b        (product_carry),
    .carry_in (1'b0),
    .sum      (product)
  );

  // A negative shift means s > 9, beyond the 56-bit range for any product
  assign shift_negative = stage2_shift[9];
  assign shift_beyond = ~stage2_shift[9] & (stage2_shift[8:6] != 3'd0);
  assign align_shift = shift_beyond ? 6'd63 : stage2_shift[5:0];

  fdu_align_shifter #(.FIRST(32), .STEPS(1)) u_coarse_shifter (
    .window_in  ({product, 10'd0}),
    .lost_in    (1'b0),
    .shift      (align_shift[5]),
    .window_out (coarse_window),
    .lost_out   (coarse_lost)
  );

  logic        stage3_valid;
  logic        stage3_clk;
  logic [57:0] stage3_window;
  logic        stage3_lost;
  logic [4:0]  stage3_shift;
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
    stage3_window <= coarse_window;
    stage3_lost <= coarse_lost;
    stage3_shift <= align_shift[4:0];
    stage3_sign <= stage2_sign;
    stage3_invalid <= stage2_invalid;
    stage3_saturate <= stage2_infinite | shift_negative;
    stage3_entry <= stage2_entry;
  end

  // Stage 4: alignment steps of 16 to 1, round and sticky bits
  logic [57:0] fine_window;
  logic [56:0] aligned;
  logic        aligned_round;
  logic        aligned_sticky;

  fdu_align_shifter #(.FIRST(16), .STEPS(5)) u_fine_shifter (
    .window_in  (stage3_window),
    .lost_in    (stage3_lost),
    .shift      (stage3_shift),
    .window_out (fine_window),
    .lost_out   (aligned_sticky)
  );

  assign aligned = fine_window[57:1];
  assign aligned_round = fine_window[0];

  // Negation and rounding share one increment, -(m + r) = ~m + (1 - r)
  logic        round_up;
  logic [55:0] inverted;
  logic        increment;

  assign round_up = aligned_round & (aligned_sticky | aligned[0]);
  assign inverted = aligned[55:0] ^ {56{stage3_sign}};
  assign increment = stage3_sign ^ round_up;

  // Bytes of the operand that are all ones, for the increment and the range
  // decision of stage 5
  logic [6:0] byte_ones;

  for (genvar index = 0; index < 7; index++) begin : g_byte
    assign byte_ones[index] = &inverted[8*index+:8];
  end

  logic        stage4_valid;
  logic        stage4_clk;
  logic [55:0] stage4_operand;
  logic        stage4_increment;
  logic [6:0]  stage4_byte_ones;
  logic        stage4_magnitude_top;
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
    stage4_byte_ones <= byte_ones;
    stage4_magnitude_top <= aligned[56];
    stage4_sign <= stage3_sign;
    stage4_invalid <= stage3_invalid;
    stage4_saturate <= stage3_saturate;
    stage4_entry <= stage3_entry;
  end

  // Stage 5: increment, saturation
  logic [55:0] signed_sum;
  logic        low_ones;
  logic        round_up_bit;
  logic        magnitude_55;
  logic        positive_over;
  logic        negative_over;
  logic        saturate;
  logic [55:0] limit;
  logic [55:0] rounded;
  logic        result_valid;

  // Increment by bytes, with the carry into each byte from the byte flags
  always_comb begin
    logic byte_carry;
    logic bit_carry;
    byte_carry = stage4_increment;
    for (int index = 0; index < 7; index++) begin
      bit_carry = byte_carry;
      for (int offset = 0; offset < 8; offset++) begin
        signed_sum[8*index+offset] = stage4_operand[8*index+offset] ^ bit_carry;
        bit_carry = bit_carry & stage4_operand[8*index+offset];
      end
      byte_carry = byte_carry & stage4_byte_ones[index];
    end
  end

  // Range of the rounded magnitude m + r from its top bits: a positive addend
  // saturates from 2^55 and a negative one beyond 2^55. Bits 54:0 of m are all
  // ones for a positive operand and all zeros for a negative one exactly when
  // the operand's bits 54:0 are all ones.
  assign low_ones = (&stage4_byte_ones[5:0]) & (&stage4_operand[54:48]);
  assign round_up_bit = stage4_increment ^ stage4_sign;
  assign magnitude_55 = stage4_operand[55] ^ stage4_sign;
  assign positive_over = stage4_magnitude_top | magnitude_55 | (low_ones & round_up_bit);
  assign negative_over = stage4_magnitude_top | (magnitude_55 & (~low_ones | round_up_bit));
  assign saturate = stage4_saturate | (stage4_sign ? negative_over : positive_over);

  assign limit = stage4_sign ? {1'b1, 55'd0} : {1'b0, {55{1'b1}}};
  assign rounded = saturate ? limit : signed_sum;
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

  // A copy of the entry for the accumulator's entry value select, which fans
  // it out to all 25 entries, apart from the merge's compares
  fdu_clone_reg #(.WIDTH(5)) addend_entry_copy (
    .clk (stage5_clk),
    .d   (stage4_entry),
    .q   (select_entry)
  );

endmodule
