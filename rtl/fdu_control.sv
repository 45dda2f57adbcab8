// Task control and registers in the clk domain.
// The clk side of the register crossing performs one access per request and
// answers with an acknowledge level and held read data. A start that finds the
// unit idle with 150 density words runs a task: the tiles are cleared, blocks
// are counted and issued, and when the count is reached, no copy is open, every
// buffer has issued and the pipeline has stood empty for a fixed wait, the
// drain runs. The density port, the flags and the counters live here too.
module fdu_control
  import fdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_we,
  input  logic [7:0]  request_addr,
  input  logic [15:0] request_wdata,
  input  logic        request_replay,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,

  input  logic        dens_valid,
  output logic        dens_ready,
  input  logic [7:0]  dens_addr,
  input  logic [63:0] dens_data,
  output logic        dens_write_en,
  output logic [7:0]  dens_write_addr,
  output logic [63:0] dens_write_data,

  output logic        running,
  output logic        starting,
  output logic [7:0]  start_group,
  output logic [7:0]  task_group,
  output logic        count_open,
  input  logic        count_block,
  input  logic        drop_block,
  input  logic        flag_stray,
  input  logic        flag_long,
  input  logic        copy_busy,

  output logic        issue_enable,
  input  logic        issue_idle,
  input  logic        issue_reading,
  input  logic        record_issued,
  input  logic        record_discarded,

  input  logic        tile_nan,
  input  logic        tile_ovf,
  output logic        upd_clear,

  output logic        drain_start,
  input  logic        drain_last_taken
);

  // Clear to first issue, and last buffer read to the end of the task, in cycles.
  // The first update reaches the tiles CLEAR_WAIT + 4 cycles after their clear,
  // and the last update's flag is in FLAGS 13 cycles after its buffer read,
  // one cycle before the task ends with QUIET_WAIT = 13.
  localparam logic [3:0] CLEAR_WAIT = 4'd8;
  localparam logic [3:0] QUIET_WAIT = 4'd13;

  logic [7:0]  group_q;
  logic [15:0] blocks_q;
  logic [7:0]  task_group_q;
  logic [15:0] blocks_left_q;
  logic        running_q;
  logic        draining_q;
  logic        done_q;
  logic [FLAG_COUNT-1:0] flags_q;
  logic [7:0]  dens_count_q;
  logic [15:0] blocks_seen_q;
  logic [15:0] blocks_dropped_q;
  logic [31:0] records_q;
  logic [3:0]  clear_wait_q;
  logic [3:0]  quiet_q;
  logic        dens_ready_q;
  logic        count_open_q;

  // Register access, clk side of the crossing
  logic        pending_q;
  logic        ack_q;
  logic        fresh_q;
  logic [2:0]  history_q;
  logic        stale;
  logic        command_we_q;
  logic [7:0]  command_addr_q;
  logic [15:0] command_wdata_q;
  logic        command_replay_q;
  logic        new_request;
  logic        command_clk;

  assign new_request = request && !ack_q && !pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      ack_q <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      pending_q <= new_request;
      // A request that has fallen since it was taken gets no acknowledge, which
      // would answer the port's next request. It falls so after a reset of the
      // cfg_clk side, or after rst_n when the port had its answer before this
      // side's reset and finishes while the request is taken again.
      if (pending_q && request) begin
        ack_q <= 1'b1;
      end else if (!request) begin
        ack_q <= 1'b0;
      end
      if (!request || !(&history_q)) begin
        fresh_q <= 1'b1;
      end
    end
  end

  // A request high in every cycle of the reset pipeline release was raised
  // before rst_n ended. One raised after rst_n rises needs at least a cfg_clk
  // cycle and the synchronizer to get here, so it arrives after the release.
  always_ff @(posedge clk) begin
    history_q <= {history_q[1:0], request};
  end

  assign stale = !fresh_q && (&history_q);

  // The command is stable while the request is high, so it is sampled here without further synchronization
  fdu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (new_request),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we_q <= request_we;
    command_addr_q <= request_addr;
    command_wdata_q <= request_wdata;
    command_replay_q <= request_replay || stale;
  end

  logic write_access;
  logic start_request;
  logic replay_access;

  assign write_access = pending_q && command_we_q && !command_replay_q;
  assign replay_access = pending_q && command_replay_q;
  assign start_request = write_access && (command_addr_q == REG_CTRL) && command_wdata_q[0];

  // Density port
  logic       dens_take;
  logic       dens_in_range;
  logic [7:0] dens_count_next;

  assign dens_take = dens_valid && dens_ready_q;
  assign dens_in_range = (dens_addr < 8'(DENS_WORDS));

  always_comb begin
    dens_count_next = dens_count_q;
    if (dens_take && dens_in_range && (dens_count_q != 8'hff)) begin
      dens_count_next = dens_count_q + 8'd1;
    end
  end

  logic dens_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dens_write_en <= 1'b0;
    end else begin
      dens_write_en <= dens_take && dens_in_range;
    end
  end

  // The address and data registers load on every word taken: the macro reads them only
  // with dens_write_en, so the gate's enable leaves the address compare out of its path
  fdu_clock_gate u_dens_gate (
    .clk         (clk),
    .enable      (dens_take),
    .test_enable (scan_en),
    .gated_clk   (dens_data_clk)
  );

  always_ff @(posedge dens_data_clk) begin
    dens_write_addr <= dens_addr;
    dens_write_data <= dens_data;
  end

  // Start, counted density words include one taken in the same cycle
  logic idle;
  logic start_accept;
  logic start_busy;
  logic start_density;
  logic task_end;
  logic running_d;
  logic draining_d;

  // dens_count_next >= DENS_WORDS, split into terms of the count register and the one
  // port term, so that the density port's budget covers the address compare alone
  logic dens_enough;

  assign dens_enough = (dens_count_q >= 8'(DENS_WORDS)) ||
                       ((dens_count_q == 8'(DENS_WORDS - 1)) && dens_take && dens_in_range);
  assign idle = !running_q && !draining_q;
  assign start_accept = start_request && idle && dens_enough;
  assign start_busy = start_request && !idle;
  assign start_density = start_request && idle && !dens_enough;

  assign task_end = running_q && (blocks_left_q == 16'd0) && !copy_busy && issue_idle &&
                    (quiet_q == QUIET_WAIT) && (clear_wait_q == 4'd0);

  always_comb begin
    running_d = running_q;
    draining_d = draining_q;
    if (start_accept) begin
      running_d = 1'b1;
    end else if (task_end) begin
      running_d = 1'b0;
      draining_d = 1'b1;
    end else if (draining_q && drain_last_taken) begin
      draining_d = 1'b0;
    end
  end

  // Task state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      draining_q <= 1'b0;
      done_q <= 1'b0;
      dens_ready_q <= 1'b0;
      upd_clear <= 1'b0;
      clear_wait_q <= 4'd0;
      quiet_q <= 4'd0;
      task_group_q <= 8'd0;
      blocks_left_q <= 16'd0;
      count_open_q <= 1'b0;
    end else begin
      running_q <= running_d;
      draining_q <= draining_d;
      dens_ready_q <= !running_d && !draining_d;
      upd_clear <= start_accept;

      if (start_accept) begin
        done_q <= 1'b0;
      end else if (draining_q && drain_last_taken) begin
        done_q <= 1'b1;
      end

      if (start_accept) begin
        clear_wait_q <= CLEAR_WAIT;
      end else if (clear_wait_q != 4'd0) begin
        clear_wait_q <= clear_wait_q - 4'd1;
      end

      if (start_accept || issue_reading) begin
        quiet_q <= 4'd0;
      end else if (quiet_q != QUIET_WAIT) begin
        quiet_q <= quiet_q + 4'd1;
      end

      if (start_accept) begin
        task_group_q <= group_q;
        blocks_left_q <= blocks_q;
      end else if (count_block) begin
        blocks_left_q <= blocks_left_q - 16'd1;
      end

      // Registered so that the copy logic sees no compare, and updated in the cycle a block is counted
      if (start_accept) begin
        count_open_q <= (blocks_q != 16'd0);
      end else if (count_block) begin
        count_open_q <= running_d && (blocks_left_q != 16'd1);
      end else begin
        count_open_q <= running_d && (blocks_left_q != 16'd0);
      end
    end
  end

  assign running = running_q;
  assign starting = start_accept;
  assign start_group = group_q;
  assign task_group = task_group_q;
  assign count_open = count_open_q;
  assign issue_enable = running_q && (clear_wait_q == 4'd0);
  assign drain_start = task_end;
  assign dens_ready = dens_ready_q;

  // Counters, block events one cycle late because they come from the buffer release path
  logic count_block_q;
  logic drop_block_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_block_q <= 1'b0;
      drop_block_q <= 1'b0;
    end else begin
      count_block_q <= count_block;
      drop_block_q <= drop_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      dens_count_q <= 8'd0;
      blocks_seen_q <= 16'd0;
      blocks_dropped_q <= 16'd0;
      records_q <= 32'd0;
    end else begin
      dens_count_q <= dens_count_next;
      if (count_block_q) begin
        blocks_seen_q <= blocks_seen_q + 16'd1;
      end
      if (drop_block_q) begin
        blocks_dropped_q <= blocks_dropped_q + 16'd1;
      end
      if (record_issued) begin
        records_q <= records_q + 32'd1;
      end
    end
  end

  // Flags, tile flags ignored until the clear has reached the tiles
  logic [FLAG_COUNT-1:0] flag_set;

  always_comb begin
    flag_set = '0;
    flag_set[FLAG_NAN] = tile_nan && (clear_wait_q == 4'd0);
    flag_set[FLAG_OVERFLOW] = tile_ovf && (clear_wait_q == 4'd0);
    flag_set[FLAG_DROP] = drop_block_q;
    flag_set[FLAG_STRAY] = flag_stray;
    flag_set[FLAG_LONG] = flag_long;
    flag_set[FLAG_RECORD] = record_discarded;
    flag_set[FLAG_START_BUSY] = start_busy;
    flag_set[FLAG_START_DENSITY] = start_density;
    flag_set[FLAG_DENS_RANGE] = dens_take && !dens_in_range;
    flag_set[FLAG_REPLAY] = replay_access;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      flags_q <= '0;
    end else begin
      flags_q <= flags_q | flag_set;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= 8'd0;
      blocks_q <= 16'd0;
    end else if (write_access) begin
      if (command_addr_q == REG_GROUP) begin
        group_q <= command_wdata_q[7:0];
      end
      if (command_addr_q == REG_BLOCKS) begin
        blocks_q <= command_wdata_q[15:0];
      end
    end
  end

  // Read data, held for the cfg_clk side while the acknowledge is high
  logic [31:0] read_value;

  always_comb begin
    case (command_addr_q)
      REG_GROUP:          read_value = {24'd0, group_q};
      REG_BLOCKS:         read_value = {16'd0, blocks_q};
      REG_STATUS:         read_value = {29'd0, done_q, draining_q, running_q};
      REG_FLAGS:          read_value = {{(32 - FLAG_COUNT){1'b0}}, flags_q};
      REG_DENS_COUNT:     read_value = {24'd0, dens_count_q};
      REG_BLOCKS_SEEN:    read_value = {16'd0, blocks_seen_q};
      REG_BLOCKS_DROPPED: read_value = {16'd0, blocks_dropped_q};
      REG_RECORDS:        read_value = records_q;
      default:            read_value = 32'd0;
    endcase
    if (command_we_q || command_replay_q) begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_q) begin
      acknowledge_rdata <= read_value;
    end
  end

  assign acknowledge = ack_q;

`ifndef SYNTHESIS
  // The checks start after the first reset, since rst_n comes from a register that
  // holds an arbitrary value until the reset synchronizer reaches it
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Read data crosses qualified by the acknowledge level
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) ack_q && $past(ack_q) |-> $stable(acknowledge_rdata));
`endif

endmodule
