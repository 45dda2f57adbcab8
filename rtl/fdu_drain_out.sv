// Drain output stage at the east edge: a small FIFO behind the port registers
module fdu_drain_out
  import fdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sum_valid,
  input  logic [ACC_WIDTH-1:0] sum_data,
  input  logic                 sum_last,

  output logic                 drain_valid,
  input  logic                 drain_ready,
  output logic [63:0]          drain_data,
  output logic                 drain_last,

  output logic                 credit_return,
  output logic                 last_taken
);

  localparam int DEPTH = 4;

  logic [ACC_WIDTH-1:0] entry_data_q [DEPTH];
  logic                 entry_last_q [DEPTH];
  logic [1:0]           write_ptr_q;
  logic [1:0]           read_ptr_q;
  logic [2:0]           count_q;
  logic                 take;
  logic                 load;
  logic                 entry_clk [DEPTH];
  logic                 out_clk;

  assign take = drain_valid && drain_ready;
  assign load = (count_q != 3'd0) && (!drain_valid || take);

  // FIFO pointers, space is guaranteed by the drain credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (sum_valid) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (load) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      if (sum_valid && !load) begin
        count_q <= count_q + 3'd1;
      end else if (!sum_valid && load) begin
        count_q <= count_q - 3'd1;
      end
    end
  end

  // FIFO entries
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    fdu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (sum_valid && (write_ptr_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [ACC_WIDTH-1:0] data_r;
    logic                 last_r;

    always_ff @(posedge entry_clk[e]) begin
      data_r <= sum_data;
      last_r <= sum_last;
    end

    assign entry_data_q[e] = data_r;
    assign entry_last_q[e] = last_r;
  end

  // Port registers, held until taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (load) begin
      drain_valid <= 1'b1;
    end else if (take) begin
      drain_valid <= 1'b0;
    end
  end

  fdu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    drain_data <= {{(64 - ACC_WIDTH){entry_data_q[read_ptr_q][ACC_WIDTH-1]}}, entry_data_q[read_ptr_q]};
    drain_last <= entry_last_q[read_ptr_q];
  end

  // Returned to the centre one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      credit_return <= take;
      last_taken <= take && drain_last;
    end
  end

  // Drain credits never let the FIFO overflow
  assert property (@(posedge clk) disable iff (!rst_n) sum_valid |-> (count_q < 3'(DEPTH)) || load);

endmodule
