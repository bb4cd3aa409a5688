// Simulation model of the fakeram7_256x34 macro; a write stores the word, where the kit's model ORs it in
module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [33:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // Read data is the old word, also on a write edge.
  always @(posedge clk) begin
    if (ce_in)
      rd_out <= mem[addr_in];
  end

endmodule
