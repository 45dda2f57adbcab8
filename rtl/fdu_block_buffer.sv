// Block buffer, one 256 x 128 single-port macro shared by the copy and issue sides
module fdu_block_buffer (
  input  logic         clk,
  input  logic         write_en,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_en,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data
);

  // A buffer fills or issues, never both, so the write simply takes the port
  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (write_en ? write_addr : read_addr),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (write_en | read_en)
  );

endmodule
