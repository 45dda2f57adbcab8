// Density copy, one 256 x 64 single-port macro written by the host and read by one lane
module fdu_density_ram (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data
);

  // Words are only taken while no task runs, so the write simply takes the port
  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (write_en ? write_addr : read_addr),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (write_en | read_en)
  );

endmodule
