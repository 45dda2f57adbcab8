// Right shift of the product into the addend window, with round and sticky bits
//
// The product enters nine places left of the 2^-36 weight plus one guard
// place, so a shift of 0 puts it at the 2^9 scale and a shift of 57 leaves
// only its top bit in the round position. Shifts of 58 or more clear the
// window. The stages shift by 32 first so that the widest OR of shifted-out
// bits works on the unshifted input.
module fdu_align_shifter (
  input  logic [47:0] product,
  input  logic [5:0]  shift,
  output logic [56:0] magnitude,
  output logic        round_bit,
  output logic        sticky
);

  logic [6:0][57:0] window;
  logic [6:0] lost;

  assign window[0] = {product, 10'd0};
  assign lost[0] = 1'b0;

  for (genvar step = 0; step < 6; step++) begin : g_step
    localparam int DISTANCE = 32 >> step;
    logic shift_step;
    assign shift_step = shift[5-step];
    assign window[step+1] = shift_step ? {{DISTANCE{1'b0}}, window[step][57:DISTANCE]} : window[step];
    assign lost[step+1] = lost[step] | (shift_step & (|window[step][DISTANCE-1:0]));
  end

  assign magnitude = window[6][57:1];
  assign round_bit = window[6][0];
  assign sticky = lost[6];

endmodule
