// Small fdu_tile for the flat timing self-test: one register of each tile stage in a chain
module fdu_tile (clk, upd_valid);
  input clk;
  input upd_valid;

  wire stage1;
  wire stage2;
  wire stage3;
  wire stage4;
  wire stage5;
  wire merge;
  wire total;

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.stage1_valid (.CLK(clk), .D(upd_valid), .QN(stage1));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.stage2_valid (.CLK(clk), .D(stage1), .QN(stage2));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.stage3_valid (.CLK(clk), .D(stage2), .QN(stage3));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.stage4_valid (.CLK(clk), .D(stage3), .QN(stage4));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.addend[0] (.CLK(clk), .D(stage4), .QN(stage5));
  DFFHQNx1_ASAP7_75t_R \u_merge.g_payload[0].sum_payload[0] (.CLK(clk), .D(stage5), .QN(merge));
  DFFHQNx1_ASAP7_75t_R \u_accumulator.g_entry[0].entry_total[0] (.CLK(clk), .D(merge), .QN(total));
endmodule
