// The tile's 25 accumulators of 56 bits and their read register
//
// Each lane adds its 58-bit merged sum to its entry's value and registers the
// result, which reaches the entry one edge later, so the wide write to the
// entries stays out of the one-cycle loop. The entry's value is selected one
// stage early, in the merge stage, and a lane whose entry still has a result
// waiting in that register takes the register instead. An entry holds the
// exact 58-bit sum of its last update and every reader saturates it to 56
// bits, so the loop decides no overflow.
module fdu_accumulator
  import fdu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             clear,
  input  logic [LANES-1:0]                 next_valid,
  input  logic [LANES-1:0][4:0]            next_entry,
  input  logic [LANES-1:0][4:0]            select_entry,
  input  logic [LANES-1:0]                 sum_valid,
  input  logic [LANES-1:0][ENTRIES-1:0]    write_select,
  input  logic [LANES-1:0][SUM_WIDTH-1:0]  sum,
  output logic [LANES-1:0][SUM_WIDTH-1:0]  entry_value_next,
  input  logic [LANES-1:0][SUM_WIDTH-1:0]  entry_value,
  input  logic                             read_enable,
  input  logic [4:0]                       read_entry,
  output logic [ACC_WIDTH-1:0]             read_data,
  output logic                             saturated
);

  // A 58-bit sum beyond the 56-bit range, and the limit that it saturates to
  function automatic logic beyond(input logic [SUM_WIDTH-1:0] value);
    return (value[SUM_WIDTH-1:ACC_WIDTH-1] != '0) & (value[SUM_WIDTH-1:ACC_WIDTH-1] != '1);
  endfunction

  function automatic logic [ACC_WIDTH-1:0] saturate(input logic [SUM_WIDTH-1:0] value);
    if (beyond(value)) begin
      return {value[SUM_WIDTH-1], {(ACC_WIDTH-1){~value[SUM_WIDTH-1]}}};
    end
    return value[ACC_WIDTH-1:0];
  endfunction

  // Copies of the operand select of the accumulate loop, and the bits of each
  localparam int SELECT_COPIES = 4;
  localparam int SELECT_BITS = (SUM_WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;

  logic [ENTRIES-1:0][SUM_WIDTH-1:0] total;
  logic [LANES-1:0][4:0] result_entry;
  logic [LANES-1:0][SUM_WIDTH-1:0] result;
  logic [LANES-1:0][LANES-1:0] pending_next;
  logic [LANES-1:0][SELECT_COPIES-1:0][LANES:0] pending_select;
  logic [LANES-1:0] written_valid;
  logic [LANES-1:0][4:0] written_entry;
  logic [LANES-1:0][SUM_WIDTH-1:0] written_value;
  logic wipe;

  assign wipe = clear | ~rst_n;

  // Lanes whose next entry is the one that a lane writes now, registered. A
  // lane with none of them takes its registered entry value, unless a wipe
  // has zeroed the entries, and then it takes nothing.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        pending_next[lane][other] = next_valid[lane] & write_select[other][next_entry[lane]];
      end
    end
  end

  // Each lane's select drives all 58 bits of its operand, so the register is
  // copied and each copy drives a quarter of the bits. Bit LANES of a copy is
  // the lane's own entry value, bits 0 to LANES-1 the registered results.
  for (genvar lane = 0; lane < LANES; lane++) begin : pending_copy
    for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_copy
      fdu_clone_reg #(.WIDTH(LANES + 1)) u_reg (
        .clk (clk),
        .d   ({(pending_next[lane] == '0) & ~wipe, pending_next[lane] & {LANES{~wipe}}}),
        .q   (pending_select[lane][copy])
      );
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SUM_WIDTH-1:0] current;
    logic [SUM_WIDTH-1:0] updated;
    logic [SUM_WIDTH-1:0] sum_less_one;
    logic [SUM_WIDTH-1:0] limited;

    // Entry value after this edge, for the merge stage to register. As in the
    // entry write below, a registered result for the entry replaces what the
    // entry holds now. The select is an AND-OR of a one-hot decode, which
    // synthesis would otherwise build as a priority chain 25 deep.
    always_comb begin
      logic forward;
      logic [SUM_WIDTH-1:0] written;

      entry_value_next[lane] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_value_next[lane] = entry_value_next[lane] | ({SUM_WIDTH{select_entry[lane] == entry[4:0]}} & total[entry]);
      end

      forward = 1'b0;
      written = '0;
      for (int other = 0; other < LANES; other++) begin
        if (written_valid[other] && written_entry[other] == select_entry[lane]) begin
          forward = 1'b1;
          written = written | written_value[other];
        end
      end
      if (forward) begin
        entry_value_next[lane] = written;
      end
    end

    // Entry value, or the result on its way to the entry
    always_comb begin
      result_entry[lane] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (write_select[lane][entry]) begin
          result_entry[lane] = entry[4:0];
        end
      end

      for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin
        logic [LANES:0] select;
        select = pending_select[lane][bit_index / SELECT_BITS];
        current[bit_index] = select[LANES] & entry_value[lane][bit_index];
        for (int other = 0; other < LANES; other++) begin
          current[bit_index] = current[bit_index] | (select[other] & written_value[other][bit_index]);
        end
      end
    end

    // Add to the entry as it is held
    fdu_prefix_adder #(.WIDTH(SUM_WIDTH)) u_adder (
      .a        (current),
      .b        (sum[lane]),
      .carry_in (1'b0),
      .sum      (updated)
    );

    // Limit plus merged sum: 2^55 - 1 + s = (s - 1) + 2^55, and -2^55 + s
    always_comb begin
      logic borrow;
      borrow = 1'b1;
      for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin
        sum_less_one[bit_index] = sum[lane][bit_index] ^ borrow;
        borrow = borrow & ~sum[lane][bit_index];
      end
    end

    assign limited = current[SUM_WIDTH-1]
      ? {sum[lane][SUM_WIDTH-1:ACC_WIDTH-1] - 3'd1, sum[lane][ACC_WIDTH-2:0]}
      : {sum_less_one[SUM_WIDTH-1:ACC_WIDTH-1] + 3'd1, sum_less_one[ACC_WIDTH-2:0]};

    assign result[lane] = beyond(current) ? limited : updated;
  end

  // Results on their way to the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= sum_valid & {LANES{~clear}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_written
    logic written_clk;
    logic [4:0] entry_payload;
    logic [SUM_WIDTH-1:0] value_payload;

    fdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (written_clk)
    );

    always_ff @(posedge written_clk) begin
      entry_payload <= result_entry[lane];
      value_payload <= result[lane];
    end

    assign written_entry[lane] = entry_payload;
    assign written_value[lane] = value_payload;
  end

  // Overflow flag from the registered results
  always_comb begin
    saturated = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      saturated = saturated | (written_valid[lane] & beyond(written_value[lane]));
    end
  end

  // Entry write
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic write;
    logic [SUM_WIDTH-1:0] write_data;
    logic entry_clk;
    logic [SUM_WIDTH-1:0] entry_total;

    always_comb begin
      write = wipe;
      write_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (written_valid[lane] && written_entry[lane] == entry[4:0]) begin
          write = 1'b1;
          write_data = write_data | written_value[lane];
        end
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

  // Read register, reset so that the output is defined from the start. A
  // read on the edge that writes its entry takes the registered result.
  logic [SUM_WIDTH-1:0] read_word;
  logic read_clk;

  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_word = read_word | ({SUM_WIDTH{read_entry == entry[4:0]}} & total[entry]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (written_valid[lane] && written_entry[lane] == read_entry) begin
        read_word = written_value[lane];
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
      read_data <= saturate(read_word);
    end
  end

endmodule
