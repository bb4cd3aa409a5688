// Simulation model of the fakeregfile_64x64 macro, pins as in its LEF
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  waddr_in,
  input  wire        wclk,
  input  wire [63:0] wdata_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // A mask bit of 1 writes that bit.
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
