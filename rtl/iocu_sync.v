// Two-flop synchronizer
module iocu_sync (
  input  clk,
  input  d,
  output q
);

  // The flow finds every synchronizer by the name of its first stage.
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
