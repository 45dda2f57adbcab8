// Drain sequencer and sum path.
// After a task the 300 sums are read in triangle order, one entry from every
// tile at once, with the owning tile named to its column. The returned column
// sums are merged at the centre and carried east through a short register
// chain. Reads are paced by credits for the output FIFO and its port register,
// and there are enough credits to cover the whole loop, so the drain streams
// one sum per cycle while the port takes them.
module fdu_drain
  import fdu_pkg::*;
#(
  parameter int CREDITS = 10
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic                 credit_return,

  output logic                 read_en,
  output logic [4:0]           read_entry,
  output logic [COLUMNS-1:0]   read_hit,
  output logic                 read_north,

  input  logic [ACC_WIDTH-1:0] column_sum [COLUMNS],

  output logic                 sum_valid,
  output logic [ACC_WIDTH-1:0] sum_data,
  output logic                 sum_last
);

  // A read comes back as a column sum four cycles after it leaves here, one
  // each for the column register, the tile's port and read registers and the
  // column sum register
  localparam int RETURN_DELAY = 4;

  logic       active_q;
  logic [4:0] row_q;
  logic [4:0] column_q;
  logic [3:0] credits_q;
  logic       issue;
  logic       final_element;
  logic [3:0] owner;
  logic [4:0] entry;

  // A returned credit is spent in the cycle it arrives, which shortens the loop by one
  assign issue = active_q && ((credits_q != 4'd0) || credit_return);
  assign final_element = (row_q == 5'd23) && (column_q == 5'd23);

  // Element walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      row_q <= 5'd0;
      column_q <= 5'd0;
    end else if (start) begin
      active_q <= 1'b1;
      row_q <= 5'd0;
      column_q <= 5'd0;
    end else if (issue) begin
      active_q <= !final_element;
      if (column_q == row_q) begin
        row_q <= row_q + 5'd1;
        column_q <= 5'd0;
      end else begin
        column_q <= column_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'(CREDITS);
    end else if (issue && !credit_return) begin
      credits_q <= credits_q - 4'd1;
    end else if (!issue && credit_return) begin
      credits_q <= credits_q + 4'd1;
    end
  end

  // Owner of the element
  always_comb begin
    if (row_q <= 5'd11) begin
      owner = row_q[3:0];
      entry = column_q;
    end else begin
      owner = 4'(5'd23 - row_q);
      entry = 5'd24 - row_q + column_q;
    end
  end

  // Read request to the columns
  logic                    read_last;
  logic [RETURN_DELAY-1:0] return_valid_q;
  logic [RETURN_DELAY-1:0] return_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      return_valid_q <= '0;
    end else begin
      read_en <= issue;
      return_valid_q <= {return_valid_q[RETURN_DELAY-2:0], read_en};
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= entry;
    read_north <= (owner < 4'(COLUMNS));
    for (int c = 0; c < COLUMNS; c++) begin
      read_hit[c] <= (owner == 4'(c)) || (owner == 4'(c + COLUMNS));
    end
    read_last <= final_element;
    return_last_q <= {return_last_q[RETURN_DELAY-2:0], read_last};
  end

  // Merge the columns, then two registers east
  logic                 merge_valid_q;
  logic                 merge_last_q;
  logic [ACC_WIDTH-1:0] merge_q;
  logic                 east_valid_q;
  logic                 east_last_q;
  logic [ACC_WIDTH-1:0] east_q;
  logic [ACC_WIDTH-1:0] merged;
  logic                 merge_clk;
  logic                 east_clk;
  logic                 out_clk;

  always_comb begin
    merged = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      merged = merged | column_sum[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      merge_valid_q <= return_valid_q[RETURN_DELAY-1];
      east_valid_q <= merge_valid_q;
      sum_valid <= east_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    merge_last_q <= return_last_q[RETURN_DELAY-1];
    east_last_q <= merge_last_q;
    sum_last <= east_last_q;
  end

  fdu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (return_valid_q[RETURN_DELAY-1]),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  fdu_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (merge_valid_q),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  fdu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (east_valid_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_q <= merged;
  end

  always_ff @(posedge east_clk) begin
    east_q <= merge_q;
  end

  always_ff @(posedge out_clk) begin
    sum_data <= east_q;
  end

`ifndef SYNTHESIS
  // The checks start after the first reset, since rst_n comes from a register that
  // holds an arbitrary value until the reset synchronizer reaches it
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credits_q <= 4'(CREDITS));
`endif

endmodule
