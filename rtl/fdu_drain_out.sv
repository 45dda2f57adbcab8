// Drain output stage at the east edge: a small FIFO behind two port register
// banks. The banks are loaded in turn and shown at the port in turn, so that
// drain_ready reaches only the bank pointer, the bank flags and the credit
// flops, and no register's load waits for it. A sum that finds the FIFO empty
// and the next bank free goes straight to that bank, otherwise it waits in the
// FIFO. Every take returns one credit to the drain sequencer, which never has
// more sums in flight than the FIFO and the banks hold together.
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
  logic                     stored;
  logic                     bypass;
  logic                     push;
  logic                     pop;
  logic                     load;
  logic                     entry_clk [DEPTH];

  // Port register banks: load_bank_q is the next bank to load, show_bank_q the
  // bank at the port, bank_full_q a flag for each bank. drain_last is a control
  // output, so its bank bits have a reset and are cleared by the take.
  logic                     load_bank_q;
  logic                     show_bank_q;
  logic [1:0]               bank_full_q;
  logic [ACC_WIDTH-1:0]     bank_data_q [2];
  logic [1:0]               bank_last_q;
  logic                     bank_clk [2];

  assign drain_valid = bank_full_q[show_bank_q];
  assign take = drain_valid && drain_ready;
  assign stored = (count_q != '0);
  assign load = (stored || sum_valid) && !bank_full_q[load_bank_q];
  assign bypass = load && !stored;
  assign push = sum_valid && !bypass;
  assign pop = load && stored;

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
  // when the sum stays.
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

  // Bank pointers and flags. A bank is loaded only while its flag is clear and
  // is cleared only by a take while it is at the port, so the two never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_bank_q <= 1'b0;
      show_bank_q <= 1'b0;
      bank_full_q <= '0;
      bank_last_q <= '0;
    end else begin
      if (load) begin
        load_bank_q <= !load_bank_q;
        bank_full_q[load_bank_q] <= 1'b1;
        bank_last_q[load_bank_q] <= stored ? entry_last_q[read_ptr_q] : sum_last;
      end
      if (take) begin
        show_bank_q <= !show_bank_q;
        bank_full_q[show_bank_q] <= 1'b0;
        bank_last_q[show_bank_q] <= 1'b0;
      end
    end
  end

  // Bank data, clocked only on its own load, whose terms are all registers
  logic [ACC_WIDTH-1:0] next_data;

  assign next_data = stored ? entry_data_q[read_ptr_q] : sum_data;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    fdu_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (load && (load_bank_q == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    logic [ACC_WIDTH-1:0] data_r;

    always_ff @(posedge bank_clk[b]) begin
      data_r <= next_data;
    end

    assign bank_data_q[b] = data_r;
  end

  // The port shows the bank under the pointer through one multiplexer level
  logic [ACC_WIDTH-1:0] shown_data;

  assign shown_data = bank_data_q[show_bank_q];
  assign drain_data = {{(64 - ACC_WIDTH){shown_data[ACC_WIDTH-1]}}, shown_data};
  assign drain_last = bank_last_q[show_bank_q];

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
  // Sums leave in the order they were loaded: a take leaves the other bank at the port
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) take |=> show_bank_q != $past(show_bank_q));
`endif

endmodule
