// Round-robin arbiter among eight requesters
module iocu_arbiter (
  input            clk,
  input            rst_n,
  input      [7:0] request,
  input            advance,
  output     [7:0] grant,
  output     [2:0] grant_index
);

  // Requesters above the last grant go first.
  reg  [7:0] upper;
  wire [7:0] upper_request;
  wire [7:0] chosen;

  assign upper_request = request & upper;
  assign chosen = (upper_request != 8'd0) ? upper_request : request;
  assign grant = chosen & (~chosen + 8'd1);

  assign grant_index[0] = grant[1] | grant[3] | grant[5] | grant[7];
  assign grant_index[1] = grant[2] | grant[3] | grant[6] | grant[7];
  assign grant_index[2] = grant[4] | grant[5] | grant[6] | grant[7];

  always @(posedge clk) begin
    if (!rst_n)
      upper <= 8'hff;
    else if (advance)
      upper <= ~((grant << 1) - 8'd1);
  end

endmodule
