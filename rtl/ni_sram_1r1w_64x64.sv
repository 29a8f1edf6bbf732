// Two-port 64-word by 64-bit SRAM on the mesh clock, built from one register file macro.
module ni_sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,   // valid the cycle after read_enable, held until the next read
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
