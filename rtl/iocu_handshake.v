// Four-phase handshake carrying a word between two clock domains
//
// The sender loads a new word and raises its request whenever the request and its
// synchronized copy of the acknowledge are both low, and lowers the request once the
// acknowledge is high, so a word is always in flight. The receiver takes the held word
// when its synchronized request is high and its acknowledge still low, and then copies
// the request into the acknowledge. Either side can be reset alone. A sender reset only
// lowers the request, which is a step of the protocol, and leaves the held word as it
// is, so a word in flight is taken whole or not at all and never twice.
module iocu_handshake #(
  parameter WIDTH = 1
) (
  input              send_clk,
  input              send_rst_n,
  input  [WIDTH-1:0] send_data,
  output             send_take,

  input              receive_clk,
  input              receive_rst_n,
  output             receive_take,
  output [WIDTH-1:0] receive_data
);

  reg             request;
  reg [WIDTH-1:0] held;
  reg             acknowledge;
  wire            acknowledge_synced;
  wire            request_synced;

  // sender
  iocu_sync u_acknowledge_sync (
    .clk (send_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign send_take = send_rst_n & ~request & ~acknowledge_synced;

  always @(posedge send_clk) begin
    if (!send_rst_n)
      request <= 1'b0;
    else if (send_take)
      request <= 1'b1;
    else if (acknowledge_synced)
      request <= 1'b0;
  end

  // The held word changes only at the edge that raises the request, and takes no
  // reset. It is then stable until the receiver has taken it or, after a sender
  // reset, until the lowered request has reached the receiver. The minimum reset
  // length covers the receiver's synchronizer.
  always @(posedge send_clk) begin
    if (send_take)
      held <= send_data;
  end

  // receiver
  iocu_sync u_request_sync (
    .clk (receive_clk),
    .d   (request),
    .q   (request_synced)
  );

  assign receive_take = receive_rst_n & request_synced & ~acknowledge;
  assign receive_data = held;

  always @(posedge receive_clk) begin
    if (!receive_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synced;
  end

endmodule
