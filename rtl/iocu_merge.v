// Merge unit: order queue, send scheduler and line credits
//
// The slice number of every line is queued when its beat 0 is on the ingress bus,
// and the queue head is kept decoded in a register. A send goes to the head's slice
// when that slice shows rdy_head and a line credit is free. rdy_head arrives late
// and meets only one AND gate on its way to snd_valid, while the registered head
// and credit state do the rest.
module iocu_merge (
  input            clk,
  input            rst_n,

  input      [7:0] bus_valid,
  input            bus_last,

  input      [7:0] rdy_head,
  output reg [7:0] snd_valid,
  output reg       line_sent,

  input            line_done
);

  wire       order_push;
  wire [2:0] order_slice;
  wire [2:0] order_next;
  wire       order_empty;
  wire       head_load;
  reg        head_valid;
  reg  [7:0] head_target;
  reg  [2:0] credit;
  wire [2:0] credit_kept;
  wire [2:0] credit_spent;
  wire       can_send;
  wire [7:0] send_target;
  wire       send;

  // order queue
  assign order_push = (bus_valid != 8'd0) & ~bus_last;
  assign order_slice[0] = bus_valid[1] | bus_valid[3] | bus_valid[5] | bus_valid[7];
  assign order_slice[1] = bus_valid[2] | bus_valid[3] | bus_valid[6] | bus_valid[7];
  assign order_slice[2] = bus_valid[4] | bus_valid[5] | bus_valid[6] | bus_valid[7];
  assign head_load = ~head_valid & ~order_empty;

  iocu_fifo #(
    .WIDTH (3),
    .DEPTH (256)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (order_push),
    .push_data (order_slice),
    .pop       (head_load),
    .head      (order_next),
    .empty     (order_empty),
    .empty_copy (),
    .count     ()
  );

  // queue head
  always @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= head_load | (head_valid & ~send);
  end

  always @(posedge clk) begin
    if (head_load)
      head_target <= 8'd1 << order_next;
  end

  // The head register is empty in the cycle after a send. Sends are therefore at
  // least two cycles apart without a check of their own.
  assign can_send = head_valid & (credit != 3'd0);
  assign send_target = head_target & rdy_head & {8{can_send}};
  assign send = (send_target != 8'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      snd_valid <= 8'd0;
      line_sent <= 1'b0;
    end else begin
      snd_valid <= send_target;
      line_sent <= send;
    end
  end

  // line credits
  // Both counts are ready before rdy_head arrives, and send only selects one.
  assign credit_kept = credit + {2'd0, line_done};
  assign credit_spent = credit_kept - 3'd1;

  always @(posedge clk) begin
    if (!rst_n)
      credit <= 3'd4;
    else
      credit <= send ? credit_spent : credit_kept;
  end

  // Assertions start after four edges of reset. From a random start the reset
  // stations hold random values for the first four edges, so rst_n can read
  // high over random state, or fall briefly while other units still run on it.
  // Once four edges have read low, no random high can follow.
  reg  [2:0] reset_edges = 3'd0;
  wire       checks_live = reset_edges[2];

  always @(posedge clk) begin
    if (!rst_n && !checks_live)
      reset_edges <= reset_edges + 3'd1;
  end

  always @(posedge clk) begin
    if (rst_n && checks_live)
      assert (!(line_done && !send && credit == 3'd4));
  end

endmodule
