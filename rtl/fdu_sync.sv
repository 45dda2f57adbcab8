// Two-flop synchronizer for a level crossing between clock domains
module fdu_sync (
  input  logic clk,
  input  logic level_in,
  output logic level_out
);

  (* async_reg = "true" *) logic meta;
  (* async_reg = "true" *) logic stable;

  always_ff @(posedge clk) begin
    meta <= level_in;
    stable <= meta;
  end

  assign level_out = stable;

endmodule
