// Update decode, stages 1 and 2 of the update pipeline.
// Stage 1 takes the record named by the read tag from the block buffer output,
// checks its indices and code, and registers the ordered index pairs and scale
// of each lane's update at edge 1. Stage 2 turns the pairs into the target's
// owner tile and entry and into the density word address, which the three
// density copies take at edge 2 beside the stage 2 registers.
module fdu_decode
  import fdu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        tag_valid,
  input  logic                        tag_buffer,
  input  logic                        tag_record,
  input  logic [1:0]                  tag_slot,
  input  logic [127:0]                buffer0_data,
  input  logic [127:0]                buffer1_data,

  output logic [LANES-1:0]            dens_read_en,
  output logic [LANES-1:0][7:0]       dens_read_addr,

  output logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0][3:0]       lane_owner,
  output logic [LANES-1:0][4:0]       lane_entry,
  output logic [LANES-1:0][3:0]       lane_scale,
  output logic [LANES-1:0]            lane_element,
  output logic [31:0]                 value,

  output logic                        record_issued,
  output logic                        record_discarded
);

  localparam int UPDATES = 6;

  // Index pairs of the six updates, target first and density second
  function automatic logic [4:0] pick(input logic [4:0] i, input logic [4:0] j,
                                      input logic [4:0] k, input logic [4:0] l, input int which);
    case (which)
      0: pick = i;
      1: pick = j;
      2: pick = k;
      default: pick = l;
    endcase
  endfunction

  localparam int TARGET_A [UPDATES] = '{0, 2, 0, 0, 1, 1};
  localparam int TARGET_B [UPDATES] = '{1, 3, 2, 3, 2, 3};
  localparam int DENSITY_A [UPDATES] = '{2, 0, 1, 1, 0, 0};
  localparam int DENSITY_B [UPDATES] = '{3, 1, 3, 2, 3, 2};

  // Row base r(r+1)/2 as a table
  function automatic logic [8:0] row_base(input logic [4:0] row);
    row_base = 9'd0;
    for (int r = 0; r < BASIS; r++) begin
      if (row == 5'(r)) begin
        row_base = 9'(r * (r + 1) / 2);
      end
    end
  endfunction

  // Record select and checks
  logic [127:0] word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]   index_i;
  logic [4:0]   index_j;
  logic [4:0]   index_k;
  logic [4:0]   index_l;
  logic [2:0]   code;
  logic         empty;
  logic         bad;
  logic         usable;

  assign word = tag_buffer ? buffer1_data : buffer0_data;
  assign record = tag_record ? word[127:64] : word[63:0];
  assign index_i = record[REC_I_LSB +: 5];
  assign index_j = record[REC_J_LSB +: 5];
  assign index_k = record[REC_K_LSB +: 5];
  assign index_l = record[REC_L_LSB +: 5];
  assign code = record[REC_CODE_LSB +: 3];

  assign empty = (code == CODE_EMPTY);
  assign bad = !empty && ((index_i >= 5'(BASIS)) || (index_j >= 5'(BASIS)) || (index_k >= 5'(BASIS)) ||
                          (index_l >= 5'(BASIS)) || code[2]);
  assign usable = !empty && !bad;

  // Record events, counted one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_issued <= 1'b0;
      record_discarded <= 1'b0;
    end else begin
      record_issued <= tag_valid && (tag_slot == 2'd0) && usable;
      record_discarded <= tag_valid && (tag_slot == 2'd0) && bad;
    end
  end

  // Stage 1 lanes. Lane n carries update slot * LANES + n, and both of its
  // index pairs leave this stage with the row first.
  logic [LANES-1:0]      pair_valid_d;
  logic [LANES-1:0][4:0] target_row_d;
  logic [LANES-1:0][4:0] target_column_d;
  logic [LANES-1:0][4:0] density_row_d;
  logic [LANES-1:0][4:0] density_column_d;
  logic [LANES-1:0][3:0] pair_scale_d;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic [4:0] target_a;
      logic [4:0] target_b;
      logic [4:0] density_a;
      logic [4:0] density_b;
      logic       coulomb;
      logic [2:0] exponent;

      target_a = pick(index_i, index_j, index_k, index_l, TARGET_A[n]);
      target_b = pick(index_i, index_j, index_k, index_l, TARGET_B[n]);
      density_a = pick(index_i, index_j, index_k, index_l, DENSITY_A[n]);
      density_b = pick(index_i, index_j, index_k, index_l, DENSITY_B[n]);
      coulomb = (n < 2);
      pair_valid_d[n] = 1'b0;
      for (int s = 0; s * LANES + n < UPDATES; s++) begin
        if (tag_slot == 2'(s)) begin
          target_a = pick(index_i, index_j, index_k, index_l, TARGET_A[s * LANES + n]);
          target_b = pick(index_i, index_j, index_k, index_l, TARGET_B[s * LANES + n]);
          density_a = pick(index_i, index_j, index_k, index_l, DENSITY_A[s * LANES + n]);
          density_b = pick(index_i, index_j, index_k, index_l, DENSITY_B[s * LANES + n]);
          coulomb = (s * LANES + n < 2);
          pair_valid_d[n] = tag_valid && usable;
        end
      end

      // Pair order
      if (target_a >= target_b) begin
        target_row_d[n] = target_a;
        target_column_d[n] = target_b;
      end else begin
        target_row_d[n] = target_b;
        target_column_d[n] = target_a;
      end

      if (density_a >= density_b) begin
        density_row_d[n] = density_a;
        density_column_d[n] = density_b;
      end else begin
        density_row_d[n] = density_b;
        density_column_d[n] = density_a;
      end

      // Coulomb at code - 1, exchange negative at code - 3, one more on the diagonal
      exponent = coulomb ? (code - 3'd1) : (code - 3'd3);
      if (target_a == target_b) begin
        exponent = exponent + 3'd1;
      end
      pair_scale_d[n] = {!coulomb, exponent};
    end
  end

  // Edge 1 pair registers
  logic [LANES-1:0]      pair_valid;
  logic [LANES-1:0][4:0] target_row;
  logic [LANES-1:0][4:0] target_column;
  logic [LANES-1:0][4:0] density_row;
  logic [LANES-1:0][4:0] density_column;
  logic [LANES-1:0][3:0] pair_scale;
  logic [31:0]           pair_value;
  logic                  pair_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= pair_valid_d;
    end
  end

  fdu_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    target_row <= target_row_d;
    target_column <= target_column_d;
    density_row <= density_row_d;
    density_column <= density_column_d;
    pair_scale <= pair_scale_d;
    pair_value <= record[REC_VALUE_LSB +: 32];
  end

  // Stage 2 lanes, owner and entry of the target and the density word
  logic [LANES-1:0][3:0] owner_d;
  logic [LANES-1:0][4:0] entry_d;
  logic [LANES-1:0]      element_d;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic [8:0] density_index;

      if (target_row[n] <= 5'd11) begin
        owner_d[n] = target_row[n][3:0];
        entry_d[n] = target_column[n];
      end else begin
        owner_d[n] = 4'(5'd23 - target_row[n]);
        entry_d[n] = 5'd24 - target_row[n] + target_column[n];
      end

      density_index = row_base(density_row[n]) + 9'(density_column[n]);
      dens_read_addr[n] = density_index[8:1];
      element_d[n] = density_index[0];
    end
  end

  assign dens_read_en = pair_valid;

  // Edge 2 target registers, beside the density copies
  logic target_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= pair_valid;
    end
  end

  fdu_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (|pair_valid),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    lane_owner <= owner_d;
    lane_entry <= entry_d;
    lane_scale <= pair_scale;
    lane_element <= element_d;
    value <= pair_value;
  end

endmodule
