// Drain output stage at the east edge: a small FIFO behind the port registers.
// A sum that finds the FIFO empty and the port register free goes straight to
// the port, otherwise it waits in the FIFO. Every take returns one credit to
// the drain sequencer, which never has more sums in flight than the FIFO and
// the port register hold together.
module fdu_drain_out
  import fdu_pkg::*;
#(
  parameter int DEPTH = 8
)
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

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [ACC_WIDTH-1:0]     entry_data_q [DEPTH];
  logic                     entry_last_q [DEPTH];
  logic [POINTER_WIDTH-1:0] write_ptr_q;
  logic [POINTER_WIDTH-1:0] read_ptr_q;
  logic [POINTER_WIDTH:0]   count_q;
  logic                     take;
  logic                     port_free;
  logic                     stored;
  logic                     bypass;
  logic                     push;
  logic                     pop;
  logic                     load;
  logic                     entry_clk [DEPTH];
  logic                     out_clk;

  assign take = drain_valid && drain_ready;
  assign port_free = !drain_valid || take;
  assign stored = (count_q != '0);
  assign bypass = port_free && !stored && sum_valid;
  assign push = sum_valid && !bypass;
  assign pop = port_free && stored;
  assign load = pop || bypass;

  // FIFO pointers, space is guaranteed by the drain credits
  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    advance = (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= advance(write_ptr_q);
      end
      if (pop) begin
        read_ptr_q <= advance(read_ptr_q);
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (!push && pop) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // FIFO entries. Every sum is written at the write pointer, which only moves
  // when the sum stays, so the entry gates do not wait for drain_ready.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    fdu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (sum_valid && (write_ptr_q == POINTER_WIDTH'(e))),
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
  logic [ACC_WIDTH-1:0] next_data;
  logic                 next_last;

  assign next_data = stored ? entry_data_q[read_ptr_q] : sum_data;
  assign next_last = stored ? entry_last_q[read_ptr_q] : sum_last;

  // drain_last is a control output, so it has a reset and is not gated with the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
    end else if (load) begin
      drain_valid <= 1'b1;
      drain_last <= next_last;
    end else if (take) begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
    end
  end

  // The port register's clock is gated on a sum to move, and the register
  // loads through its enable, since load waits for drain_ready, which comes
  // late in the cycle: a gate enable has to settle before the gated clock,
  // which leaves the gate ahead of the register's tree.
  fdu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sum_valid || stored),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load) begin
      drain_data <= {{(64 - ACC_WIDTH){next_data[ACC_WIDTH-1]}}, next_data};
    end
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

`ifndef SYNTHESIS
  // The checks start after the first reset, since rst_n comes from a register that
  // holds an arbitrary value until the reset synchronizer reaches it
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Drain credits never let the FIFO overflow
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> (count_q < (POINTER_WIDTH+1)'(DEPTH)) || pop);
`endif

endmodule
