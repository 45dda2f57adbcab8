// Radix-4 Booth recoding of an unsigned 24-bit significand into 13 digits
module fdu_booth_recoder (
  input  logic [23:0] multiplier,
  output logic [12:0] digit_negative,
  output logic [12:0] digit_one,
  output logic [12:0] digit_two
);

  // Two zero bits on top keep the last digit non-negative
  logic [26:0] padded;

  assign padded = {2'b00, multiplier, 1'b0};

  for (genvar digit = 0; digit < 13; digit++) begin : g_digit
    assign digit_negative[digit] = padded[2*digit+2];
    assign digit_one[digit] = padded[2*digit+1] ^ padded[2*digit];
    assign digit_two[digit] = (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit]) | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
  end

endmodule
