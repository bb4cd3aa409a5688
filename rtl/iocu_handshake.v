// Four-phase handshake carrying a word between two clock domains
//
// The sender loads a new word and raises its request whenever the request and its
// synchronized copy of the acknowledge are both low, and lowers the request once the
// acknowledge is high, so it starts the next word as soon as the last one has been
// acknowledged and the acknowledge has fallen again. The receiver takes the held word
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

  // Checks
  // They start after four edges of each reset, as in the units, and compare the
  // request with the acknowledge directly across the two domains. Their registers
  // feed only the assertions, so synthesis drops them.
  reg  [2:0] send_reset_edges = 3'd0;
  reg  [2:0] receive_reset_edges = 3'd0;
  wire       checks_live = send_reset_edges[2] & receive_reset_edges[2];

  always @(posedge send_clk) begin
    if (!send_rst_n && !send_reset_edges[2])
      send_reset_edges <= send_reset_edges + 3'd1;
  end

  always @(posedge receive_clk) begin
    if (!receive_rst_n && !receive_reset_edges[2])
      receive_reset_edges <= receive_reset_edges + 3'd1;
  end

  // held word fixed in flight
  // This also runs through the sender's reset. A change is reported at the
  // sender edge after it.
  always @(posedge send_clk) begin
    if (checks_live && $past(request != acknowledge))
      assert (held == $past(held))
        else $error("held word changed while in flight");
  end

  // one take for each load
  // A receiver reset starts the count afresh, since the receiver can then take
  // the word in flight a second time. That case belongs to the receiver's reset.
  integer loads = 0;
  integer load_taken = -1;

  always @(posedge send_clk) begin
    if (send_take)
      loads <= loads + 1;
  end

  always @(posedge receive_clk) begin
    if (!receive_rst_n)
      load_taken <= -1;
    else if (receive_take) begin
      if (checks_live)
        assert (load_taken != loads)
          else $error("word %0d taken a second time", loads);
      load_taken <= loads;
    end
  end

endmodule
