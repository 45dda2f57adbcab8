// Right shift of the product window into the addend window, with the OR of shifted-out bits
//
// The window holds the product nine places left of the 2^-36 weight plus one
// guard place, so a total shift of 0 puts it at the 2^9 scale and a shift of
// 57 leaves only its top bit in the round position. Shifts of 58 or more clear
// the window. The steps go from FIRST down by halves, so the lane can take the
// widest step in one stage and the rest in the next, and the widest OR of
// shifted-out bits works on the unshifted input.
module fdu_align_shifter #(
  parameter int FIRST = 32,
  parameter int STEPS = 6
) (
  input  logic [57:0]      window_in,
  input  logic             lost_in,
  input  logic [STEPS-1:0] shift,
  output logic [57:0]      window_out,
  output logic             lost_out
);

  logic [STEPS:0][57:0] window;
  logic [STEPS:0] lost;

  assign window[0] = window_in;
  assign lost[0] = lost_in;

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    localparam int DISTANCE = FIRST >> step;
    logic shift_step;
    assign shift_step = shift[STEPS-1-step];
    assign window[step+1] = shift_step ? {{DISTANCE{1'b0}}, window[step][57:DISTANCE]} : window[step];
    assign lost[step+1] = lost[step] | (shift_step & (|window[step][DISTANCE-1:0]));
  end

  assign window_out = window[STEPS];
  assign lost_out = lost[STEPS];

endmodule
