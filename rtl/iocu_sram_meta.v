// Post metadata, one 64-bit word for each post data beat
module iocu_sram_meta (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [5:0]  read_addr,
  output wire [63:0] rdata,
  input  wire        write_enable,
  input  wire [5:0]  write_addr,
  input  wire [63:0] wdata
);

  fakeregfile_64x64 u_ram (
    .rdata_out (rdata),
    .raddr_in  (read_addr),
    .rclk      (clk),
    .ren_in    (read_enable),
    .waddr_in  (write_addr),
    .wclk      (clk),
    .wdata_in  (wdata),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}})
  );

endmodule
