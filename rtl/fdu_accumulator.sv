// The tile's 25 accumulators of 56 bits and their read register
//
// Each lane picks its entry's sum with its one-hot read select, adds its 58-bit
// merged addend and saturates the result to the 56-bit range. The merge has
// left at most one lane per entry, so each entry takes the result of the lane
// whose write select names it. An entry's clock gate opens on a write, a clear or a reset,
// and the latter two load zero.
module fdu_accumulator
  import fdu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             clear,
  input  logic [LANES-1:0]                 sum_valid,
  input  logic [LANES-1:0][ENTRIES-1:0]    sum_select,
  input  logic [LANES-1:0][ENTRIES-1:0]    write_select,
  input  logic [LANES-1:0][SUM_WIDTH-1:0]  sum,
  input  logic                             read_enable,
  input  logic [4:0]                       read_entry,
  output logic [ACC_WIDTH-1:0]             read_data,
  output logic                             saturated
);

  logic [ENTRIES-1:0][ACC_WIDTH-1:0] total;
  logic [LANES-1:0][ACC_WIDTH-1:0] result;
  logic [LANES-1:0] lane_saturated;
  logic wipe;

  assign wipe = clear | ~rst_n;

  // Per-lane select, add and saturate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ACC_WIDTH-1:0] current;
    logic [SUM_WIDTH-1:0] updated;

    always_comb begin
      current = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        current = current | ({ACC_WIDTH{sum_select[lane][entry]}} & total[entry]);
      end
    end

    fdu_prefix_adder #(.WIDTH(SUM_WIDTH)) u_adder (
      .a        ({{(SUM_WIDTH-ACC_WIDTH){current[ACC_WIDTH-1]}}, current}),
      .b        (sum[lane]),
      .carry_in (1'b0),
      .sum      (updated)
    );

    assign lane_saturated[lane] = (updated[SUM_WIDTH-1:ACC_WIDTH-1] != '0) & (updated[SUM_WIDTH-1:ACC_WIDTH-1] != '1);
    assign result[lane] = lane_saturated[lane] ? {updated[SUM_WIDTH-1], {(ACC_WIDTH-1){~updated[SUM_WIDTH-1]}}} : updated[ACC_WIDTH-1:0];
  end

  assign saturated = |(sum_valid & lane_saturated);

  // Entry write
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic write;
    logic [ACC_WIDTH-1:0] write_data;
    logic entry_clk;
    logic [ACC_WIDTH-1:0] entry_total;

    always_comb begin
      write = wipe;
      write_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        write = write | write_select[lane][entry];
        write_data = write_data | ({ACC_WIDTH{write_select[lane][entry]}} & result[lane]);
      end
      if (wipe) begin
        write_data = '0;
      end
    end

    fdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_total <= write_data;
    end

    assign total[entry] = entry_total;
  end

  // Read register, reset so that the output is defined from the start
  logic [ACC_WIDTH-1:0] read_select;
  logic read_clk;

  always_comb begin
    read_select = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_entry == entry[4:0]) begin
        read_select = total[entry];
      end
    end
  end

  fdu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_select;
    end
  end

endmodule
