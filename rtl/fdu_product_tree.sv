// Booth partial products of a 24 x 24-bit significand product, reduced to carry-save form
//
// Each of the 13 Booth digits selects 0, 1 or 2 times the multiplicand and
// inverts it when negative, and the +1 of a negative row rides in a free slot
// of the next row. Sign extension is replaced by the usual constant prefix
// (not-sign, sign, sign on row 0 and one, not-sign on the others), whose sum
// is 2^49 and vanishes modulo 2^48. A five-level tree of 3:2 compressors then
// reduces the 13 rows to a sum and a carry vector.
module fdu_product_tree (
  input  logic [12:0] digit_negative,
  input  logic [12:0] digit_one,
  input  logic [12:0] digit_two,
  input  logic [23:0] multiplicand,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  logic [12:0][24:0] selected;
  logic [12:0][47:0] rows;

  // Digit selection
  for (genvar digit = 0; digit < 13; digit++) begin : g_select
    logic [24:0] magnitude;
    assign magnitude = ({25{digit_one[digit]}} & {1'b0, multiplicand}) | ({25{digit_two[digit]}} & {multiplicand, 1'b0});
    assign selected[digit] = magnitude ^ {25{digit_negative[digit]}};
  end

  // Row placement
  always_comb begin
    rows = '0;
    rows[0][24:0] = selected[0];
    rows[0][25] = digit_negative[0];
    rows[0][26] = digit_negative[0];
    rows[0][27] = ~digit_negative[0];
    for (int digit = 1; digit < 12; digit++) begin
      rows[digit][2*digit-2] = digit_negative[digit-1];
      rows[digit][2*digit+:25] = selected[digit];
      rows[digit][2*digit+25] = ~digit_negative[digit];
      if (2*digit+26 < 48) begin
        rows[digit][2*digit+26] = 1'b1;
      end
    end
    rows[12][22] = digit_negative[11];
    rows[12][47:24] = selected[12][23:0];
  end

  // Compressor tree, 13 rows to 9, 6, 4, 3 and 2
  logic [8:0][47:0] level1;
  logic [5:0][47:0] level2;
  logic [3:0][47:0] level3;
  logic [2:0][47:0] level4;

  for (genvar group = 0; group < 4; group++) begin : g_level1
    fdu_csa #(.WIDTH(48)) u_csa (
      .a     (rows[3*group]),
      .b     (rows[3*group+1]),
      .c     (rows[3*group+2]),
      .sum   (level1[2*group]),
      .carry (level1[2*group+1])
    );
  end
  assign level1[8] = rows[12];

  for (genvar group = 0; group < 3; group++) begin : g_level2
    fdu_csa #(.WIDTH(48)) u_csa (
      .a     (level1[3*group]),
      .b     (level1[3*group+1]),
      .c     (level1[3*group+2]),
      .sum   (level2[2*group]),
      .carry (level2[2*group+1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : g_level3
    fdu_csa #(.WIDTH(48)) u_csa (
      .a     (level2[3*group]),
      .b     (level2[3*group+1]),
      .c     (level2[3*group+2]),
      .sum   (level3[2*group]),
      .carry (level3[2*group+1])
    );
  end

  fdu_csa #(.WIDTH(48)) u_level4 (
    .a     (level3[0]),
    .b     (level3[1]),
    .c     (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );
  assign level4[2] = level3[3];

  fdu_csa #(.WIDTH(48)) u_level5 (
    .a     (level4[0]),
    .b     (level4[1]),
    .c     (level4[2]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
