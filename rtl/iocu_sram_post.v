// Post data, 32 lines of two 32-byte beats on one port
module iocu_sram_post (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  fakeram7_64x256 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
