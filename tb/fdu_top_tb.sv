// Self-checking bench of fdu_top, driven by the programs that tests/gen_cases.py writes
`timescale 1ns / 1ps

module fdu_top_tb;
  import fdu_pkg::*;

  // Program opcodes and flags
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_DENS = 8'h04;
  localparam logic [7:0] OP_DENS_WAIT = 8'h06;
  localparam logic [7:0] OP_DENS_PENDING = 8'h07;
  localparam logic [7:0] OP_RING = 8'h08;
  localparam logic [7:0] OP_DRAIN = 8'h0B;
  localparam logic [7:0] OP_WAIT_CLK = 8'h0E;
  localparam logic [7:0] OP_CORE_RESET = 8'h10;
  localparam logic [7:0] OP_CFG_RESET = 8'h11;
  localparam logic [7:0] OP_RESET_WAIT = 8'h12;
  localparam logic [7:0] OP_DRAIN_IDLE = 8'h13;
  localparam logic [7:0] OP_FIGURE = 8'h14;
  localparam logic [7:0] OP_REG_WAIT = 8'h15;
  localparam logic [7:0] OP_CFG_SWEEP = 8'h16;
  localparam logic [7:0] OP_CASE = 8'h17;
  localparam logic [7:0] OP_CFG_HOLD = 8'h18;
  localparam logic [7:0] OP_CFG_FIRST_EDGE = 8'h19;
  localparam logic [7:0] OP_CORE_HOLD = 8'h1A;

  localparam int BACKGROUND = 1;
  localparam int AFTER_CORE_RESET = 2;
  localparam int AFTER_CFG_RESET = 4;
  localparam int DURING_CFG_RESET = 8;
  localparam int HELD = 16;

  localparam int TRIGGER_NOW = 0;
  localparam int TRIGGER_DENS = 1;
  localparam int TRIGGER_RING = 2;
  localparam int TRIGGER_DRAIN = 3;
  localparam int TRIGGER_REQUEST = 4;
  localparam int TRIGGER_CFG_PHASE = 5;

  // Release timing at the ports. dens_ready rises at this clk edge after rst_n
  // rises, and a request raised in the first cycle after cfg_rst_n rises is taken
  // at this cfg_clk edge after the release.
  localparam int DENS_READY_EDGE = 4;
  localparam int CFG_TAKE_EDGE = 4;

  localparam int WATCHDOG_CYCLES = 400000;
  localparam int ACCESS_TIMEOUT = 600;
  localparam int DRAIN_TIMEOUT = 40000;

  // Clocks
  real period_ns = 1.0;
  real cfg_period_ns;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  // Ports
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic ring_in_last = 1'b0;
  logic [7:0] ring_in_group = '0;
  logic [127:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_first;
  logic ring_out_last;
  logic [7:0] ring_out_group;
  logic [127:0] ring_out_data;
  logic dens_valid = 1'b0;
  logic dens_ready;
  logic [7:0] dens_addr = '0;
  logic [63:0] dens_data = '0;
  logic drain_valid;
  logic drain_ready = 1'b0;
  logic drain_last;
  logic [63:0] drain_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  fdu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_last   (ring_in_last),
    .ring_in_group  (ring_in_group),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_last  (ring_out_last),
    .ring_out_group (ring_out_group),
    .ring_out_data  (ring_out_data),
    .dens_valid     (dens_valid),
    .dens_ready     (dens_ready),
    .dens_addr      (dens_addr),
    .dens_data      (dens_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_last     (drain_last),
    .drain_data     (drain_data),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case data. Program words hold op 127:120, flags 119:112 and fields 111:96, 95:64, 63:32 and 31:0.
  // Ring entries hold data 127:0, group 135:128, last, first, valid, figure mark 139 and idle cycles 159:144.
  logic [127:0] program_words [0:4095];
  logic [159:0] ring_words [0:16383];
  logic [71:0] dens_words [0:16383];
  logic [67:0] sum_words [0:16383];
  string test_name;

  // Failures
  int errors = 0;
  int cycle = 0;
  int case_number = 0;

  // Reset engine state
  int core_armed = 0;
  int core_active = 0;
  int core_trigger;
  int core_count;
  int core_length;
  int core_left;
  int core_armed_cycle;
  int core_release_count = 0;
  int core_low_cycles = 0;
  int core_high_cycles = 100;
  int cfg_armed = 0;
  int cfg_active = 0;
  int cfg_trigger;
  int cfg_count;
  int cfg_length;
  int cfg_armed_cycle;
  int cfg_edges_at_assert;
  int cfg_release_count = 0;
  int cfg_reset_seq = 0;
  int cfg_reset_done_seq = 0;
  int core_reset_seq = 0;
  int core_reset_done_seq = 0;
  int request_rise_cycle = -1;
  logic cfg_req_before = 1'b0;
  int replay_events = 0;
  realtime cfg_reset_time;
  realtime cfg_reset_phase;
  int cfg_posedges = 0;
  realtime cfg_posedge_time = 0.0;

  always @(posedge cfg_clk) begin
    cfg_posedges++;
    cfg_posedge_time = $realtime;
  end

  // Release edges, counted from the edge of each clock that follows the release
  int clk_posedges = 0;
  int core_release_edge = -1;
  int core_release_cfg_edge = -1;
  int cfg_release_edge = -1;
  logic cfg_release_clean = 1'b0;
  int ack_latency_min = 1000;
  int ack_latency_max = 0;
  int cfg_take_checks = 0;
  int reg_raise_edge;
  int reg_end_edge = 0;
  logic reg_after_cfg_reset = 1'b0;

  always @(posedge clk) clk_posedges++;
  always @(posedge rst_n) begin
    core_release_edge = clk_posedges;
    core_release_cfg_edge = cfg_posedges;
  end

  // A release that falls on a cfg_clk edge races the synchronizer, so its edge count is not checked
  always @(posedge cfg_rst_n) begin
    cfg_release_edge = cfg_posedges;
    cfg_release_clean = $realtime - cfg_posedge_time > 0.05 * period_ns && core_high_cycles > 50;
  end

  // Ring engine state
  int ring_seq = 0;
  int ring_done_seq = 0;
  int ring_active = 0;
  int ring_first;
  int ring_count;
  int ring_index;
  int ring_left;
  int ring_idle;
  int ring_cycles;
  logic [138:0] ring_history [0:7];
  int ring_sent_cycle [$];
  int ring_latency_max = 0;
  int mark_cycle = -1;
  int first_drain_cycle = -1;

  // Density engine state
  int dens_seq = 0;
  int dens_done_seq = 0;
  int dens_active = 0;
  int dens_waiting_release = 0;
  int dens_release_mark;
  int dens_first;
  int dens_count;
  int dens_gap;
  int dens_index;
  int dens_accepted;
  logic dens_fire = 1'b0;
  int dens_stall_cycles;
  int reg_flags_dens = 0;

  // Drain engine state
  int drain_seq = 0;
  int drain_done_seq = 0;
  int drain_active = 0;
  int drain_first;
  int drain_count;
  int drain_stall;
  int drain_taken;
  int drain_wait_cycles;
  logic drain_held = 1'b0;
  logic [64:0] drain_seen;

  // Register engine state
  int reg_seq = 0;
  int reg_done_seq = 0;
  int reg_state = 0;
  logic reg_write;
  logic [7:0] reg_address;
  logic [31:0] reg_data;
  logic [31:0] reg_expect;
  logic [31:0] reg_mask;
  int reg_flags;
  int reg_release_mark;
  int reg_timer;
  logic [31:0] reg_rdata;
  realtime reg_ack_time;
  int cfg_low_edges = 0;
  int reg_hold_edges = 0;
  int reg_core_mark;
  logic reg_holding = 1'b0;
  logic cfg_req_level = 1'b0;
  logic cfg_ack_level = 1'b0;
  logic request_answered = 1'b0;

  task automatic fail(input string text);
    errors++;
    // Keep running after the first failures, so that one fault does not hide the later cases
    if (errors <= 40) $display("BENCH FAIL case %0d cycle %0d (%0t): %s", case_number, cycle, $realtime, text);
  endtask

  task automatic finish_run();
    if (cfg_take_checks > 0)
      $display("cfg_rst_n release: %0d accesses taken at edge %0d, acknowledge %0d to %0d edges after the take",
               cfg_take_checks, CFG_TAKE_EDGE, ack_latency_min - 1, ack_latency_max - 1);
    $display("FIGURE ring_latency_cycles %0d", ring_latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in +test=%s", errors, test_name);
    $finish;
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    // cfg_clk runs 0.3% slow against 4 clk periods, so the crossing sees every phase over a run
    cfg_period_ns = 4.0 * period_ns * 1.003;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.37 * period_ns);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // clk side: sample, check, then drive resets, ring, density and drain
  always @(negedge clk) begin
    cycle++;
    check_ring();
    check_levels();
    reset_engine();
    ring_engine();
    dens_engine();
    drain_engine();
  end

  function automatic logic [138:0] ring_inputs();
    return {ring_in_valid, ring_in_first, ring_in_last, ring_in_group, ring_in_data};
  endfunction

  task automatic check_ring();
    logic [138:0] sent;
    sent = ring_history[(cycle - 4) % 8];
    if (cycle >= 5) begin
      if ({ring_out_valid, ring_out_first, ring_out_last, ring_out_group} != sent[138:128])
        fail($sformatf("ring_out control %b %b %b %02x, ring_in four cycles earlier %b %b %b %02x",
                       ring_out_valid, ring_out_first, ring_out_last, ring_out_group,
                       sent[138], sent[137], sent[136], sent[135:128]));
      else if (ring_out_valid && ring_out_data != sent[127:0])
        fail($sformatf("ring_out_data %032x, ring_in four cycles earlier %032x", ring_out_data, sent[127:0]));
      if (ring_out_valid) begin
        if (ring_sent_cycle.size() == 0) fail("ring_out_valid with no flit sent");
        else begin
          int latency;
          latency = cycle - ring_sent_cycle.pop_front();
          if (latency > ring_latency_max) ring_latency_max = latency;
        end
      end
    end
    if (mark_cycle >= 0 && first_drain_cycle < 0 && drain_valid) first_drain_cycle = cycle;
  endtask

  task automatic check_levels();
    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_high_cycles++;
      core_low_cycles = 0;
    end
    // The core reset reaches the output registers through its synchronizer and one pipeline stage
    if (core_low_cycles >= 4) begin
      if (dens_ready) fail("dens_ready high while rst_n is low");
      if (drain_valid) fail("drain_valid high while rst_n is low");
    end
    // A core reset leaves the unit idle, so the density port opens at a fixed edge after the release
    if (rst_n && core_release_edge >= 0) begin
      int edges;
      edges = clk_posedges - core_release_edge;
      if (edges >= 1 && edges <= DENS_READY_EDGE && dens_ready != (edges == DENS_READY_EDGE))
        fail($sformatf("dens_ready %b after clk edge %0d from the rst_n release, expected to rise at edge %0d",
                       dens_ready, edges, DENS_READY_EDGE));
    end
  endtask

  // Resets
  task automatic reset_engine();
    logic trigger_core;
    logic trigger_cfg;

    if (core_reset_seq != core_reset_done_seq && !core_armed && !core_active) begin
      core_armed = 1;
      core_armed_cycle = cycle;
      if (core_trigger == TRIGGER_REQUEST) request_rise_cycle = -1;
    end
    if (cfg_reset_seq != cfg_reset_done_seq && !cfg_armed && !cfg_active) begin
      cfg_armed = 1;
      cfg_armed_cycle = cycle;
      if (cfg_trigger == TRIGGER_REQUEST) request_rise_cycle = -1;
    end
    if (cfg_req && !cfg_req_before) request_rise_cycle = cycle;
    cfg_req_before = cfg_req;

    trigger_core = core_armed && triggered(core_trigger, core_count, core_armed_cycle);
    trigger_cfg = cfg_armed && triggered(cfg_trigger, cfg_count, cfg_armed_cycle);

    if (core_active) begin
      core_left--;
      if (core_left == 0) begin
        rst_n = 1'b1;
        core_active = 0;
        core_release_count++;
        core_reset_done_seq = core_reset_seq;
        if (cfg_req) replay_events++;
      end
    end
    if (cfg_active && cfg_posedges - cfg_edges_at_assert >= cfg_length) begin
      cfg_rst_n = 1'b1;
      cfg_active = 0;
      cfg_release_count++;
      cfg_reset_done_seq = cfg_reset_seq;
      if (cfg_req) replay_events++;
    end

    if (trigger_core) begin
      rst_n = 1'b0;
      core_armed = 0;
      core_active = 1;
      core_left = core_length;
    end
    if (trigger_cfg) begin
      cfg_rst_n = 1'b0;
      cfg_armed = 0;
      cfg_active = 1;
      cfg_edges_at_assert = cfg_posedges;
      cfg_reset_time = $realtime;
      cfg_reset_phase = $realtime - cfg_posedge_time;
    end
  endtask

  function automatic logic triggered(input int kind, input int count, input int armed_cycle);
    case (kind)
      TRIGGER_NOW: return cycle - armed_cycle >= count;
      TRIGGER_DENS: return dens_active && !dens_waiting_release && dens_accepted == count;
      TRIGGER_RING: return ring_active && ring_cycles == count;
      TRIGGER_DRAIN: return drain_active && drain_taken == count;
      TRIGGER_REQUEST: return request_rise_cycle >= 0 && cycle - request_rise_cycle >= count;
      // count in tenths of a clk period after the last cfg_clk edge
      TRIGGER_CFG_PHASE: return $realtime - cfg_posedge_time >= count * period_ns / 10.0
                                && $realtime - cfg_posedge_time < (count + 10) * period_ns / 10.0;
      default: return 1'b0;
    endcase
  endfunction

  // Ring
  task automatic ring_engine();
    logic [159:0] entry;

    if (ring_seq != ring_done_seq && !ring_active) begin
      ring_active = 1;
      ring_index = ring_first;
      ring_left = ring_count;
      ring_idle = 0;
      ring_cycles = 0;
    end

    if (ring_active && ring_idle == 0 && ring_left > 0) begin
      entry = ring_words[ring_index];
      ring_in_valid = entry[138];
      ring_in_first = entry[137];
      ring_in_last = entry[136];
      ring_in_group = entry[135:128];
      ring_in_data = entry[127:0];
      if (entry[139]) mark_cycle = cycle;
      ring_idle = int'(entry[159:144]);
      ring_index++;
      ring_left--;
    end else begin
      // Idle cycles carry random control fields, which the ring must forward too
      ring_in_valid = 1'b0;
      ring_in_first = 1'($urandom);
      ring_in_last = 1'($urandom);
      ring_in_group = 8'($urandom);
      ring_in_data = {$urandom, $urandom, $urandom, $urandom};
      if (ring_active) ring_idle--;
    end

    if (ring_in_valid) ring_sent_cycle.push_back(cycle);
    ring_history[cycle % 8] = ring_inputs();

    if (ring_active) begin
      ring_cycles++;
      if (ring_left == 0 && ring_idle == 0) begin
        ring_active = 0;
        ring_done_seq = ring_seq;
      end
    end
  endtask

  // Density port
  task automatic dens_engine();
    if (dens_fire) begin
      dens_index++;
      dens_stall_cycles = 0;
    end
    dens_fire = 1'b0;

    if (dens_seq != dens_done_seq && !dens_active) begin
      dens_active = 1;
      dens_index = dens_first;
      dens_accepted = 0;
      dens_stall_cycles = 0;
      dens_waiting_release = (reg_flags_dens & AFTER_CORE_RESET) != 0;
      dens_release_mark = core_release_count;
    end
    if (dens_active && dens_waiting_release && core_release_count != dens_release_mark)
      dens_waiting_release = 0;

    if (!dens_active || dens_waiting_release || !rst_n || dens_index == dens_first + dens_count) begin
      dens_valid = 1'b0;
      if (dens_active && !dens_waiting_release && dens_index == dens_first + dens_count) begin
        dens_active = 0;
        dens_done_seq = dens_seq;
      end
      return;
    end

    if (!dens_valid && dens_gap > 0 && $urandom_range(255) < dens_gap) return;
    dens_valid = 1'b1;
    dens_addr = dens_words[dens_index][71:64];
    dens_data = dens_words[dens_index][63:0];
    dens_fire = dens_ready;
    if (dens_fire) dens_accepted++;
    dens_stall_cycles++;
    if (dens_stall_cycles > DRAIN_TIMEOUT) fail("density word never taken");
  endtask

  // Drain port
  task automatic drain_engine();
    logic [67:0] expected;

    if (drain_held && rst_n && core_high_cycles > 1) begin
      if (!drain_valid) fail("drain_valid fell before the sum was taken");
      else if ({drain_last, drain_data} != drain_seen) fail("drain_data or drain_last changed while held");
    end
    drain_held = 1'b0;

    if (drain_seq != drain_done_seq && !drain_active) begin
      drain_active = 1;
      drain_taken = 0;
      drain_wait_cycles = 0;
    end
    if (drain_active && (!rst_n || drain_taken == drain_count)) begin
      drain_active = 0;
      drain_done_seq = drain_seq;
    end

    // Credits cover the whole read loop, so with drain_ready held high the sums
    // follow the first one in every cycle
    if (drain_active && drain_stall == 0 && rst_n && drain_taken > 0 && !drain_valid)
      fail($sformatf("drain_valid low after sum %0d with drain_ready held high", drain_taken));

    drain_ready = drain_active && rst_n && (drain_stall == 0 || $urandom_range(255) >= drain_stall);
    if (drain_valid && rst_n) begin
      drain_seen = {drain_last, drain_data};
      drain_held = !drain_ready;
      if (drain_ready) begin
        expected = sum_words[drain_first + drain_taken];
        if (drain_data != expected[63:0] || drain_last != expected[64])
          fail($sformatf("drain sum %0d: data %016x last %b, expected %016x last %b", drain_taken,
                         drain_data, drain_last, expected[63:0], expected[64]));
        drain_taken++;
        drain_wait_cycles = 0;
      end
    end

    if (drain_active) begin
      drain_wait_cycles++;
      if (drain_wait_cycles > DRAIN_TIMEOUT) begin
        fail($sformatf("drain stopped after %0d of %0d sums", drain_taken, drain_count));
        drain_active = 0;
        drain_done_seq = drain_seq;
      end
    end
  endtask

  // Register port, on cfg_clk
  always @(negedge cfg_clk) begin
    if (!cfg_rst_n) cfg_low_edges++;
    else cfg_low_edges = 0;
    // cfg_ack comes from a register behind the port's own reset synchronizer
    if (cfg_low_edges >= 2 && cfg_ack) fail("cfg_ack high while cfg_rst_n is low");
    check_acknowledge();
    register_engine();
  end

  // Each rise of cfg_ack answers one request that the host raised and still holds.
  // The port forgets its request at cfg_rst_n, so a request held through the reset
  // is a new one for it and may be answered again.
  task automatic check_acknowledge();
    if ((cfg_req && !cfg_req_level) || !cfg_rst_n) request_answered = 1'b0;
    if (cfg_ack && !cfg_ack_level && cfg_rst_n) begin
      if (!cfg_req) fail("cfg_ack rose while cfg_req is low");
      else if (request_answered) fail("cfg_ack rose a second time for one request");
      request_answered = 1'b1;
    end
    cfg_req_level = cfg_req;
    cfg_ack_level = cfg_ack;
  endtask

  task automatic register_engine();
    int held_release_edge;
    case (reg_state)
      0: take_access();
      1: raise_after_reset();
      2: begin
        reg_timer++;
        if (cfg_ack) begin
          check_take_edge();
          check_crossing_time();
          reg_rdata = cfg_rdata;
          reg_ack_time = $realtime;
          if (reg_write && cfg_rdata != 0)
            fail($sformatf("cfg_rdata %08x with the acknowledge of a write", cfg_rdata));
          if (!reg_write && ((cfg_rdata ^ reg_expect) & reg_mask) != 0)
            fail($sformatf("register %02x reads %08x, expected %08x", reg_address, cfg_rdata, reg_expect));
          // A held access counts as done here, so that the sequencer can queue the
          // next one, which goes out at the edge where cfg_ack is seen low
          if (reg_flags & HELD) begin
            reg_holding = 1'b1;
            reg_release_mark = cfg_release_count;
            reg_core_mark = core_release_count;
            reg_timer = 0;
            reg_done_seq = reg_seq;
            reg_state = 4;
          end else begin
            cfg_req = 1'b0;
            reg_state = 3;
          end
        end else if (reg_timer > ACCESS_TIMEOUT) begin
          fail($sformatf("no acknowledge for register %02x", reg_address));
          cfg_req = 1'b0;
          reg_state = 3;
        end
      end
      3: begin
        reg_timer++;
        if (!cfg_ack || reg_timer > 2 * ACCESS_TIMEOUT) begin
          if (cfg_ack) fail("cfg_ack stayed high after cfg_req fell");
          reg_end_edge = cfg_posedges;
          reg_state = 0;
          if (reg_holding) reg_holding = 1'b0;
          else reg_done_seq = reg_seq;
          take_access();
        end
      end
      4: begin
        reg_timer++;
        if (!cfg_rst_n && cfg_ack) fail("cfg_ack stayed high after cfg_rst_n fell under a held request");
        if (cfg_rst_n && cfg_release_count != reg_release_mark) held_release_edge = cfg_release_edge;
        else if (cfg_rst_n && core_release_count != reg_core_mark) held_release_edge = core_release_cfg_edge;
        else held_release_edge = -1;
        if (held_release_edge >= 0 && cfg_posedges - held_release_edge >= reg_hold_edges) begin
          // The port keeps its acknowledge through rst_n, with the data of the access before it
          if (cfg_release_count != reg_release_mark && cfg_ack && cfg_rdata != 0)
            fail($sformatf("cfg_rdata %08x with the replay acknowledge of a held request", cfg_rdata));
          cfg_req = 1'b0;
          reg_timer = 0;
          reg_state = 3;
        end else if (reg_timer > 2 * ACCESS_TIMEOUT) begin
          fail("no cfg_rst_n release while a request was held");
          cfg_req = 1'b0;
          reg_timer = 0;
          reg_state = 3;
        end
      end
      default: reg_state = 0;
    endcase
  endtask

  task automatic take_access();
    if (reg_seq == reg_done_seq) return;
    reg_release_mark = (reg_flags & AFTER_CORE_RESET) ? core_release_count : cfg_release_count;
    if (reg_flags & (AFTER_CORE_RESET | AFTER_CFG_RESET | DURING_CFG_RESET)) begin
      reg_state = 1;
      raise_after_reset();
    end else begin
      reg_state = 2;
      raise_request();
    end
  endtask

  // DURING_CFG_RESET raises the request in the cycle after the first cfg_clk edge
  // of a cfg_rst_n, so the check runs at once in case that edge has already passed
  task automatic raise_after_reset();
    if (((reg_flags & AFTER_CORE_RESET) && core_release_count != reg_release_mark)
        || ((reg_flags & AFTER_CFG_RESET) && cfg_release_count != reg_release_mark)
        || ((reg_flags & DURING_CFG_RESET) && cfg_active && cfg_posedges - cfg_edges_at_assert >= 1)) begin
      reg_state = 2;
      raise_request();
      reg_after_cfg_reset = (reg_flags & AFTER_CFG_RESET) != 0 && cfg_release_clean
                            && cfg_posedges - cfg_release_edge <= 1;
    end
  endtask

  task automatic raise_request();
    cfg_we = reg_write;
    cfg_addr = reg_address;
    cfg_wdata = reg_write ? reg_data : 32'($urandom);
    cfg_req = 1'b1;
    reg_timer = 0;
    reg_raise_edge = cfg_posedges;
    reg_after_cfg_reset = 1'b0;
  endtask

  // An access into an idle port is acknowledged a fixed number of cfg_clk edges
  // after it is taken, which we measure on the accesses far from any reset. A
  // request raised in the first cycle after cfg_rst_n then shows the edge at
  // which the port took it.
  task automatic check_take_edge();
    int latency;
    if (reg_after_cfg_reset) begin
      if (ack_latency_min > ack_latency_max) begin
        fail("no access away from the resets has given the acknowledge latency yet");
        return;
      end
      latency = cfg_posedges - cfg_release_edge;
      cfg_take_checks++;
      if (latency < CFG_TAKE_EDGE - 1 + ack_latency_min || latency > CFG_TAKE_EDGE - 1 + ack_latency_max)
        fail($sformatf("cfg_ack at cfg_clk edge %0d after the cfg_rst_n release, expected %0d to %0d %s %0d",
                       latency, CFG_TAKE_EDGE - 1 + ack_latency_min, CFG_TAKE_EDGE - 1 + ack_latency_max,
                       "for a request taken at edge", CFG_TAKE_EDGE));
    end else if (core_high_cycles > 50 && cfg_rst_n && cfg_release_edge >= 0
                 && reg_raise_edge - cfg_release_edge > 8 && reg_raise_edge - reg_end_edge >= 8
                 && (reg_flags & (AFTER_CORE_RESET | AFTER_CFG_RESET | DURING_CFG_RESET)) == 0) begin
      latency = cfg_posedges - reg_raise_edge;
      if (latency < ack_latency_min) ack_latency_min = latency;
      if (latency > ack_latency_max) ack_latency_max = latency;
    end
  endtask

  // No access is answered sooner than the crossing allows from an idle port. One
  // edge of slack covers the clock phases that the measured accesses missed.
  task automatic check_crossing_time();
    int latency;
    latency = cfg_posedges - reg_raise_edge;
    if (ack_latency_min <= ack_latency_max && latency < ack_latency_min - 1)
      fail($sformatf("cfg_ack for register %02x %0d cfg_clk edges after the request rose, the crossing takes %0d",
                     reg_address, latency, ack_latency_min));
  endtask

  // Sequencer helpers, all on the rising edge of clk away from the engines
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 input logic [31:0] expect_value, input logic [31:0] mask, input int flags);
    while (reg_seq != reg_done_seq) @(posedge clk);
    reg_write = write;
    reg_address = address;
    reg_data = data;
    reg_expect = expect_value;
    reg_mask = mask;
    reg_flags = flags;
    reg_seq++;
    if (!(flags & BACKGROUND))
      while (reg_seq != reg_done_seq) @(posedge clk);
  endtask

  task automatic reset_wait();
    while (core_reset_seq != core_reset_done_seq || cfg_reset_seq != cfg_reset_done_seq) @(posedge clk);
  endtask

  task automatic arm_core_reset(input int length, input int trigger, input int count);
    while (core_reset_seq != core_reset_done_seq) @(posedge clk);
    core_length = length;
    core_trigger = trigger;
    core_count = count;
    core_reset_seq++;
  endtask

  task automatic arm_cfg_reset(input int length, input int trigger, input int count);
    while (cfg_reset_seq != cfg_reset_done_seq) @(posedge clk);
    cfg_length = length;
    cfg_trigger = trigger;
    cfg_count = count;
    cfg_reset_seq++;
  endtask

  // cfg_rst_n at every 1 ns step of a GROUP write, with a core reset between steps to clear the flags
  task automatic cfg_sweep(input int steps, input logic [31:0] base);
    int replay_mark;
    logic [31:0] value;
    logic acked_before;
    realtime issued;
    for (int step = 0; step < steps; step++) begin
      arm_core_reset(8, TRIGGER_NOW, 0);
      reset_wait();
      wait_clk(40);
      replay_mark = replay_events;
      value = base + 32'(step);
      arm_cfg_reset(4, TRIGGER_REQUEST, step);
      issued = $realtime;
      register_access(1'b1, REG_GROUP, value, 0, 0, 0);
      reset_wait();
      acked_before = reg_ack_time > issued && reg_ack_time < cfg_reset_time;
      wait_clk(40);
      register_access(1'b0, REG_GROUP, 0, 0, 0, 0);
      if (acked_before ? reg_rdata != value : (reg_rdata != value && reg_rdata != 0))
        fail($sformatf("sweep step %0d: GROUP reads %02x after a write of %02x (acknowledged before the reset: %b)",
                       step, reg_rdata, value, acked_before));
      register_access(1'b0, REG_FLAGS, 0, replay_events != replay_mark ? 32'h200 : 32'h0, 32'hFFFFFFFF, 0);
    end
    arm_core_reset(8, TRIGGER_NOW, 0);
    reset_wait();
    wait_clk(10);
  endtask

  // Flags cleared by a core reset, then a GROUP write far enough from it to measure the crossing
  task automatic reset_with_group(input logic [31:0] group);
    arm_core_reset(8, TRIGGER_NOW, 0);
    reset_wait();
    wait_clk(60);
    register_access(1'b1, REG_GROUP, group, 0, 0, 0);
  endtask

  // A GROUP read held past its acknowledge through cfg_rst_n, lowered after each edge
  // from 0 to last_edge of the release, and at once a BLOCKS read or a GROUP write.
  // The port takes the held read again as a replay only if cfg_req is still high at
  // the take edge; a release that races a cfg_clk edge may move that edge by one.
  task automatic cfg_hold(input int last_edge, input logic [31:0] group, input logic [31:0] blocks,
                          input logic [31:0] new_group);
    int errors_before;
    logic write_next;
    logic [31:0] replay_mask;
    for (int lower_edge = 0; lower_edge <= last_edge; lower_edge++) begin
      for (int kind = 0; kind < 2; kind++) begin
        errors_before = errors;
        write_next = kind == 1;
        reset_with_group(group);
        register_access(1'b1, REG_BLOCKS, blocks, 0, 0, 0);

        // Held read and the next access
        reg_hold_edges = lower_edge;
        register_access(1'b0, REG_GROUP, 0, group, 32'hFFFFFFFF, HELD);
        arm_cfg_reset(4, TRIGGER_NOW, 3);
        if (write_next) register_access(1'b1, REG_GROUP, new_group, 0, 0, BACKGROUND);
        else register_access(1'b0, REG_BLOCKS, 0, blocks, 32'hFFFFFFFF, BACKGROUND);
        reset_wait();

        // Registers and flags afterwards
        register_access(1'b0, REG_GROUP, 0, write_next ? new_group : group, 32'hFFFFFFFF, 0);
        register_access(1'b0, REG_BLOCKS, 0, blocks, 32'hFFFFFFFF, 0);
        replay_mask = cfg_release_clean || lower_edge < CFG_TAKE_EDGE - 1 || lower_edge > CFG_TAKE_EDGE
                      ? 32'hFFFFFFFF : ~(32'h1 << FLAG_REPLAY);
        register_access(1'b0, REG_FLAGS, 0, lower_edge >= CFG_TAKE_EDGE ? 32'h1 << FLAG_REPLAY : 32'h0,
                        replay_mask, 0);
        if (errors != errors_before)
          $display("case %0d: the failures above had cfg_req lowered after edge %0d of the cfg_rst_n release, then a %s",
                   case_number, lower_edge, write_next ? "GROUP write" : "BLOCKS read");
      end
    end
    arm_core_reset(8, TRIGGER_NOW, 0);
    reset_wait();
    wait_clk(10);
  endtask

  // A GROUP read held past its acknowledge through rst_n, lowered after each edge from
  // 0 to last_edge of the release while the clk side takes it again, and at once a
  // FLAGS read. Each edge is tried at rounds of clock phases.
  task automatic core_hold(input int last_edge, input int rounds, input logic [31:0] group);
    int errors_before;
    for (int lower_edge = 0; lower_edge <= last_edge; lower_edge++) begin
      for (int round = 0; round < rounds; round++) begin
        errors_before = errors;
        reset_with_group(group);
        wait_clk(round);

        reg_hold_edges = lower_edge;
        register_access(1'b0, REG_GROUP, 0, group, 32'hFFFFFFFF, HELD);
        arm_core_reset(8, TRIGGER_NOW, 3);
        register_access(1'b0, REG_FLAGS, 0, 32'h0, ~(32'h1 << FLAG_REPLAY), BACKGROUND);
        reset_wait();
        register_access(1'b0, REG_GROUP, 0, 0, 32'hFFFFFFFF, 0);
        if (errors != errors_before)
          $display("case %0d: the failures above had cfg_req lowered after edge %0d of the rst_n release, round %0d",
                   case_number, lower_edge, round);
      end
    end
    arm_core_reset(8, TRIGGER_NOW, 0);
    reset_wait();
    wait_clk(10);
  endtask

  // cfg_rst_n falling at phases spread over a cfg_clk cycle. A GROUP write raised
  // after its first cfg_clk edge, with cfg_req low at that edge, is performed; a read
  // or a write raised just before the fall is high at that edge and is a replay.
  task automatic cfg_first_edge(input int phases, input logic [31:0] group, input logic [31:0] new_group);
    int errors_before;
    int tenths;
    realtime fall_phase;
    for (int phase = 0; phase < phases; phase++) begin
      errors_before = errors;
      // Windows from 0.1 to 3.9 clk periods after an edge keep the fall clear of both cfg_clk edges
      tenths = 1 + 28 * phase / (phases - 1);

      // Write raised after the first edge
      reset_with_group(group);
      register_access(1'b1, REG_GROUP, new_group, 0, 0, BACKGROUND | DURING_CFG_RESET);
      arm_cfg_reset(6, TRIGGER_CFG_PHASE, tenths);
      reset_wait();
      fall_phase = cfg_reset_phase;
      register_access(1'b0, REG_GROUP, 0, new_group, 32'hFFFFFFFF, 0);
      register_access(1'b0, REG_FLAGS, 0, 0, 32'hFFFFFFFF, 0);

      // Read high at the first edge
      reset_with_group(group);
      arm_cfg_reset(6, TRIGGER_REQUEST, phase % 2);
      register_access(1'b0, REG_GROUP, 0, 0, 32'hFFFFFFFF, 0);
      reset_wait();
      register_access(1'b0, REG_GROUP, 0, group, 32'hFFFFFFFF, 0);
      register_access(1'b0, REG_FLAGS, 0, 32'h1 << FLAG_REPLAY, 32'hFFFFFFFF, 0);

      // Write high at the first edge. The port passes it on at that edge, before its
      // own reset, so it may already be done on the clk side; either value is right.
      reset_with_group(group);
      arm_cfg_reset(6, TRIGGER_REQUEST, phase % 2);
      register_access(1'b1, REG_GROUP, new_group, 0, 0, 0);
      reset_wait();
      register_access(1'b0, REG_GROUP, 0, 0, 0, 0);
      if (reg_rdata != group && reg_rdata != new_group)
        fail($sformatf("GROUP reads %02x after a replayed write of %02x over %02x", reg_rdata, new_group, group));
      register_access(1'b0, REG_FLAGS, 0, 32'h1 << FLAG_REPLAY, 32'hFFFFFFFF, 0);

      if (errors != errors_before)
        $display("case %0d: the failures above had cfg_rst_n falling %0.2f ns after a cfg_clk edge",
                 case_number, fall_phase);
    end
    arm_core_reset(8, TRIGGER_NOW, 0);
    reset_wait();
    wait_clk(10);
  endtask

  // Runs and the cases that they cover (case numbers are printed as the run goes):
  //   +test=workload    1   sixteen full blocks paced so that a full buffer always waits; figures and power
  //   +test=arith       2   diagonal case (10|00) = 1, F(1,0) = 1 and F(0,0) = 2
  //                     3   ties at 2^-36, sticky bits, denormals, negative zero, tiny products
  //                     4-5 NaN and overflow in one task, then a clean task right after it
  //                     6-7 addend saturation, and -2^55 exactly without a flag
  //                     8-10 (5,5|2,2) with v = 2^18 and D(5,2) = 1 (three -2^18 updates in one cycle),
  //                         the same-sign case, and a merge that stays in range
  //                     11  accumulator saturation and recovery from the rail
  //                     12  same-cycle and back-to-back updates to one entry, lane 0 for tile 3 then tile 5
  //                     100-104 NaN values, NaN factors, infinity times zero, infinity times a number and
  //                         zeros against the largest finite partners, each on every lane of every tile
  //                     110-121 one NaN on tile n and one overflow on tile n + 5, alone in their task
  //   +test=errors      20-31 every row of the error table, BLOCKS = 0, DENS_COUNT stopping at 255
  //   +test=overlap     40-44 density gaps and drain back-pressure, GROUP and BLOCKS written during a task,
  //                         density word during a task, early block during the drain, start during a
  //                         stalled drain
  //                     130-141 two blocks waiting in the issue queue after a start, twelve start phases
  //   +test=reset_core  50-56 rst_n during a block, a density transfer, the drain, a register read and a
  //                         start crossing the port, each followed by an access in the first cycle after it;
  //                         the ring forwarding while rst_n pulses under a passing block
  //   +test=reset_cfg   60-63 cfg_rst_n during register accesses, an access in the first cycle after it,
  //                         cfg_rst_n alone in the middle of a task
  //   +test=cfg_sweep   70  cfg_rst_n asserted at every 1 ns step of a register write
  //   +test=cfg_edges   71  a read held past its acknowledge through cfg_rst_n and lowered after each
  //                         edge 0 to 10 of the release, then at once a read or a write, each answered by
  //                         its own acknowledge; cfg_ack never rises while cfg_req is low
  //                     72  cfg_req low at the first cfg_clk edge of cfg_rst_n and a write raised before
  //                         the second, at four phases of the fall, against requests high at that edge
  //   +test=reset_min   80-82 minimum-length resets alone and together from random starts in a task
  //   +test=random_a    90-92 random tasks, records, drops, strays, discards and back-pressure
  //   +test=random_b    90-92 the same with another seed
  // Every run checks the ring on every cycle, the drain handshake, one sum per cycle while drain_ready
  // stays high, the reset levels of the outputs, the release edges of both resets, and that each rise
  // of cfg_ack answers one request still high, no sooner than the crossing allows.
  function automatic string case_title(input int number);
    case (number)
      1: return "sustained workload, sixteen full blocks";
      2: return "diagonal weight, (10|00) = 1";
      3: return "rounding ties, sticky bits, denormals";
      4: return "NaN and overflow in one task";
      5: return "clean task right after it";
      6: return "addend saturation";
      7: return "-2^55 exactly, no flag";
      8: return "(5,5|2,2) three -2^18 updates in one cycle";
      9: return "same-sign merge saturation";
      10: return "merge within range";
      11: return "accumulator saturation and recovery";
      12: return "same-cycle and back-to-back updates, lane 0 from tile 3 to tile 5";
      100: return "NaN values on every tile and lane";
      101: return "NaN factors on every tile and lane";
      102: return "infinity times zero on every tile and lane";
      103: return "infinity times a number on every tile and lane";
      104: return "zeros against the largest finite partners";
      110, 111, 112, 113, 114, 115, 116, 117, 118, 119, 120, 121:
        return $sformatf("NaN on tile %0d alone, overflow on tile %0d alone", number - 110, (number - 105) % 12);
      20: return "start with too few density words";
      21: return "density address out of range, DENS_COUNT stops at 255";
      22: return "stray flit, start while running, block beyond the count";
      23: return "block for the group while no task runs";
      24: return "drop with both buffers busy";
      25: return "long block and a first flit while a block is open";
      26: return "block of exactly 256 flits";
      27: return "bad indices, unknown codes, empty records";
      28: return "NaN and overflow flags";
      29: return "task with no blocks";
      30: return "start during the drain";
      31: return "replay after a core reset during a read";
      40: return "density gaps, read while the task waits for blocks";
      41: return "GROUP and BLOCKS written during a task";
      42: return "density word during a task";
      43: return "early block and start during a stalled drain";
      44: return "next task with the new GROUP, BLOCKS and density word";
      50: return "rst_n during a copied block, accesses in the first cycle after";
      51: return "ring forwarding while rst_n pulses under a block";
      52: return "rst_n during a density transfer";
      53: return "rst_n during the drain";
      54: return "rst_n while a start crosses the register port";
      55: return "rst_n during a register write";
      56: return "normal task after the resets";
      60: return "cfg_rst_n while a read crosses";
      61: return "write in the first cfg cycle after cfg_rst_n";
      62: return "cfg_rst_n alone in the middle of a task";
      63: return "core reset clears the replay flag";
      70: return "cfg_rst_n at every step of a register write";
      71: return "request held past its acknowledge through cfg_rst_n, lowered at each edge after it";
      72: return "cfg_req low at the first cfg_clk edge of cfg_rst_n";
      73: return "request held past its acknowledge through rst_n, lowered at each edge after it";
      80, 81, 82: return "minimum-length resets from random starts";
      90, 91, 92: return "random task";
      130, 131, 132, 133, 134, 135, 136, 137, 138, 139, 140, 141:
        return $sformatf("two blocks queued after a start, train offset %0d", number - 130);
      default: return "";
    endcase
  endfunction

  // Sequencer
  initial begin
    logic [127:0] command;
    logic [7:0] op;
    int flags;
    int a;
    int b;
    int c;
    int d;
    string folder;
    real records_per_kcycle;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    folder = $sformatf("tests/cases/lanes%0d/%s", LANES, test_name);
    $readmemh({folder, ".prog"}, program_words);
    $readmemh({folder, ".ring"}, ring_words);
    $readmemh({folder, ".dens"}, dens_words);
    $readmemh({folder, ".sums"}, sum_words);
    if (program_words[0][127:120] !== OP_CASE) begin
      $display("BENCH FAIL no program for +test=%s in %s.prog", test_name, folder);
      $finish;
    end

    // Both resets at power-up, longer than their minimum
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    // Access in the first cycle after a reset is the business of the reset cases, not of every run
    wait_clk(40);

    for (int pc = 0; pc < 4096; pc++) begin
      command = program_words[pc];
      op = command[127:120];
      flags = int'(command[119:112]);
      a = int'(command[111:96]);
      b = int'(command[95:64]);
      c = int'(command[63:32]);
      d = int'(command[31:0]);
      case (op)
        OP_END: break;
        OP_CASE: begin
          case_number = a;
          $display("case %0d at cycle %0d: %s", a, cycle, case_title(a));
        end
        OP_WRITE: register_access(1'b1, 8'(a), 32'(b), 0, 0, flags);
        OP_READ: register_access(1'b0, 8'(a), 32'(b), 32'(b), 32'(c), flags);
        OP_REG_WAIT: while (reg_seq != reg_done_seq) @(posedge clk);
        OP_DENS: begin
          while (dens_seq != dens_done_seq) @(posedge clk);
          dens_first = b;
          dens_count = a;
          dens_gap = c;
          reg_flags_dens = flags;
          dens_seq++;
          if (!(flags & BACKGROUND)) while (dens_seq != dens_done_seq) @(posedge clk);
        end
        OP_DENS_WAIT: while (dens_seq != dens_done_seq) @(posedge clk);
        OP_DENS_PENDING: if (dens_seq == dens_done_seq) fail("density word taken while a task runs or drains");
        OP_RING: begin
          ring_first = c;
          ring_count = b;
          ring_seq++;
          while (ring_seq != ring_done_seq) @(posedge clk);
        end
        OP_DRAIN: begin
          drain_first = c;
          drain_count = b;
          drain_stall = d;
          drain_seq++;
          while (drain_seq != drain_done_seq) @(posedge clk);
        end
        OP_DRAIN_IDLE: if (drain_valid) fail("drain_valid high with no sums left to drain");
        OP_WAIT_CLK: wait_clk(b);
        OP_CORE_RESET: arm_core_reset(a, b, c);
        OP_CFG_RESET: arm_cfg_reset(a, b, c);
        OP_RESET_WAIT: reset_wait();
        OP_FIGURE: begin
          if (mark_cycle < 0 || first_drain_cycle <= mark_cycle) fail("no window for records_per_kcycle");
          else begin
            records_per_kcycle = 1000.0 * b / (first_drain_cycle - mark_cycle);
            $display("records %0d over cycles %0d to %0d", b, mark_cycle + 1, first_drain_cycle);
            $display("FIGURE records_per_kcycle %0d", int'($floor(records_per_kcycle)));
          end
        end
        OP_CFG_SWEEP: cfg_sweep(a, 32'(b));
        OP_CFG_HOLD: cfg_hold(a, 32'(b), 32'(c), 32'(d));
        OP_CFG_FIRST_EDGE: cfg_first_edge(a, 32'(b), 32'(d));
        OP_CORE_HOLD: core_hold(a, b, 32'(c));
        default: fail($sformatf("unknown program word %032x at %0d", command, pc));
      endcase
    end

    while (reg_seq != reg_done_seq || dens_seq != dens_done_seq) @(posedge clk);
    wait_clk(20);
    finish_run();
  end

endmodule
