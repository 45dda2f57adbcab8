// Kogge-Stone parallel-prefix adder
//
// Bit generate and propagate terms are combined over distances 1, 2, 4 and
// so on, so every carry is ready after ceil(log2(WIDTH)) prefix levels with
// a fanout of two per node. The carry-in enters as the generate term below bit
// 0. The prefix operator follows High-Speed Multi Operand Addition Utilizing
// Flag Bits, section 3.6 (Parallel Prefix Adders).
module fdu_prefix_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;

  // Bit terms
  assign half_sum = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  // Prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= DISTANCE) begin : g_node
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index] | (group_propagate[level][bit_index] & group_generate[level][bit_index-DISTANCE]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][bit_index-DISTANCE];
      end else begin : g_pass
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // Sum
  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
