// Small fdu_top for the flat timing self-test: every port, one register of each top stage, twelve tile copies
module fdu_top (clk, rst_n, cfg_clk, cfg_rst_n, ring_in_valid, ring_in_first, ring_in_last, ring_in_group,
  ring_in_data, ring_out_valid, ring_out_first, ring_out_last, ring_out_group, ring_out_data, dens_valid,
  dens_ready, dens_addr, dens_data, drain_valid, drain_ready, drain_last, drain_data, cfg_req, cfg_we,
  cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input cfg_clk;
  input cfg_rst_n;
  input ring_in_valid;
  input ring_in_first;
  input ring_in_last;
  input [7:0] ring_in_group;
  input [127:0] ring_in_data;
  output ring_out_valid;
  output ring_out_first;
  output ring_out_last;
  output [7:0] ring_out_group;
  output [127:0] ring_out_data;
  input dens_valid;
  output dens_ready;
  input [7:0] dens_addr;
  input [63:0] dens_data;
  output drain_valid;
  input drain_ready;
  output drain_last;
  output [63:0] drain_data;
  input cfg_req;
  input cfg_we;
  input [7:0] cfg_addr;
  input [31:0] cfg_wdata;
  output cfg_ack;
  output [31:0] cfg_rdata;
  input scan_en;
  input [27:0] scan_in;
  output [27:0] scan_out;

  wire issue_q;
  wire pair_q;
  wire lane_q;
  wire column_q;

  DFFHQNx1_ASAP7_75t_R \u_issue.active_q (.CLK(clk), .D(ring_in_valid), .QN(issue_q));
  DFFHQNx1_ASAP7_75t_R \u_decode.target_row[0] (.CLK(clk), .D(issue_q), .QN(pair_q));
  DFFHQNx1_ASAP7_75t_R \lane_owner[0] (.CLK(clk), .D(pair_q), .QN(lane_q));
  DFFHQNx1_ASAP7_75t_R \u_column0.valid_q[0] (.CLK(clk), .D(lane_q), .QN(column_q));
  DFFHQNx1_ASAP7_75t_R cfg_ack_q (.CLK(cfg_clk), .D(cfg_req), .QN(cfg_ack));
  fdu_tile u_tile_00 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_01 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_02 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_03 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_04 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_05 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_06 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_07 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_08 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_09 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_10 (.clk(clk), .upd_valid(column_q));
  fdu_tile u_tile_11 (.clk(clk), .upd_valid(column_q));
endmodule
