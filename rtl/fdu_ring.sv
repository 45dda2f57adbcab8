// Ring forwarding path of four registers, tapped at the second for the copy logic
module fdu_ring (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   in_group,
  input  logic [127:0] in_data,

  output logic [7:0]   early_group,

  output logic         tap_valid,
  output logic         tap_first,
  output logic         tap_last,
  output logic [7:0]   tap_group,
  output logic [127:0] tap_data,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [7:0]   out_group,
  output logic [127:0] out_data
);

  localparam int STAGES = 4;

  logic         valid_q [STAGES];
  logic         first_q [STAGES];
  logic         last_q  [STAGES];
  logic [7:0]   group_q [STAGES];
  logic [127:0] data_q  [STAGES];

  logic         valid_d [STAGES];
  logic         first_d [STAGES];
  logic         last_d  [STAGES];
  logic [7:0]   group_d [STAGES];
  logic [127:0] data_d  [STAGES];

  // Stage inputs
  always_comb begin
    valid_d[0] = in_valid;
    first_d[0] = in_first;
    last_d[0] = in_last;
    group_d[0] = in_group;
    data_d[0] = in_data;
    for (int s = 1; s < STAGES; s++) begin
      valid_d[s] = valid_q[s-1];
      first_d[s] = first_q[s-1];
      last_d[s] = last_q[s-1];
      group_d[s] = group_q[s-1];
      data_d[s] = data_q[s-1];
    end
  end

  // Forwarding registers, no reset so that a core reset never removes a flit
  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    always_ff @(posedge clk) begin
      valid_q[s] <= valid_d[s];
      first_q[s] <= first_d[s];
      last_q[s] <= last_d[s];
      group_q[s] <= group_d[s];
    end

    logic         data_clk;
    logic [127:0] data_r;

    fdu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (valid_d[s]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_r <= data_d[s];
    end

    assign data_q[s] = data_r;
  end

  assign early_group = group_q[0];
  assign tap_valid = valid_q[1];
  assign tap_first = first_q[1];
  assign tap_last = last_q[1];
  assign tap_group = group_q[1];
  assign tap_data = data_q[1];

  assign out_valid = valid_q[STAGES-1];
  assign out_first = first_q[STAGES-1];
  assign out_last = last_q[STAGES-1];
  assign out_group = group_q[STAGES-1];
  assign out_data = data_q[STAGES-1];

endmodule
