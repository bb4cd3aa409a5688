// One filter way, 256 sets of 34 bits
module iocu_sram_filter (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [33:0] wdata,
  output wire [33:0] rdata
);

  fakeram7_256x34 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
