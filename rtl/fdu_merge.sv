// Exact sum of same-cycle addends that target one accumulator entry
//
// Every pair of lanes compares its entries one cycle ahead, on the lanes' last
// stage, to keep the compare out of this stage. The lowest lane of each set of
// equal entries adds the addends of the higher lanes in the set at 58 bits,
// through a 3:2 compressor and a prefix adder, and the higher lanes go
// invalid. The surviving lanes leave with a one-hot write select that is zero
// when the lane is idle, and the carriers also go out unregistered for the
// accumulator to compare entries one stage early. Each carrier's entry value,
// which the accumulator selects, is registered here beside its sum, so that
// the accumulator's loop starts from a register.
module fdu_merge
  import fdu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [LANES-1:0]                   next_valid,
  input  logic [LANES-1:0][4:0]              next_entry,
  input  logic [LANES-1:0][ACC_WIDTH-1:0]    addend,
  input  logic [LANES-1:0][4:0]              addend_entry,
  input  logic [LANES-1:0]                   nan_event,
  input  logic [LANES-1:0]                   overflow_event,
  input  logic [LANES-1:0][SUM_WIDTH-1:0]    entry_value_next,
  output logic [LANES-1:0]                   carrier,
  output logic [LANES-1:0]                   sum_valid,
  output logic [LANES-1:0][ENTRIES-1:0]      write_select,
  output logic [LANES-1:0][SUM_WIDTH-1:0]    sum,
  output logic [LANES-1:0][SUM_WIDTH-1:0]    entry_value,
  output logic                               nan_seen,
  output logic                               overflow_seen
);

  logic [LANES-1:0][LANES-1:0] same_entry;
  logic [LANES-1:0][LANES-1:0][SUM_WIDTH-1:0] operand;

  // Entry comparison, one cycle early, the diagonal being the addend valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_entry <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          same_entry[lane][other] <= next_valid[lane] & next_valid[other] & (next_entry[lane] == next_entry[other]);
        end
      end
    end
  end

  // Lowest lane of each set carries the sum
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      carrier[lane] = same_entry[lane][lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (same_entry[lower][lane]) begin
          carrier[lane] = 1'b0;
        end
      end
    end
  end

  // Operands, sign-extended to 58 bits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        operand[lane][other] = '0;
        if (other >= lane) begin
          operand[lane][other] = {(SUM_WIDTH){same_entry[lane][other]}} & {{(SUM_WIDTH-ACC_WIDTH){addend[other][ACC_WIDTH-1]}}, addend[other]};
        end
      end
    end
  end

  // Per-lane sum, 3:2 compressors down to two operands, then the prefix adder
  logic [LANES-1:0][SUM_WIDTH-1:0] lane_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    logic [LANES-1:1][SUM_WIDTH-1:0] partial_sum;
    logic [LANES-1:1][SUM_WIDTH-1:0] partial_carry;

    assign partial_sum[1] = operand[lane][0];
    assign partial_carry[1] = operand[lane][1];

    for (genvar other = 2; other < LANES; other++) begin : g_compress
      fdu_csa #(.WIDTH(SUM_WIDTH)) u_csa (
        .a     (partial_sum[other-1]),
        .b     (partial_carry[other-1]),
        .c     (operand[lane][other]),
        .sum   (partial_sum[other]),
        .carry (partial_carry[other])
      );
    end

    fdu_prefix_adder #(.WIDTH(SUM_WIDTH)) u_adder (
      .a        (partial_sum[LANES-1]),
      .b        (partial_carry[LANES-1]),
      .carry_in (1'b0),
      .sum      (lane_sum[lane])
    );
  end

  // Valids, write selects and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= '0;
      write_select <= '0;
      nan_seen <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      sum_valid <= carrier;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          write_select[lane][entry] <= carrier[lane] & (addend_entry[lane] == entry[4:0]);
        end
      end
      nan_seen <= |nan_event;
      overflow_seen <= |overflow_event;
    end
  end

  // Sum and entry value payload
  for (genvar lane = 0; lane < LANES; lane++) begin : g_payload
    logic sum_clk;
    logic [SUM_WIDTH-1:0] sum_payload;
    logic [SUM_WIDTH-1:0] value_payload;

    fdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (carrier[lane]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_payload <= lane_sum[lane];
      value_payload <= entry_value_next[lane];
    end

    assign sum[lane] = sum_payload;
    assign entry_value[lane] = value_payload;
  end

endmodule
