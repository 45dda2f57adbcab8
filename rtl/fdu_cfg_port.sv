// Register port, cfg_clk side of the crossing.
// A rise of cfg_req is captured with its command and raised as the internal
// request level. The acknowledge level that returns from the clk side raises
// cfg_ack with the read data, which the clk side holds while its acknowledge is
// high. A request held high through a reset is sent on as a replay. A request
// that the host lowers before its acknowledge returns (only a replay can be
// lowered so) is withdrawn: the port completes it with the clk side without
// raising cfg_ack, and takes the next request once that acknowledge has cleared.
module fdu_cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        request_we,
  output logic [7:0]  request_addr,
  output logic [15:0] request_wdata,
  output logic        request_replay,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  logic       request_q;
  logic       ack_q;
  logic       withdrawn_q;
  logic       settle_q;
  logic       seen_low_q;
  logic       low_before_q;
  logic       in_reset_q;
  logic       stale;
  logic idle;
  logic capture;
  logic respond;
  logic answer;
  logic drop;
  logic finish;
  logic command_clk;

  // After a core reset the clk side answers a request still high again, so an acknowledge
  // of a request that this side has already finished can reach the synchronizer at the
  // edge where the request falls. That edge's sample is out of the synchronizer one edge
  // later, so idle waits for it. The clk side raises no acknowledge for a request it sees
  // low, so such an acknowledge has fallen before the next edge.
  assign idle = !request_q && !ack_q && !acknowledge && !settle_q;
  assign capture = idle && cfg_req;
  assign respond = request_q && acknowledge && !ack_q;
  assign answer = respond && cfg_req && !withdrawn_q;
  assign drop = respond && !answer;
  assign finish = ack_q && !cfg_req;

  // Handshake
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
      withdrawn_q <= 1'b0;
      settle_q <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      settle_q <= finish || drop;

      if (capture) begin
        request_q <= 1'b1;
      end else if (finish || drop) begin
        request_q <= 1'b0;
      end

      if (answer) begin
        ack_q <= 1'b1;
        cfg_rdata <= acknowledge_rdata;
      end else if (finish) begin
        ack_q <= 1'b0;
      end

      if (drop) begin
        withdrawn_q <= 1'b0;
      end else if (request_q && !ack_q && !cfg_req) begin
        withdrawn_q <= 1'b1;
      end
    end
  end

  // A request counts only once cfg_req has been low since the reset began. The
  // check keeps running through the reset, so a request raised in the first
  // cycle after cfg_rst_n rises is a fresh one although the internal reset
  // still lasts a few cycles. rst_n here is one cfg_clk edge later than the
  // reset synchronizer's output, so the first edge in reset also takes the
  // sample of the edge before it, the first edge after cfg_rst_n fell.
  always_ff @(posedge cfg_clk) begin
    in_reset_q <= !rst_n;
    low_before_q <= !cfg_req;
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      seen_low_q <= (in_reset_q ? seen_low_q : low_before_q) || !cfg_req;
    end else if (!cfg_req) begin
      seen_low_q <= 1'b1;
    end
  end

  assign stale = !seen_low_q;

  // Command held across the crossing, without reset so that it never moves while the clk side may sample it
  fdu_clock_gate u_command_gate (
    .clk         (cfg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    request_we <= cfg_we;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata[15:0];
    request_replay <= stale;
  end

  assign request = request_q;
  assign cfg_ack = ack_q;

`ifndef SYNTHESIS
  // The checks start after the first reset, since rst_n comes from a register that
  // holds an arbitrary value until the reset synchronizer reaches it
  logic reset_seen = 1'b0;

  always @(posedge cfg_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge cfg_clk) disable iff (!rst_n || !reset_seen) ack_q && $past(ack_q) |-> $stable(cfg_rdata));
`endif

endmodule
