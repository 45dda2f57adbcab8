// Carballo-FDU control top.
// The ring passes through four registers and blocks of the task's group are
// copied from the second into two block buffers. The issue sequencer reads the
// buffers record by record, stage 1 checks the record and orders the index
// pairs, stage 2 forms owners, entries and the addresses of the three density
// copies, and stage 3 selects the factors into six column registers that feed
// the twelve tiles. After the task the drain streams the sums back in triangle
// order, and the registers sit behind a cfg_clk crossing.
module fdu_top
  import fdu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cfg_clk,
  input  logic                       cfg_rst_n,

  input  logic                       ring_in_valid,
  input  logic                       ring_in_first,
  input  logic                       ring_in_last,
  input  logic [7:0]                 ring_in_group,
  input  logic [127:0]               ring_in_data,
  output logic                       ring_out_valid,
  output logic                       ring_out_first,
  output logic                       ring_out_last,
  output logic [7:0]                 ring_out_group,
  output logic [127:0]               ring_out_data,

  input  logic                       dens_valid,
  output logic                       dens_ready,
  input  logic [7:0]                 dens_addr,
  input  logic [63:0]                dens_data,

  output logic                       drain_valid,
  input  logic                       drain_ready,
  output logic                       drain_last,
  output logic [63:0]                drain_data,

  input  logic                       cfg_req,
  input  logic                       cfg_we,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic                       cfg_ack,
  output logic [31:0]                cfg_rdata,

  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_sync_n;
  logic core_rst_n;
  logic cfg_sync_n;
  logic cfg_side_rst_n;

  fdu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  fdu_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_side_rst_n <= cfg_sync_n;
  end

  // Ring
  logic [7:0]   early_group;
  logic         tap_valid;
  logic         tap_first;
  logic         tap_last;
  logic [7:0]   tap_group;
  logic [127:0] tap_data;

  fdu_ring u_ring (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_valid    (ring_in_valid),
    .in_first    (ring_in_first),
    .in_last     (ring_in_last),
    .in_group    (ring_in_group),
    .in_data     (ring_in_data),
    .early_group (early_group),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap_group   (tap_group),
    .tap_data    (tap_data),
    .out_valid   (ring_out_valid),
    .out_first   (ring_out_first),
    .out_last    (ring_out_last),
    .out_group   (ring_out_group),
    .out_data    (ring_out_data)
  );

  // Register crossing
  logic        cfg_request;
  logic        cfg_request_we;
  logic [7:0]  cfg_request_addr;
  logic [15:0] cfg_request_wdata;
  logic        cfg_request_replay;
  logic        request_synced;
  logic        core_acknowledge;
  logic [31:0] core_rdata;
  logic        acknowledge_synced;
  logic        cfg_ack_q;

  fdu_cfg_port u_cfg_port (
    .cfg_clk           (cfg_clk),
    .rst_n             (cfg_side_rst_n),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack_q),
    .cfg_rdata         (cfg_rdata),
    .request           (cfg_request),
    .request_we        (cfg_request_we),
    .request_addr      (cfg_request_addr),
    .request_wdata     (cfg_request_wdata),
    .request_replay    (cfg_request_replay),
    .acknowledge       (acknowledge_synced),
    .acknowledge_rdata (core_rdata)
  );

  fdu_sync u_request_sync (
    .clk       (clk),
    .level_in  (cfg_request),
    .level_out (request_synced)
  );

  fdu_sync u_acknowledge_sync (
    .clk       (cfg_clk),
    .level_in  (core_acknowledge),
    .level_out (acknowledge_synced)
  );

  // The synchronizer output asserts with cfg_rst_n, so cfg_ack falls at once instead of two cycles later
  assign cfg_ack = cfg_ack_q && cfg_sync_n;

  // Task control
  logic        running;
  logic        starting;
  logic [7:0]  start_group;
  logic [7:0]  task_group;
  logic        count_open;
  logic        count_block;
  logic        drop_block;
  logic        flag_stray;
  logic        flag_long;
  logic        copy_busy;
  logic        issue_enable;
  logic        issue_idle;
  logic        record_issued;
  logic        record_discarded;
  logic        tile_nan;
  logic        tile_ovf;
  logic        upd_clear;
  logic        drain_start;
  logic        drain_last_taken;
  logic        dens_write_en;
  logic [7:0]  dens_write_addr;
  logic [63:0] dens_write_data;
  logic [1:0]  buffer_read_en;

  fdu_control u_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request_synced),
    .request_we        (cfg_request_we),
    .request_addr      (cfg_request_addr),
    .request_wdata     (cfg_request_wdata),
    .request_replay    (cfg_request_replay),
    .acknowledge       (core_acknowledge),
    .acknowledge_rdata (core_rdata),
    .dens_valid        (dens_valid),
    .dens_ready        (dens_ready),
    .dens_addr         (dens_addr),
    .dens_data         (dens_data),
    .dens_write_en     (dens_write_en),
    .dens_write_addr   (dens_write_addr),
    .dens_write_data   (dens_write_data),
    .running           (running),
    .starting          (starting),
    .start_group       (start_group),
    .task_group        (task_group),
    .count_open        (count_open),
    .count_block       (count_block),
    .drop_block        (drop_block),
    .flag_stray        (flag_stray),
    .flag_long         (flag_long),
    .copy_busy         (copy_busy),
    .issue_enable      (issue_enable),
    .issue_idle        (issue_idle),
    .issue_reading     (|buffer_read_en),
    .record_issued     (record_issued),
    .record_discarded  (record_discarded),
    .tile_nan          (tile_nan),
    .tile_ovf          (tile_ovf),
    .upd_clear         (upd_clear),
    .drain_start       (drain_start),
    .drain_last_taken  (drain_last_taken)
  );

  // Copy
  logic [1:0]   buffer_write_en;
  logic [7:0]   buffer_write_addr;
  logic [127:0] buffer_write_data;
  logic         complete_valid;
  logic         complete_buffer;
  logic [7:0]   complete_last;
  logic [1:0]   release_buffer;

  fdu_copy u_copy (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .early_group     (early_group),
    .starting        (starting),
    .start_group     (start_group),
    .task_group      (task_group),
    .tap_valid       (tap_valid),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_group       (tap_group),
    .tap_data        (tap_data),
    .running         (running),
    .count_open      (count_open),
    .release_buffer  (release_buffer),
    .write_en        (buffer_write_en),
    .write_addr      (buffer_write_addr),
    .write_data      (buffer_write_data),
    .complete_valid  (complete_valid),
    .complete_buffer (complete_buffer),
    .complete_last   (complete_last),
    .count_block     (count_block),
    .drop_block      (drop_block),
    .flag_stray      (flag_stray),
    .flag_long       (flag_long),
    .busy            (copy_busy)
  );

  // Issue, edge 0
  logic [7:0] buffer_read_addr;
  logic       tag_valid;
  logic       tag_buffer;
  logic       tag_record;
  logic [1:0] tag_slot;

  fdu_issue u_issue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (issue_enable),
    .complete_valid  (complete_valid),
    .complete_buffer (complete_buffer),
    .complete_last   (complete_last),
    .read_en         (buffer_read_en),
    .read_addr       (buffer_read_addr),
    .release_buffer  (release_buffer),
    .idle            (issue_idle),
    .tag_valid       (tag_valid),
    .tag_buffer      (tag_buffer),
    .tag_record      (tag_record),
    .tag_slot        (tag_slot)
  );

  // Block buffers
  logic [127:0] buffer0_data;
  logic [127:0] buffer1_data;

  fdu_block_buffer u_bbuf0 (
    .clk        (clk),
    .write_en   (buffer_write_en[0]),
    .write_addr (buffer_write_addr),
    .write_data (buffer_write_data),
    .read_en    (buffer_read_en[0]),
    .read_addr  (buffer_read_addr),
    .read_data  (buffer0_data)
  );

  fdu_block_buffer u_bbuf1 (
    .clk        (clk),
    .write_en   (buffer_write_en[1]),
    .write_addr (buffer_write_addr),
    .write_data (buffer_write_data),
    .read_en    (buffer_read_en[1]),
    .read_addr  (buffer_read_addr),
    .read_data  (buffer1_data)
  );

  // Stages 1 and 2, edges 1 and 2
  logic [LANES-1:0]      dens_read_en;
  logic [LANES-1:0][7:0] dens_read_addr;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][3:0] lane_owner;
  logic [LANES-1:0][4:0] lane_entry;
  logic [LANES-1:0][3:0] lane_scale;
  logic [LANES-1:0]      lane_element;
  logic [31:0]           lane_value;

  fdu_decode u_decode (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tag_valid        (tag_valid),
    .tag_buffer       (tag_buffer),
    .tag_record       (tag_record),
    .tag_slot         (tag_slot),
    .buffer0_data     (buffer0_data),
    .buffer1_data     (buffer1_data),
    .dens_read_en     (dens_read_en),
    .dens_read_addr   (dens_read_addr),
    .lane_valid       (lane_valid),
    .lane_owner       (lane_owner),
    .lane_entry       (lane_entry),
    .lane_scale       (lane_scale),
    .lane_element     (lane_element),
    .value            (lane_value),
    .record_issued    (record_issued),
    .record_discarded (record_discarded)
  );

  // Density copies, one per lane
  localparam int COPIES = 3;

  logic [COPIES-1:0]       copy_read_en;
  logic [COPIES-1:0][7:0]  copy_read_addr;
  logic [COPIES-1:0][63:0] copy_read_data;

  always_comb begin
    for (int n = 0; n < COPIES; n++) begin
      copy_read_en[n] = 1'b0;
      copy_read_addr[n] = 8'd0;
      if (n < LANES) begin
        copy_read_en[n] = dens_read_en[n];
        copy_read_addr[n] = dens_read_addr[n];
      end
    end
  end

  fdu_density_ram u_dens0 (
    .clk        (clk),
    .write_en   (dens_write_en),
    .write_addr (dens_write_addr),
    .write_data (dens_write_data),
    .read_en    (copy_read_en[0]),
    .read_addr  (copy_read_addr[0]),
    .read_data  (copy_read_data[0])
  );

  fdu_density_ram u_dens1 (
    .clk        (clk),
    .write_en   (dens_write_en),
    .write_addr (dens_write_addr),
    .write_data (dens_write_data),
    .read_en    (copy_read_en[1]),
    .read_addr  (copy_read_addr[1]),
    .read_data  (copy_read_data[1])
  );

  fdu_density_ram u_dens2 (
    .clk        (clk),
    .write_en   (dens_write_en),
    .write_addr (dens_write_addr),
    .write_data (dens_write_data),
    .read_en    (copy_read_en[2]),
    .read_addr  (copy_read_addr[2]),
    .read_data  (copy_read_data[2])
  );

  // Stage 3, element select toward the column registers
  logic [LANES-1:0][31:0] lane_factor;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      if (!lane_valid[n]) begin
        lane_factor[n] = 32'd0;
      end else if (lane_element[n]) begin
        lane_factor[n] = copy_read_data[n][63:32];
      end else begin
        lane_factor[n] = copy_read_data[n][31:0];
      end
    end
  end

  // Drain. Ten credits cover the loop from a read to its take and the
  // returned credit, so the FIFO holds eight sums behind the two port
  // register banks.
  localparam int DRAIN_FIFO_DEPTH = 8;

  logic                 drain_read_en;
  logic [4:0]           drain_read_entry;
  logic [COLUMNS-1:0]   drain_read_hit;
  logic                 drain_read_north;
  logic [ACC_WIDTH-1:0] column_sum [COLUMNS];
  logic                 drain_sum_valid;
  logic [ACC_WIDTH-1:0] drain_sum_data;
  logic                 drain_sum_last;
  logic                 drain_credit;

  fdu_drain #(
    .CREDITS (DRAIN_FIFO_DEPTH + 2)
  ) u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (drain_start),
    .credit_return (drain_credit),
    .read_en       (drain_read_en),
    .read_entry    (drain_read_entry),
    .read_hit      (drain_read_hit),
    .read_north    (drain_read_north),
    .column_sum    (column_sum),
    .sum_valid     (drain_sum_valid),
    .sum_data      (drain_sum_data),
    .sum_last      (drain_sum_last)
  );

  fdu_drain_out #(
    .DEPTH (DRAIN_FIFO_DEPTH)
  ) u_drain_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sum_valid     (drain_sum_valid),
    .sum_data      (drain_sum_data),
    .sum_last      (drain_sum_last),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .credit_return (drain_credit),
    .last_taken    (drain_last_taken)
  );

  // Column registers and tile wiring
  logic                   tile_rst_n      [COLUMNS];
  logic [LANES-1:0]       column_valid    [COLUMNS];
  logic [31:0]            column_value    [COLUMNS];
  logic [LANES-1:0][31:0] column_factor   [COLUMNS];
  logic [LANES-1:0][3:0]  column_owner    [COLUMNS];
  logic [LANES-1:0][4:0]  column_entry    [COLUMNS];
  logic [LANES-1:0][3:0]  column_scale    [COLUMNS];
  logic                   column_clear    [COLUMNS];
  logic                   column_rd_en    [COLUMNS];
  logic [4:0]             column_rd_entry [COLUMNS];
  logic                   column_nan      [COLUMNS];
  logic                   column_ovf      [COLUMNS];
  logic [ACC_WIDTH-1:0]   tile_rd_data    [TILES];
  logic                   tile_flag_nan   [TILES];
  logic                   tile_flag_ovf   [TILES];
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out [TILES];

  // Scan chain ends at the tiles
  // Each chain through a column starts on a head register ahead of the north tile and ends on a
  // tail register after the south tile. They stay plain flops that shift through D, and the flow
  // places them at the tile pins, so that the scan port budgets end at a register, not a tile pin.
  localparam int TILE_CHAINS = TILE_SCAN_CHAINS * COLUMNS;

  logic [TILE_CHAINS-1:0] scan_head_q;
  logic [TILE_CHAINS-1:0] scan_tail_q;

  always_ff @(posedge clk) begin
    scan_head_q <= scan_in[TILE_CHAINS-1:0];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      scan_tail_q[TILE_SCAN_CHAINS*c +: TILE_SCAN_CHAINS] <= tile_scan_out[c + COLUMNS];
    end
  end

  fdu_column u_column0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .upd_valid_in  (lane_valid),
    .upd_value_in  (lane_value),
    .upd_factor_in (lane_factor),
    .upd_owner_in  (lane_owner),
    .upd_entry_in  (lane_entry),
    .upd_scale_in  (lane_scale),
    .upd_clear_in  (upd_clear),
    .read_en_in    (drain_read_en),
    .read_entry_in (drain_read_entry),
    .read_hit_in   (drain_read_hit[0]),
    .read_north_in (drain_read_north),
    .tile_rst_n    (tile_rst_n[0]),
    .upd_valid     (column_valid[0]),
    .upd_value     (column_value[0]),
    .upd_factor    (column_factor[0]),
    .upd_owner     (column_owner[0]),
    .upd_entry     (column_entry[0]),
    .upd_scale     (column_scale[0]),
    .upd_clear     (column_clear[0]),
    .acc_rd_en     (column_rd_en[0]),
    .acc_rd_entry  (column_rd_entry[0]),
    .north_rd_data (tile_rd_data[0]),
    .south_rd_data (tile_rd_data[6]),
    .north_nan     (tile_flag_nan[0]),
    .north_ovf     (tile_flag_ovf[0]),
    .south_nan     (tile_flag_nan[6]),
    .south_ovf     (tile_flag_ovf[6]),
    .column_sum    (column_sum[0]),
    .flag_nan      (column_nan[0]),
    .flag_ovf      (column_ovf[0])
  );

  fdu_column u_column1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .upd_valid_in  (lane_valid),
    .upd_value_in  (lane_value),
    .upd_factor_in (lane_factor),
    .upd_owner_in  (lane_owner),
    .upd_entry_in  (lane_entry),
    .upd_scale_in  (lane_scale),
    .upd_clear_in  (upd_clear),
    .read_en_in    (drain_read_en),
    .read_entry_in (drain_read_entry),
    .read_hit_in   (drain_read_hit[1]),
    .read_north_in (drain_read_north),
    .tile_rst_n    (tile_rst_n[1]),
    .upd_valid     (column_valid[1]),
    .upd_value     (column_value[1]),
    .upd_factor    (column_factor[1]),
    .upd_owner     (column_owner[1]),
    .upd_entry     (column_entry[1]),
    .upd_scale     (column_scale[1]),
    .upd_clear     (column_clear[1]),
    .acc_rd_en     (column_rd_en[1]),
    .acc_rd_entry  (column_rd_entry[1]),
    .north_rd_data (tile_rd_data[1]),
    .south_rd_data (tile_rd_data[7]),
    .north_nan     (tile_flag_nan[1]),
    .north_ovf     (tile_flag_ovf[1]),
    .south_nan     (tile_flag_nan[7]),
    .south_ovf     (tile_flag_ovf[7]),
    .column_sum    (column_sum[1]),
    .flag_nan      (column_nan[1]),
    .flag_ovf      (column_ovf[1])
  );

  fdu_column u_column2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .upd_valid_in  (lane_valid),
    .upd_value_in  (lane_value),
    .upd_factor_in (lane_factor),
    .upd_owner_in  (lane_owner),
    .upd_entry_in  (lane_entry),
    .upd_scale_in  (lane_scale),
    .upd_clear_in  (upd_clear),
    .read_en_in    (drain_read_en),
    .read_entry_in (drain_read_entry),
    .read_hit_in   (drain_read_hit[2]),
    .read_north_in (drain_read_north),
    .tile_rst_n    (tile_rst_n[2]),
    .upd_valid     (column_valid[2]),
    .upd_value     (column_value[2]),
    .upd_factor    (column_factor[2]),
    .upd_owner     (column_owner[2]),
    .upd_entry     (column_entry[2]),
    .upd_scale     (column_scale[2]),
    .upd_clear     (column_clear[2]),
    .acc_rd_en     (column_rd_en[2]),
    .acc_rd_entry  (column_rd_entry[2]),
    .north_rd_data (tile_rd_data[2]),
    .south_rd_data (tile_rd_data[8]),
    .north_nan     (tile_flag_nan[2]),
    .north_ovf     (tile_flag_ovf[2]),
    .south_nan     (tile_flag_nan[8]),
    .south_ovf     (tile_flag_ovf[8]),
    .column_sum    (column_sum[2]),
    .flag_nan      (column_nan[2]),
    .flag_ovf      (column_ovf[2])
  );

  fdu_column u_column3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .upd_valid_in  (lane_valid),
    .upd_value_in  (lane_value),
    .upd_factor_in (lane_factor),
    .upd_owner_in  (lane_owner),
    .upd_entry_in  (lane_entry),
    .upd_scale_in  (lane_scale),
    .upd_clear_in  (upd_clear),
    .read_en_in    (drain_read_en),
    .read_entry_in (drain_read_entry),
    .read_hit_in   (drain_read_hit[3]),
    .read_north_in (drain_read_north),
    .tile_rst_n    (tile_rst_n[3]),
    .upd_valid     (column_valid[3]),
    .upd_value     (column_value[3]),
    .upd_factor    (column_factor[3]),
    .upd_owner     (column_owner[3]),
    .upd_entry     (column_entry[3]),
    .upd_scale     (column_scale[3]),
    .upd_clear     (column_clear[3]),
    .acc_rd_en     (column_rd_en[3]),
    .acc_rd_entry  (column_rd_entry[3]),
    .north_rd_data (tile_rd_data[3]),
    .south_rd_data (tile_rd_data[9]),
    .north_nan     (tile_flag_nan[3]),
    .north_ovf     (tile_flag_ovf[3]),
    .south_nan     (tile_flag_nan[9]),
    .south_ovf     (tile_flag_ovf[9]),
    .column_sum    (column_sum[3]),
    .flag_nan      (column_nan[3]),
    .flag_ovf      (column_ovf[3])
  );

  fdu_column u_column4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .upd_valid_in  (lane_valid),
    .upd_value_in  (lane_value),
    .upd_factor_in (lane_factor),
    .upd_owner_in  (lane_owner),
    .upd_entry_in  (lane_entry),
    .upd_scale_in  (lane_scale),
    .upd_clear_in  (upd_clear),
    .read_en_in    (drain_read_en),
    .read_entry_in (drain_read_entry),
    .read_hit_in   (drain_read_hit[4]),
    .read_north_in (drain_read_north),
    .tile_rst_n    (tile_rst_n[4]),
    .upd_valid     (column_valid[4]),
    .upd_value     (column_value[4]),
    .upd_factor    (column_factor[4]),
    .upd_owner     (column_owner[4]),
    .upd_entry     (column_entry[4]),
    .upd_scale     (column_scale[4]),
    .upd_clear     (column_clear[4]),
    .acc_rd_en     (column_rd_en[4]),
    .acc_rd_entry  (column_rd_entry[4]),
    .north_rd_data (tile_rd_data[4]),
    .south_rd_data (tile_rd_data[10]),
    .north_nan     (tile_flag_nan[4]),
    .north_ovf     (tile_flag_ovf[4]),
    .south_nan     (tile_flag_nan[10]),
    .south_ovf     (tile_flag_ovf[10]),
    .column_sum    (column_sum[4]),
    .flag_nan      (column_nan[4]),
    .flag_ovf      (column_ovf[4])
  );

  fdu_column u_column5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .upd_valid_in  (lane_valid),
    .upd_value_in  (lane_value),
    .upd_factor_in (lane_factor),
    .upd_owner_in  (lane_owner),
    .upd_entry_in  (lane_entry),
    .upd_scale_in  (lane_scale),
    .upd_clear_in  (upd_clear),
    .read_en_in    (drain_read_en),
    .read_entry_in (drain_read_entry),
    .read_hit_in   (drain_read_hit[5]),
    .read_north_in (drain_read_north),
    .tile_rst_n    (tile_rst_n[5]),
    .upd_valid     (column_valid[5]),
    .upd_value     (column_value[5]),
    .upd_factor    (column_factor[5]),
    .upd_owner     (column_owner[5]),
    .upd_entry     (column_entry[5]),
    .upd_scale     (column_scale[5]),
    .upd_clear     (column_clear[5]),
    .acc_rd_en     (column_rd_en[5]),
    .acc_rd_entry  (column_rd_entry[5]),
    .north_rd_data (tile_rd_data[5]),
    .south_rd_data (tile_rd_data[11]),
    .north_nan     (tile_flag_nan[5]),
    .north_ovf     (tile_flag_ovf[5]),
    .south_nan     (tile_flag_nan[11]),
    .south_ovf     (tile_flag_ovf[11]),
    .column_sum    (column_sum[5]),
    .flag_nan      (column_nan[5]),
    .flag_ovf      (column_ovf[5])
  );

  // Tiles, north row 0 to 5 and south row 6 to 11, scan chains joined per column
  fdu_tile u_tile_00 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .tile_id      (4'd0),
    .upd_valid    (column_valid[0]),
    .upd_value    (column_value[0]),
    .upd_factor   (column_factor[0]),
    .upd_owner    (column_owner[0]),
    .upd_entry    (column_entry[0]),
    .upd_scale    (column_scale[0]),
    .upd_clear    (column_clear[0]),
    .acc_rd_en    (column_rd_en[0]),
    .acc_rd_entry (column_rd_entry[0]),
    .acc_rd_data  (tile_rd_data[0]),
    .flag_nan     (tile_flag_nan[0]),
    .flag_ovf     (tile_flag_ovf[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_head_q[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out     (tile_scan_out[0])
  );

  fdu_tile u_tile_01 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .tile_id      (4'd1),
    .upd_valid    (column_valid[1]),
    .upd_value    (column_value[1]),
    .upd_factor   (column_factor[1]),
    .upd_owner    (column_owner[1]),
    .upd_entry    (column_entry[1]),
    .upd_scale    (column_scale[1]),
    .upd_clear    (column_clear[1]),
    .acc_rd_en    (column_rd_en[1]),
    .acc_rd_entry (column_rd_entry[1]),
    .acc_rd_data  (tile_rd_data[1]),
    .flag_nan     (tile_flag_nan[1]),
    .flag_ovf     (tile_flag_ovf[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_head_q[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out     (tile_scan_out[1])
  );

  fdu_tile u_tile_02 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .tile_id      (4'd2),
    .upd_valid    (column_valid[2]),
    .upd_value    (column_value[2]),
    .upd_factor   (column_factor[2]),
    .upd_owner    (column_owner[2]),
    .upd_entry    (column_entry[2]),
    .upd_scale    (column_scale[2]),
    .upd_clear    (column_clear[2]),
    .acc_rd_en    (column_rd_en[2]),
    .acc_rd_entry (column_rd_entry[2]),
    .acc_rd_data  (tile_rd_data[2]),
    .flag_nan     (tile_flag_nan[2]),
    .flag_ovf     (tile_flag_ovf[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_head_q[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out     (tile_scan_out[2])
  );

  fdu_tile u_tile_03 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .tile_id      (4'd3),
    .upd_valid    (column_valid[3]),
    .upd_value    (column_value[3]),
    .upd_factor   (column_factor[3]),
    .upd_owner    (column_owner[3]),
    .upd_entry    (column_entry[3]),
    .upd_scale    (column_scale[3]),
    .upd_clear    (column_clear[3]),
    .acc_rd_en    (column_rd_en[3]),
    .acc_rd_entry (column_rd_entry[3]),
    .acc_rd_data  (tile_rd_data[3]),
    .flag_nan     (tile_flag_nan[3]),
    .flag_ovf     (tile_flag_ovf[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_head_q[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out     (tile_scan_out[3])
  );

  fdu_tile u_tile_04 (
    .clk          (clk),
    .rst_n        (tile_rst_n[4]),
    .tile_id      (4'd4),
    .upd_valid    (column_valid[4]),
    .upd_value    (column_value[4]),
    .upd_factor   (column_factor[4]),
    .upd_owner    (column_owner[4]),
    .upd_entry    (column_entry[4]),
    .upd_scale    (column_scale[4]),
    .upd_clear    (column_clear[4]),
    .acc_rd_en    (column_rd_en[4]),
    .acc_rd_entry (column_rd_entry[4]),
    .acc_rd_data  (tile_rd_data[4]),
    .flag_nan     (tile_flag_nan[4]),
    .flag_ovf     (tile_flag_ovf[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_head_q[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out     (tile_scan_out[4])
  );

  fdu_tile u_tile_05 (
    .clk          (clk),
    .rst_n        (tile_rst_n[5]),
    .tile_id      (4'd5),
    .upd_valid    (column_valid[5]),
    .upd_value    (column_value[5]),
    .upd_factor   (column_factor[5]),
    .upd_owner    (column_owner[5]),
    .upd_entry    (column_entry[5]),
    .upd_scale    (column_scale[5]),
    .upd_clear    (column_clear[5]),
    .acc_rd_en    (column_rd_en[5]),
    .acc_rd_entry (column_rd_entry[5]),
    .acc_rd_data  (tile_rd_data[5]),
    .flag_nan     (tile_flag_nan[5]),
    .flag_ovf     (tile_flag_ovf[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_head_q[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out     (tile_scan_out[5])
  );

  fdu_tile u_tile_06 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .tile_id      (4'd6),
    .upd_valid    (column_valid[0]),
    .upd_value    (column_value[0]),
    .upd_factor   (column_factor[0]),
    .upd_owner    (column_owner[0]),
    .upd_entry    (column_entry[0]),
    .upd_scale    (column_scale[0]),
    .upd_clear    (column_clear[0]),
    .acc_rd_en    (column_rd_en[0]),
    .acc_rd_entry (column_rd_entry[0]),
    .acc_rd_data  (tile_rd_data[6]),
    .flag_nan     (tile_flag_nan[6]),
    .flag_ovf     (tile_flag_ovf[6]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[0]),
    .scan_out     (tile_scan_out[6])
  );

  fdu_tile u_tile_07 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .tile_id      (4'd7),
    .upd_valid    (column_valid[1]),
    .upd_value    (column_value[1]),
    .upd_factor   (column_factor[1]),
    .upd_owner    (column_owner[1]),
    .upd_entry    (column_entry[1]),
    .upd_scale    (column_scale[1]),
    .upd_clear    (column_clear[1]),
    .acc_rd_en    (column_rd_en[1]),
    .acc_rd_entry (column_rd_entry[1]),
    .acc_rd_data  (tile_rd_data[7]),
    .flag_nan     (tile_flag_nan[7]),
    .flag_ovf     (tile_flag_ovf[7]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[1]),
    .scan_out     (tile_scan_out[7])
  );

  fdu_tile u_tile_08 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .tile_id      (4'd8),
    .upd_valid    (column_valid[2]),
    .upd_value    (column_value[2]),
    .upd_factor   (column_factor[2]),
    .upd_owner    (column_owner[2]),
    .upd_entry    (column_entry[2]),
    .upd_scale    (column_scale[2]),
    .upd_clear    (column_clear[2]),
    .acc_rd_en    (column_rd_en[2]),
    .acc_rd_entry (column_rd_entry[2]),
    .acc_rd_data  (tile_rd_data[8]),
    .flag_nan     (tile_flag_nan[8]),
    .flag_ovf     (tile_flag_ovf[8]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[2]),
    .scan_out     (tile_scan_out[8])
  );

  fdu_tile u_tile_09 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .tile_id      (4'd9),
    .upd_valid    (column_valid[3]),
    .upd_value    (column_value[3]),
    .upd_factor   (column_factor[3]),
    .upd_owner    (column_owner[3]),
    .upd_entry    (column_entry[3]),
    .upd_scale    (column_scale[3]),
    .upd_clear    (column_clear[3]),
    .acc_rd_en    (column_rd_en[3]),
    .acc_rd_entry (column_rd_entry[3]),
    .acc_rd_data  (tile_rd_data[9]),
    .flag_nan     (tile_flag_nan[9]),
    .flag_ovf     (tile_flag_ovf[9]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[3]),
    .scan_out     (tile_scan_out[9])
  );

  fdu_tile u_tile_10 (
    .clk          (clk),
    .rst_n        (tile_rst_n[4]),
    .tile_id      (4'd10),
    .upd_valid    (column_valid[4]),
    .upd_value    (column_value[4]),
    .upd_factor   (column_factor[4]),
    .upd_owner    (column_owner[4]),
    .upd_entry    (column_entry[4]),
    .upd_scale    (column_scale[4]),
    .upd_clear    (column_clear[4]),
    .acc_rd_en    (column_rd_en[4]),
    .acc_rd_entry (column_rd_entry[4]),
    .acc_rd_data  (tile_rd_data[10]),
    .flag_nan     (tile_flag_nan[10]),
    .flag_ovf     (tile_flag_ovf[10]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[4]),
    .scan_out     (tile_scan_out[10])
  );

  fdu_tile u_tile_11 (
    .clk          (clk),
    .rst_n        (tile_rst_n[5]),
    .tile_id      (4'd11),
    .upd_valid    (column_valid[5]),
    .upd_value    (column_value[5]),
    .upd_factor   (column_factor[5]),
    .upd_owner    (column_owner[5]),
    .upd_entry    (column_entry[5]),
    .upd_scale    (column_scale[5]),
    .upd_clear    (column_clear[5]),
    .acc_rd_en    (column_rd_en[5]),
    .acc_rd_entry (column_rd_entry[5]),
    .acc_rd_data  (tile_rd_data[11]),
    .flag_nan     (tile_flag_nan[11]),
    .flag_ovf     (tile_flag_ovf[11]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[5]),
    .scan_out     (tile_scan_out[11])
  );

  always_comb begin
    scan_out = '0;
    scan_out[TILE_CHAINS-1:0] = scan_tail_q;
  end

  always_comb begin
    tile_nan = 1'b0;
    tile_ovf = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      tile_nan = tile_nan || column_nan[c];
      tile_ovf = tile_ovf || column_ovf[c];
    end
  end

`ifndef SYNTHESIS
  // The checks start after the first reset, since core_rst_n comes from a register that
  // holds an arbitrary value until the reset synchronizer reaches it
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Assertions
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_check
    assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen) (column_valid[c] != '0) |-> $past(tag_valid, 3));
    assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen) column_valid[c] == column_valid[0]);
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_check
    assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen) !(buffer_write_en[b] && buffer_read_en[b]));
  end

  assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen) !(dens_write_en && (dens_read_en != '0)));
  assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen) drain_valid && !drain_ready |=> $stable(drain_data) && $stable(drain_last));
  assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen) tag_valid |-> running);
`endif

endmodule
