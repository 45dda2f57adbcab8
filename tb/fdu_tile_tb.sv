// Self-checking bench of fdu_tile, one program line per clk cycle from tests/gen_cases.py
`timescale 1ns / 1ps

module fdu_tile_tb;
  import fdu_pkg::*;

  localparam logic [7:0] LINE_END = 8'h00;
  localparam logic [7:0] LINE_CYCLE = 8'h01;
  localparam logic [7:0] LINE_IDLE = 8'h02;
  localparam logic [7:0] LINE_RANDOM = 8'h03;
  localparam int WATCHDOG_CYCLES = 100000;

  real period_ns = 1.0;
  logic clk = 1'b0;

  logic rst_n = 1'b0;
  logic [3:0] tile_id = '0;
  logic [LANES-1:0] upd_valid = '0;
  logic [31:0] upd_value = '0;
  logic [LANES-1:0][31:0] upd_factor = '0;
  logic [LANES-1:0][3:0] upd_owner = '0;
  logic [LANES-1:0][4:0] upd_entry = '0;
  logic [LANES-1:0][3:0] upd_scale = '0;
  logic upd_clear = 1'b0;
  logic acc_rd_en = 1'b0;
  logic [4:0] acc_rd_entry = '0;
  logic [ACC_WIDTH-1:0] acc_rd_data;
  logic flag_nan;
  logic flag_ovf;
  logic scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  fdu_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_id      (tile_id),
    .upd_valid    (upd_valid),
    .upd_value    (upd_value),
    .upd_factor   (upd_factor),
    .upd_owner    (upd_owner),
    .upd_entry    (upd_entry),
    .upd_scale    (upd_scale),
    .upd_clear    (upd_clear),
    .acc_rd_en    (acc_rd_en),
    .acc_rd_entry (acc_rd_entry),
    .acc_rd_data  (acc_rd_data),
    .flag_nan     (flag_nan),
    .flag_ovf     (flag_ovf),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Runs:
  //   +test=random_t0, random_t7, random_t11   random updates with 20% for other owners, then hot entries,
  //                                            then 12,000 cycles of full-range products and 2,000 with
  //                                            zeros, denormals, infinities and NaNs mixed in
  //   +test=corners_t4, corners_t11            rounding ties, denormals, NaN, infinities, addend, merge and
  //                                            accumulator saturation, exponent range, same-cycle updates,
  //                                            flag timing after edge 8, sums read at edge 7, zeros
  //                                            against the largest finite partners
  //   +test=clear_reset_t6                     upd_clear and rst_n in the middle of traffic, flags after both,
  //                                            reads while rst_n is low
  //   +test=workload_t2, workload_t9           the top's workload updates as issued, filtered by tile_id
  // Every line checks that acc_rd_data holds unless acc_rd_en was high two lines earlier, since the
  // tile registers the read before its entry select.
  // A line holds the value 31:0, lane factors from 32, owners from 128, entries from 140, scales from 155,
  // valids 169:167, clear 170, read enable 171 and entry 176:172, reset 177, flag check 180:178,
  // read check 181 with its sum 237:182, tile_id 241:238 and the opcode 255:248. A random line
  // expands into cycles 15:0 updates drawn from the xorshift seed 47:16, with special operands
  // when bit 48 is set, in the same way as random_cycle in tests/gen_cases.py.
  logic [255:0] lines [0:16383];
  string test_name;
  int errors = 0;
  int cycle = 0;
  int line_number = 0;
  int idle_left = 0;
  int random_left = 0;
  logic [31:0] random_state;
  logic random_specials;
  logic done = 1'b0;
  logic [1:0] read_history = '0;
  logic hold_known = 1'b0;
  logic [ACC_WIDTH-1:0] hold_value;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL line %0d cycle %0d: %s", line_number, cycle, text);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in +test=%s", errors, test_name);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random_t0";
    path = $sformatf("tests/cases/lanes%0d/tile_%s.prog", LANES, test_name);
    $readmemh(path, lines);
    if (lines[0][255:248] !== LINE_CYCLE) begin
      $display("BENCH FAIL no program for +test=%s in %s", test_name, path);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the program did not end");
      finish_run();
    end
  end

  // Sample and check, then drive the next line
  always @(negedge clk) begin
    logic [255:0] line;
    cycle++;
    if (!done) begin
      if (random_left > 0) begin
        line = random_line();
      end else if (idle_left > 0) begin
        line = '0;
        line[255:248] = LINE_CYCLE;
        line[241:238] = tile_id;
        idle_left--;
      end else begin
        line = lines[line_number];
        line_number++;
        if (line[255:248] == LINE_IDLE) begin
          idle_left = int'(line[15:0]) - 1;
          line[255:248] = LINE_CYCLE;
          line[15:0] = '0;
        end else if (line[255:248] == LINE_RANDOM) begin
          tile_id = line[241:238];
          random_left = int'(line[15:0]);
          random_state = line[47:16];
          random_specials = line[48];
          line = random_line();
        end
      end

      if (line[255:248] == LINE_END) begin
        done = 1'b1;
        finish_run();
      end else if (line[255:248] != LINE_CYCLE) begin
        fail($sformatf("unknown program line %064x", line));
        finish_run();
      end else begin
        check(line);
        drive(line);
      end
    end
  end

  // Random updates
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] random_operand(input logic [31:0] r, input logic specials);
    logic [7:0] pick;
    pick = r[30:23];
    if (specials && pick < 8'd6) begin
      case (pick)
        8'd0: return {r[31], 31'd0};
        8'd1: return {r[31], 8'd0, r[22:0]};
        8'd2: return {r[31], 8'hff, 23'd0};
        8'd3: return {r[31], 8'hff, r[22:1], 1'b1};
        8'd4: return {r[31], 8'hfe, r[22:0]};
        default: return {r[31], 8'h01, r[22:0]};
      endcase
    end
    return {r[31], 8'd113 + pick % 8'd18, r[22:0]};
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    logic [31:0] r;
    line = '0;
    for (int n = 0; n < LANES; n++) begin
      random_state = xorshift(random_state);
      r = random_state;
      line[167 + n] = r[2:0] != 3'd0;
      line[128 + 4 * n +: 4] = r[5:3] != 3'd0 ? tile_id : tile_id + 4'd1 + 4'(r[8:6]);
      line[140 + 5 * n +: 5] = 5'((r >> 9) % 25);
      line[155 + 4 * n +: 4] = {r[24], 3'((r >> 25) % 7) - 3'd3};
      random_state = xorshift(random_state);
      line[32 + 32 * n +: 32] = random_operand(random_state, random_specials);
    end
    random_state = xorshift(random_state);
    line[31:0] = random_operand(random_state, random_specials);
    line[241:238] = tile_id;
    line[255:248] = LINE_CYCLE;
    random_left--;
    return line;
  endfunction

  task automatic check(input logic [255:0] line);
    logic [ACC_WIDTH-1:0] expected;
    expected = line[237:182];
    if (line[178] && {flag_nan, flag_ovf} != {line[179], line[180]})
      fail($sformatf("flag_nan %b flag_ovf %b, expected %b %b", flag_nan, flag_ovf, line[179], line[180]));
    if (line[181]) begin
      if (acc_rd_data != expected)
        fail($sformatf("entry %0d reads %014x, expected %014x", acc_rd_entry, acc_rd_data, expected));
      hold_value = expected;
      hold_known = 1'b1;
    end else if (hold_known && !read_history[1] && acc_rd_data != hold_value) begin
      fail($sformatf("acc_rd_data moved to %014x from %014x with no read two edges earlier", acc_rd_data,
                     hold_value));
      hold_value = acc_rd_data;
    end
  endtask

  task automatic drive(input logic [255:0] line);
    tile_id = line[241:238];
    upd_value = line[31:0];
    for (int n = 0; n < LANES; n++) begin
      upd_factor[n] = line[32 + 32 * n +: 32];
      upd_owner[n] = line[128 + 4 * n +: 4];
      upd_entry[n] = line[140 + 5 * n +: 5];
      upd_scale[n] = line[155 + 4 * n +: 4];
      upd_valid[n] = line[167 + n];
    end
    upd_clear = line[170];
    acc_rd_en = line[171];
    acc_rd_entry = line[176:172];
    rst_n = !line[177];
    if (line[177]) hold_known = 1'b0;
    read_history = {read_history[0], acc_rd_en};
  endtask

endmodule
