// Continuous toggle handshake carrying a word between two clock domains
//
// The sender loads a new word and toggles its request whenever its synchronized
// copy of the acknowledge equals the request, so a word is always in flight. The
// receiver takes the held word whenever the synchronized request differs from its
// acknowledge and then copies the request into the acknowledge. Either side can
// be reset alone: the two sides then differ or agree, and in both cases the next
// word gets through within one round trip.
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

  assign send_take = send_rst_n & (acknowledge_synced == request);

  always @(posedge send_clk) begin
    if (!send_rst_n)
      request <= 1'b0;
    else if (send_take)
      request <= ~request;
  end

  // The held word changes only at the edge that toggles the request. It is then
  // stable for the two receiver edges of the request synchronizer.
  always @(posedge send_clk) begin
    if (!send_rst_n)
      held <= {WIDTH{1'b0}};
    else if (send_take)
      held <= send_data;
  end

  // receiver
  iocu_sync u_request_sync (
    .clk (receive_clk),
    .d   (request),
    .q   (request_synced)
  );

  assign receive_take = receive_rst_n & (request_synced != acknowledge);
  assign receive_data = held;

  always @(posedge receive_clk) begin
    if (!receive_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synced;
  end

endmodule
