// Register copy kept as its own instance
//
// Synthesis merges registers that take the same input, so a register that is
// copied to share a wide fanout between its copies is one of these, each copy
// with its own instance and its own part of the loads.
(* keep_hierarchy *)
module fdu_clone_reg #(
  parameter int WIDTH = 1
)
(
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
