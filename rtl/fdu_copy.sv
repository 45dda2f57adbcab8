// Copy logic for blocks of the running task's group.
// Flits come from the second ring register. A counted block takes a free block
// buffer at its first flit and is written flit by flit through one register
// stage, and the buffer is handed to the issue sequencer when its last flit is
// written. Drops, strays, long blocks and missing last flits are reported here
// as single-cycle events.
module fdu_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   early_group,
  input  logic         starting,
  input  logic [7:0]   start_group,
  input  logic [7:0]   task_group,

  input  logic         tap_valid,
  input  logic         tap_first,
  input  logic         tap_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   tap_group,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] tap_data,

  input  logic         running,
  input  logic         count_open,
  input  logic [1:0]   release_buffer,

  output logic [1:0]   write_en,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,

  output logic         complete_valid,
  output logic         complete_buffer,
  output logic [7:0]   complete_last,

  output logic         count_block,
  output logic         drop_block,
  output logic         flag_stray,
  output logic         flag_long,
  output logic         busy
);

  logic       open_q;
  logic       copying_q;
  logic       buffer_q;
  logic [8:0] flit_q;
  logic [1:0] allocated_q;

  logic       write_valid_q;
  logic       write_buffer_q;
  logic [7:0] write_addr_q;
  logic       write_last_q;

  logic       open_d;
  logic       copying_d;
  logic       buffer_d;
  logic [8:0] flit_d;
  logic [1:0] allocated_d;
  logic       write;
  logic [7:0] write_index;
  logic       write_last;
  logic       hit;
  logic       data_clk;

  // The group compare is made a cycle early on the first ring register, against
  // the group the task will have. Both groups are compared and the start,
  // which comes late from the density port, selects after the registers.
  logic match_start_q;
  logic match_task_q;
  logic starting_q;

  always_ff @(posedge clk) begin
    match_start_q <= (early_group == start_group);
    match_task_q <= (early_group == task_group);
    starting_q <= starting;
  end

  assign hit = tap_valid && (starting_q ? match_start_q : match_task_q);

  // Block rules
  always_comb begin
    open_d = open_q;
    copying_d = copying_q;
    buffer_d = buffer_q;
    flit_d = flit_q;
    allocated_d = allocated_q & ~release_buffer;
    write = 1'b0;
    write_index = flit_q[7:0];
    write_last = 1'b0;
    count_block = 1'b0;
    drop_block = 1'b0;
    flag_stray = 1'b0;
    flag_long = 1'b0;

    if (!running) begin
      open_d = 1'b0;
      copying_d = 1'b0;
      flag_stray = hit;
    end else if (hit && tap_first) begin
      if (copying_q) begin
        flag_long = 1'b1;
        allocated_d[buffer_q] = 1'b0;
      end

      if (!count_open) begin
        flag_stray = 1'b1;
        open_d = 1'b0;
        copying_d = 1'b0;
      end else if (allocated_d != 2'b11) begin
        count_block = 1'b1;
        buffer_d = allocated_d[0];
        allocated_d[buffer_d] = 1'b1;
        write = 1'b1;
        write_index = 8'd0;
        write_last = tap_last;
        open_d = !tap_last;
        copying_d = !tap_last;
        flit_d = 9'd1;
      end else begin
        count_block = 1'b1;
        drop_block = 1'b1;
        open_d = !tap_last;
        copying_d = 1'b0;
      end
    end else if (hit) begin
      if (!open_q) begin
        flag_stray = 1'b1;
      end else if (copying_q && flit_q[8]) begin
        flag_long = 1'b1;
        allocated_d[buffer_q] = 1'b0;
        copying_d = 1'b0;
        open_d = !tap_last;
      end else if (copying_q) begin
        write = 1'b1;
        write_last = tap_last;
        flit_d = flit_q + 9'd1;
        open_d = !tap_last;
        copying_d = !tap_last;
      end else begin
        open_d = !tap_last;
      end
    end
  end

  // Block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      copying_q <= 1'b0;
      allocated_q <= 2'b00;
      write_valid_q <= 1'b0;
    end else begin
      open_q <= open_d;
      copying_q <= copying_d;
      allocated_q <= allocated_d;
      write_valid_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    buffer_q <= buffer_d;
    flit_q <= flit_d;
    write_buffer_q <= buffer_d;
    write_addr_q <= write_index;
    write_last_q <= write_last;
  end

  // Write data
  fdu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= tap_data;
  end

  assign write_en[0] = write_valid_q && !write_buffer_q;
  assign write_en[1] = write_valid_q && write_buffer_q;
  assign write_addr = write_addr_q;

  // The last write reaches the macro at the edge where the issue side takes the block
  assign complete_valid = write_valid_q && write_last_q;
  assign complete_buffer = write_buffer_q;
  assign complete_last = write_addr_q;

  assign busy = copying_q || (allocated_q != 2'b00) || write_valid_q;

endmodule
