// Fock digestion tile: the update lanes, the merge and the 25 accumulators
//
// Each lane turns an owned update into a rounded 56-bit addend in five
// stages, the merge sums same-cycle addends to one entry, and the
// accumulator adds the result to its entry one cycle later. An update
// sampled at edge 1 is in its accumulator after edge 7 and raises a flag
// after edge 8. A clear sampled at edge 1 zeroes the sums and flags at edge 2,
// and a read sampled at edge 1 shows its entry on acc_rd_data after edge 2.
module fdu_tile
  import fdu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [3:0]                    tile_id,
  input  logic [LANES-1:0]              upd_valid,
  input  logic [31:0]                   upd_value,
  input  logic [LANES-1:0][31:0]        upd_factor,
  input  logic [LANES-1:0][3:0]         upd_owner,
  input  logic [LANES-1:0][4:0]         upd_entry,
  input  logic [LANES-1:0][3:0]         upd_scale,
  input  logic                          upd_clear,
  input  logic                          acc_rd_en,
  input  logic [4:0]                    acc_rd_entry,
  output logic [ACC_WIDTH-1:0]          acc_rd_data,
  output logic                          flag_nan,
  output logic                          flag_ovf,
  input  logic                          scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out
);

  // Lanes
  logic [LANES-1:0]                accept;
  logic [LANES-1:0]                result_next;
  logic [LANES-1:0][4:0]           entry_next;
  logic [LANES-1:0][ACC_WIDTH-1:0] addend;
  logic [LANES-1:0][4:0]           addend_entry;
  logic [LANES-1:0][4:0]           select_entry;
  logic [LANES-1:0]                nan_event;
  logic [LANES-1:0]                overflow_event;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fdu_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .tile_id        (tile_id),
      .upd_valid      (upd_valid[lane]),
      .upd_value      (upd_value),
      .upd_factor     (upd_factor[lane]),
      .upd_owner      (upd_owner[lane]),
      .upd_entry      (upd_entry[lane]),
      .upd_scale      (upd_scale[lane]),
      .accept         (accept[lane]),
      .result_next    (result_next[lane]),
      .entry_next     (entry_next[lane]),
      .addend         (addend[lane]),
      .addend_entry   (addend_entry[lane]),
      .select_entry   (select_entry[lane]),
      .nan_event      (nan_event[lane]),
      .overflow_event (overflow_event[lane])
    );
  end

  // Merge
  logic [LANES-1:0]                carrier;
  logic [LANES-1:0]                sum_valid;
  logic [LANES-1:0][ENTRIES-1:0]   write_select;
  logic [LANES-1:0][SUM_WIDTH-1:0] sum;
  logic [LANES-1:0][SUM_WIDTH-1:0] entry_value_next;
  logic [LANES-1:0][SUM_WIDTH-1:0] entry_value;
  logic                            merge_nan;
  logic                            merge_overflow;

  fdu_merge u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .next_valid       (result_next),
    .next_entry       (entry_next),
    .addend           (addend),
    .addend_entry     (addend_entry),
    .nan_event        (nan_event),
    .overflow_event   (overflow_event),
    .entry_value_next (entry_value_next),
    .carrier          (carrier),
    .sum_valid        (sum_valid),
    .write_select     (write_select),
    .sum              (sum),
    .entry_value      (entry_value),
    .nan_seen         (merge_nan),
    .overflow_seen    (merge_overflow)
  );

  // Clear
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= upd_clear;
    end
  end

  // Read port registers
  // The entry select fans out to every accumulator, so the port goes into
  // registers first and the select gets a whole cycle of its own.
  logic       read_enable;
  logic [4:0] read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_entry <= '0;
    end else begin
      read_enable <= acc_rd_en;
      read_entry <= acc_rd_entry;
    end
  end

  // Accumulators
  logic saturated;

  fdu_accumulator u_accumulator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .next_valid       (carrier),
    .next_entry       (addend_entry),
    .select_entry     (select_entry),
    .sum_valid        (sum_valid),
    .write_select     (write_select),
    .sum              (sum),
    .entry_value_next (entry_value_next),
    .entry_value      (entry_value),
    .read_enable      (read_enable),
    .read_entry       (read_entry),
    .read_data        (acc_rd_data),
    .saturated        (saturated)
  );

  // Sticky flags, one cycle behind the accumulator write, whose overflow comes
  // from its registered results
  logic nan_pending;
  logic overflow_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nan_pending <= 1'b0;
      overflow_pending <= 1'b0;
      flag_nan <= 1'b0;
      flag_ovf <= 1'b0;
    end else if (clear) begin
      nan_pending <= 1'b0;
      overflow_pending <= 1'b0;
      flag_nan <= 1'b0;
      flag_ovf <= 1'b0;
    end else begin
      nan_pending <= merge_nan;
      overflow_pending <= merge_overflow;
      flag_nan <= flag_nan | nan_pending;
      flag_ovf <= flag_ovf | overflow_pending | saturated;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Checks start after the first reset: from a random power-up state the tile's
  // reset arrives through the top's reset register some edges after the clock starts.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Accumulator write to update acceptance, six edges apart
  for (genvar lane = 0; lane < LANES; lane++) begin : g_latency
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !sum_valid[lane] || $past(accept[lane], 6));
  end
`endif

endmodule
