// Issue sequencer for the two block buffers.
// Completed blocks queue in the order their last flits were written. The active
// buffer is read in every issue cycle, one flit per record and slot, and the
// macro takes the address at the edge that starts the update pipeline. The
// record and slot of each read are registered beside the macro so that they
// reach stage 1 together with the read data.
module fdu_issue
  import fdu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,

  input  logic       complete_valid,
  input  logic       complete_buffer,
  input  logic [7:0] complete_last,

  output logic [1:0] read_en,
  output logic [7:0] read_addr,
  output logic [1:0] release_buffer,
  output logic       idle,

  output logic       tag_valid,
  output logic       tag_buffer,
  output logic       tag_record,
  output logic [1:0] tag_slot
);

  localparam int SLOTS = (6 + LANES - 1) / LANES;

  // Completed blocks, oldest in entry 0
  logic       pending_valid_q  [2];
  logic       pending_buffer_q [2];
  logic [7:0] pending_last_q   [2];

  logic       active_q;
  logic       buffer_q;
  logic [7:0] last_q;
  logic [7:0] addr_q;
  logic       record_q;
  logic [1:0] slot_q;

  logic       finishing;
  logic       take_next;
  logic       pop;

  assign finishing = active_q && (slot_q == 2'(SLOTS - 1)) && record_q && (addr_q == last_q);
  assign take_next = (!active_q || finishing) && pending_valid_q[0] && enable;
  assign pop = take_next;

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (take_next) begin
      active_q <= 1'b1;
    end else if (finishing) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      buffer_q <= pending_buffer_q[0];
      last_q <= pending_last_q[0];
      addr_q <= 8'd0;
      record_q <= 1'b0;
      slot_q <= 2'd0;
    end else if (active_q) begin
      if (slot_q != 2'(SLOTS - 1)) begin
        slot_q <= slot_q + 2'd1;
      end else begin
        slot_q <= 2'd0;
        record_q <= !record_q;
        if (record_q) begin
          addr_q <= addr_q + 8'd1;
        end
      end
    end
  end

  // Completion queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q[0] <= 1'b0;
      pending_valid_q[1] <= 1'b0;
    end else begin
      case ({pop, complete_valid})
        2'b01: begin
          if (!pending_valid_q[0]) begin
            pending_valid_q[0] <= 1'b1;
          end else begin
            pending_valid_q[1] <= 1'b1;
          end
        end
        2'b10: begin
          pending_valid_q[0] <= pending_valid_q[1];
          pending_valid_q[1] <= 1'b0;
        end
        2'b11: begin
          pending_valid_q[0] <= 1'b1;
          pending_valid_q[1] <= pending_valid_q[1];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case ({pop, complete_valid})
      2'b01: begin
        if (!pending_valid_q[0]) begin
          pending_buffer_q[0] <= complete_buffer;
          pending_last_q[0] <= complete_last;
        end else begin
          pending_buffer_q[1] <= complete_buffer;
          pending_last_q[1] <= complete_last;
        end
      end
      2'b10: begin
        pending_buffer_q[0] <= pending_buffer_q[1];
        pending_last_q[0] <= pending_last_q[1];
      end
      2'b11: begin
        if (pending_valid_q[1]) begin
          pending_buffer_q[0] <= pending_buffer_q[1];
          pending_last_q[0] <= pending_last_q[1];
          pending_buffer_q[1] <= complete_buffer;
          pending_last_q[1] <= complete_last;
        end else begin
          pending_buffer_q[0] <= complete_buffer;
          pending_last_q[0] <= complete_last;
        end
      end
      default: begin
      end
    endcase
  end

  // Macro read port and buffer release
  assign read_en[0] = active_q && !buffer_q;
  assign read_en[1] = active_q && buffer_q;
  assign read_addr = addr_q;
  assign release_buffer[0] = finishing && !buffer_q;
  assign release_buffer[1] = finishing && buffer_q;
  assign idle = !active_q && !pending_valid_q[0];

  // Edge 0 tags, loaded with the macro's address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= active_q;
    end
  end

  always_ff @(posedge clk) begin
    tag_buffer <= buffer_q;
    tag_record <= record_q;
    tag_slot <= slot_q;
  end

endmodule
