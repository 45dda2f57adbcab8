// Column register for one tile column.
// Every tile input of the north and south tiles of the column comes from the
// registers here: the update broadcast, the clear, the accumulator read and the
// tile reset. The six columns are clones of one broadcast, and the module is
// kept as its own hierarchy with keep on its registers so that synthesis never
// merges them. The returned sums are selected per column, with zero from a
// column that does not own the element.
(* keep_hierarchy *)
module fdu_column
  import fdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [LANES-1:0]      upd_valid_in,
  input  logic [31:0]           upd_value_in,
  input  logic [LANES-1:0][31:0] upd_factor_in,
  input  logic [LANES-1:0][3:0] upd_owner_in,
  input  logic [LANES-1:0][4:0] upd_entry_in,
  input  logic [LANES-1:0][3:0] upd_scale_in,
  input  logic                  upd_clear_in,
  input  logic                  read_en_in,
  input  logic [4:0]            read_entry_in,
  input  logic                  read_hit_in,
  input  logic                  read_north_in,

  output logic                  tile_rst_n,
  output logic [LANES-1:0]      upd_valid,
  output logic [31:0]           upd_value,
  output logic [LANES-1:0][31:0] upd_factor,
  output logic [LANES-1:0][3:0] upd_owner,
  output logic [LANES-1:0][4:0] upd_entry,
  output logic [LANES-1:0][3:0] upd_scale,
  output logic                  upd_clear,
  output logic                  acc_rd_en,
  output logic [4:0]            acc_rd_entry,

  input  logic [ACC_WIDTH-1:0]  north_rd_data,
  input  logic [ACC_WIDTH-1:0]  south_rd_data,
  input  logic                  north_nan,
  input  logic                  north_ovf,
  input  logic                  south_nan,
  input  logic                  south_ovf,

  output logic [ACC_WIDTH-1:0]  column_sum,
  output logic                  flag_nan,
  output logic                  flag_ovf
);

  (* keep *) logic                   tile_rst_n_q;
  (* keep *) logic [LANES-1:0]       valid_q;
  (* keep *) logic [31:0]            value_q;
  (* keep *) logic [LANES-1:0][31:0] factor_q;
  (* keep *) logic [LANES-1:0][3:0]  owner_q;
  (* keep *) logic [LANES-1:0][4:0]  entry_q;
  (* keep *) logic [LANES-1:0][3:0]  scale_q;
  (* keep *) logic                   clear_q;
  (* keep *) logic                   read_en_q;
  (* keep *) logic [4:0]             read_entry_q;
  logic                   read_hit_q;
  logic                   read_north_q;
  logic [1:0]             return_en_q;
  logic [1:0]             return_hit_q;
  logic [1:0]             return_north_q;
  logic [ACC_WIDTH-1:0]   sum_q;
  logic                   nan_q;
  logic                   ovf_q;
  logic                   payload_clk;
  logic                   sum_clk;

  // Tile reset, one stage behind the top
  always_ff @(posedge clk) begin
    tile_rst_n_q <= rst_n;
  end

  // Update broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      clear_q <= 1'b0;
      read_en_q <= 1'b0;
    end else begin
      valid_q <= upd_valid_in;
      clear_q <= upd_clear_in;
      read_en_q <= read_en_in;
    end
  end

  fdu_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (|upd_valid_in),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    value_q <= upd_value_in;
    factor_q <= upd_factor_in;
    owner_q <= upd_owner_in;
    entry_q <= upd_entry_in;
    scale_q <= upd_scale_in;
  end

  // Accumulator read and return select. The tile registers the read before
  // its entry select, so the sum comes back two cycles after the read leaves.
  always_ff @(posedge clk) begin
    read_entry_q <= read_entry_in;
    read_hit_q <= read_hit_in;
    read_north_q <= read_north_in;
    return_hit_q <= {return_hit_q[0], read_hit_q};
    return_north_q <= {return_north_q[0], read_north_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_en_q <= '0;
    end else begin
      return_en_q <= {return_en_q[0], read_en_q};
    end
  end

  fdu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (return_en_q[1]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!return_hit_q[1]) begin
      sum_q <= '0;
    end else if (return_north_q[1]) begin
      sum_q <= north_rd_data;
    end else begin
      sum_q <= south_rd_data;
    end
  end

  // Tile flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nan_q <= 1'b0;
      ovf_q <= 1'b0;
    end else begin
      nan_q <= north_nan || south_nan;
      ovf_q <= north_ovf || south_ovf;
    end
  end

  assign tile_rst_n = tile_rst_n_q;
  assign upd_valid = valid_q;
  assign upd_value = value_q;
  assign upd_factor = factor_q;
  assign upd_owner = owner_q;
  assign upd_entry = entry_q;
  assign upd_scale = scale_q;
  assign upd_clear = clear_q;
  assign acc_rd_en = read_en_q;
  assign acc_rd_entry = read_entry_q;
  assign column_sum = sum_q;
  assign flag_nan = nan_q;
  assign flag_ovf = ovf_q;

endmodule
