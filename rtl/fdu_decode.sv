// Update decode, stage 1 of the update pipeline.
// The record named by the read tag is taken from the block buffer output, its
// indices and code are checked, and the updates of the current slot are
// formed lane by lane: pair order, triangle index, owner tile and entry, scale
// and the density word address, which the three density copies take at edge 1.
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

  output logic                        dens_read_en,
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
    for (int r = 0; r < 32; r++) begin
      if (row == 5'(r)) begin
        row_base = 9'(r * (r + 1) / 2);
      end
    end
  endfunction

  // Owner tile and entry of F(row, column) with row >= column
  function automatic logic [3:0] owner_of(input logic [4:0] row);
    owner_of = (row <= 5'd11) ? row[3:0] : 4'(5'd23 - row);
  endfunction

  function automatic logic [4:0] entry_of(input logic [4:0] row, input logic [4:0] column);
    entry_of = (row <= 5'd11) ? column : 5'd24 - row + column;
  endfunction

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

  // Record checks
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

  // Lane n carries update slot * LANES + n. Its index pairs are picked by slot
  // before any arithmetic, and both pair orders are formed in parallel so that
  // the compare only selects and stays off the adder path.
  logic [LANES-1:0]      valid_d;
  logic [LANES-1:0][3:0] owner_d;
  logic [LANES-1:0][4:0] entry_d;
  logic [LANES-1:0][3:0] scale_d;
  logic [LANES-1:0]      element_d;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic [4:0] target_a;
      logic [4:0] target_b;
      logic [4:0] density_a;
      logic [4:0] density_b;
      logic       coulomb;
      logic [8:0] density_ab;
      logic [8:0] density_ba;
      logic [8:0] density_index;
      logic [2:0] exponent;

      target_a = pick(index_i, index_j, index_k, index_l, TARGET_A[n]);
      target_b = pick(index_i, index_j, index_k, index_l, TARGET_B[n]);
      density_a = pick(index_i, index_j, index_k, index_l, DENSITY_A[n]);
      density_b = pick(index_i, index_j, index_k, index_l, DENSITY_B[n]);
      coulomb = (n < 2);
      valid_d[n] = 1'b0;
      for (int s = 0; s * LANES + n < UPDATES; s++) begin
        if (tag_slot == 2'(s)) begin
          target_a = pick(index_i, index_j, index_k, index_l, TARGET_A[s * LANES + n]);
          target_b = pick(index_i, index_j, index_k, index_l, TARGET_B[s * LANES + n]);
          density_a = pick(index_i, index_j, index_k, index_l, DENSITY_A[s * LANES + n]);
          density_b = pick(index_i, index_j, index_k, index_l, DENSITY_B[s * LANES + n]);
          coulomb = (s * LANES + n < 2);
          valid_d[n] = tag_valid && usable;
        end
      end

      // Target owner and entry
      if (target_a >= target_b) begin
        owner_d[n] = owner_of(target_a);
        entry_d[n] = entry_of(target_a, target_b);
      end else begin
        owner_d[n] = owner_of(target_b);
        entry_d[n] = entry_of(target_b, target_a);
      end

      // Coulomb at code - 1, exchange negative at code - 3, one more on the diagonal
      exponent = coulomb ? (code - 3'd1) : (code - 3'd3);
      if (target_a == target_b) begin
        exponent = exponent + 3'd1;
      end
      scale_d[n] = {!coulomb, exponent};

      // Density word and element
      density_ab = row_base(density_a) + 9'(density_b);
      density_ba = row_base(density_b) + 9'(density_a);
      density_index = (density_a >= density_b) ? density_ab : density_ba;
      dens_read_addr[n] = density_index[8:1];
      element_d[n] = density_index[0];
    end
  end

  assign dens_read_en = tag_valid;

  // Edge 1 target register
  logic payload_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= valid_d;
    end
  end

  fdu_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    lane_owner <= owner_d;
    lane_entry <= entry_d;
    lane_scale <= scale_d;
    lane_element <= element_d;
    value <= record[REC_VALUE_LSB +: 32];
  end

endmodule
