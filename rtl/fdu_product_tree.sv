// Booth partial products of a 24 x 24-bit significand product, reduced to four rows
//
// Each of the 13 Booth digits selects 0, 1 or 2 times the multiplicand and
// inverts it when negative, and the +1 of a negative row rides in a free slot
// of the next row. Sign extension is replaced by the usual constant prefix
// (not-sign, sign, sign on row 0 and one, not-sign on the others), whose sum
// is 2^49 and vanishes modulo 2^48. A three-level tree of 3:2 compressors then
// reduces the 13 rows to four, and the lane takes the last two levels into its
// next stage.
module fdu_product_tree (
  input  logic [12:0]      digit_negative,
  input  logic [12:0]      digit_one,
  input  logic [12:0]      digit_two,
  input  logic [23:0]      multiplicand,
  output logic [3:0][47:0] rows
);

  logic [12:0][24:0] selected;
  logic [12:0][47:0] placed;

  // Digit selection
  for (genvar digit = 0; digit < 13; digit++) begin : g_select
    logic [24:0] magnitude;
    assign magnitude = ({25{digit_one[digit]}} & {1'b0, multiplicand}) | ({25{digit_two[digit]}} & {multiplicand, 1'b0});
    assign selected[digit] = magnitude ^ {25{digit_negative[digit]}};
  end

  // Row placement
  always_comb begin
    placed = '0;
    placed[0][24:0] = selected[0];
    placed[0][25] = digit_negative[0];
    placed[0][26] = digit_negative[0];
    placed[0][27] = ~digit_negative[0];
    for (int digit = 1; digit < 12; digit++) begin
      placed[digit][2*digit-2] = digit_negative[digit-1];
      placed[digit][2*digit+:25] = selected[digit];
      placed[digit][2*digit+25] = ~digit_negative[digit];
      if (2*digit+26 < 48) begin
        placed[digit][2*digit+26] = 1'b1;
      end
    end
    placed[12][22] = digit_negative[11];
    placed[12][47:24] = selected[12][23:0];
  end

  // Compressor tree, 13 rows to 9, 6 and 4
  logic [8:0][47:0] level1;
  logic [5:0][47:0] level2;

  for (genvar group = 0; group < 4; group++) begin : g_level1
    fdu_csa #(.WIDTH(48)) u_csa (
      .a     (placed[3*group]),
      .b     (placed[3*group+1]),
      .c     (placed[3*group+2]),
      .sum   (level1[2*group]),
      .carry (level1[2*group+1])
    );
  end
  assign level1[8] = placed[12];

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
      .sum   (rows[2*group]),
      .carry (rows[2*group+1])
    );
  end

endmodule
