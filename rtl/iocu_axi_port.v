// AXI port: output bus merge, W and AW queues, B tracking and line credit return
//
// The eight slices drive zero when idle and their output buses are ORed. Every
// slice answers a send with the same latency, and the port takes the edges of
// beat 0 and beat 1 from the delayed send pulse, which leaves the late ob_ wires
// only register data to feed. Each queue ends in an output stage of two registers,
// and a beat that finds the queue empty goes straight there. The B queue holds the slice
// number of every line whose AW was accepted, in order, and routes each response.
module iocu_axi_port #(
  parameter AMT_DEPTH = 16
) (
  input               clk,
  input               rst_n,
  input               ports_open,

  input               line_sent,
  output reg          line_done,

  input       [7:0]   ob_valid,
  input       [7:0]   ob_last,
  input       [2047:0] ob_data,
  input       [255:0] ob_strb,
  input       [247:0] ob_info,
  input       [23:0]  ob_slice,

  output reg  [7:0]   bd_valid,
  output wire [7:0]   bd_next,
  output reg          err_bresp,

  output              axi_awvalid,
  input               axi_awready,
  output      [39:0]  axi_awaddr,
  output      [7:0]   axi_awlen,
  output      [2:0]   axi_awsize,
  output      [1:0]   axi_awburst,
  output      [3:0]   axi_awcache,
  output      [2:0]   axi_awprot,

  output              axi_wvalid,
  input               axi_wready,
  output      [255:0] axi_wdata,
  output      [31:0]  axi_wstrb,
  output              axi_wlast,

  input               axi_bvalid,
  output reg          axi_bready,
  input       [1:0]   axi_bresp
);

  localparam W_WIDTH = 289;
  localparam W_COPIES = 9;
  localparam W_GROUP = (W_WIDTH + W_COPIES - 1) / W_COPIES;
  localparam AW_WIDTH = 41;
  localparam B_DEPTH = 8 * AMT_DEPTH;

  // output bus merge
  reg          merged_valid;
  reg          merged_last;
  reg  [255:0] merged_data;
  reg  [31:0]  merged_strb;
  reg  [30:0]  merged_info;
  reg  [2:0]   merged_slice;
  integer s;

  always @(*) begin
    merged_valid = 1'b0;
    merged_last = 1'b0;
    merged_data = 256'd0;
    merged_strb = 32'd0;
    merged_info = 31'd0;
    merged_slice = 3'd0;
    for (s = 0; s < 8; s = s + 1) begin
      merged_valid = merged_valid | ob_valid[s];
      merged_last = merged_last | ob_last[s];
      merged_data = merged_data | ob_data[256*s +: 256];
      merged_strb = merged_strb | ob_strb[32*s +: 32];
      merged_info = merged_info | ob_info[31*s +: 31];
      merged_slice = merged_slice | ob_slice[3*s +: 3];
    end
  end

  // beat timing
  reg sent_delayed;
  reg beat0_due;
  reg beat1_due;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent_delayed <= 1'b0;
      beat0_due <= 1'b0;
      beat1_due <= 1'b0;
    end else begin
      sent_delayed <= line_sent;
      beat0_due <= sent_delayed;
      beat1_due <= beat0_due;
    end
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
      assert (merged_valid == (beat0_due | beat1_due) && merged_last == beat1_due);
  end

  // W queue
  // A beat is loaded into the output stage only while its skid is empty, and the
  // store, its pop and the bypass follow from that registered flag. axi_wready then
  // reaches the stage's flags and no clock gate.
  wire               w_push;
  wire [W_WIDTH-1:0] w_beat;
  wire               w_room;
  wire               w_store_empty;
  wire               w_bypass;
  wire               w_load;
  wire [W_WIDTH-1:0] w_store_head;
  wire [W_WIDTH-1:0] w_head;
  wire               w_spare;
  wire [W_COPIES-1:0] w_store_empty_copy;
  reg  [W_WIDTH-1:0] w_load_data;
  integer            b;

  assign w_push = beat0_due | beat1_due;
  assign w_beat = {merged_last, merged_strb, merged_data};
  assign w_room = ~w_spare;
  assign w_bypass = w_push & w_room & w_store_empty;
  assign w_load = w_room & (w_push | ~w_store_empty);

  // The store's head and the bypass choice are read through a select and an empty
  // flag copied for each group of 33 bits. A single pointer register drove all 289
  // bits through three levels of fanout buffers and missed setup into the skid.
  iocu_fifo #(
    .WIDTH         (W_WIDTH),
    .DEPTH         (6),
    .SELECT_COPIES (W_COPIES)
  ) u_w_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (w_push & ~w_bypass),
    .push_data (w_beat),
    .pop       (w_room & ~w_store_empty),
    .head      (w_store_head),
    .empty     (w_store_empty),
    .empty_copy (w_store_empty_copy),
    .count     ()
  );

  always @(*) begin
    for (b = 0; b < W_WIDTH; b = b + 1)
      w_load_data[b] = w_store_empty_copy[b / W_GROUP] ? w_beat[b] : w_store_head[b];
  end

  iocu_skid #(
    .WIDTH         (W_WIDTH),
    .SELECT_COPIES (W_COPIES)
  ) u_w_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .ports_open (ports_open),
    .load       (w_load),
    .load_data  (w_load_data),
    .out_valid  (axi_wvalid),
    .out_ready  (axi_wready),
    .out_data   (w_head),
    .spare      (w_spare)
  );

  assign axi_wdata = w_head[255:0];
  assign axi_wstrb = w_head[287:256];
  assign axi_wlast = w_head[288];

  // AW queue, completed by beat 1 with the attributes
  reg  [33:0]         line_address;
  wire                aw_push;
  wire [AW_WIDTH-1:0] aw_line;
  wire                aw_room;
  wire                aw_store_empty;
  wire                aw_bypass;
  wire                aw_load;
  wire [AW_WIDTH-1:0] aw_store_head;
  wire [AW_WIDTH-1:0] aw_head;
  wire                aw_spare;

  always @(posedge clk) begin
    if (beat0_due)
      line_address <= {merged_info, merged_slice};
  end

  assign aw_push = beat1_due;
  assign aw_line = {merged_info[6:0], line_address};
  assign aw_room = ~aw_spare;
  assign aw_bypass = aw_push & aw_room & aw_store_empty;
  assign aw_load = aw_room & (aw_push | ~aw_store_empty);

  iocu_fifo #(
    .WIDTH (AW_WIDTH),
    .DEPTH (2)
  ) u_aw_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_push & ~aw_bypass),
    .push_data (aw_line),
    .pop       (aw_room & ~aw_store_empty),
    .head      (aw_store_head),
    .empty     (aw_store_empty),
    .empty_copy (),
    .count     ()
  );

  iocu_skid #(
    .WIDTH (AW_WIDTH)
  ) u_aw_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .ports_open (ports_open),
    .load       (aw_load),
    .load_data  (aw_store_empty ? aw_line : aw_store_head),
    .out_valid  (axi_awvalid),
    .out_ready  (axi_awready),
    .out_data   (aw_head),
    .spare      (aw_spare)
  );

  assign axi_awaddr = {aw_head[33:0], 6'd0};
  assign axi_awcache = aw_head[37:34];
  assign axi_awprot = aw_head[40:38];
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;

  // accepted transfers
  // Both acceptances are registered before the credit count and the slice order,
  // since the readies arrive 500 ps into the cycle. The slice of an accepted AW is
  // taken from the port along with it.
  reg       aw_taken;
  reg       wlast_taken;
  reg [2:0] aw_taken_slice;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_taken <= 1'b0;
      wlast_taken <= 1'b0;
    end else begin
      aw_taken <= axi_awvalid & axi_awready;
      wlast_taken <= axi_wvalid & axi_wready & axi_wlast;
    end
  end

  always @(posedge clk) begin
    aw_taken_slice <= aw_head[2:0];
  end

  // line credit return
  // ahead counts AW acceptances less last-W acceptances. A line is done at the
  // second of its two acceptances.
  reg  [3:0] ahead;

  always @(posedge clk) begin
    if (!rst_n) begin
      ahead <= 4'd0;
      line_done <= 1'b0;
    end else begin
      ahead <= ahead + {3'd0, aw_taken} - {3'd0, wlast_taken};
      line_done <= (aw_taken & wlast_taken) | (aw_taken & ahead[3]) | (wlast_taken & ~ahead[3] & (ahead != 4'd0));
    end
  end

  // B tracking
  // A response is registered before it pops the slice order, since axi_bvalid
  // arrives 500 ps into the cycle. The slice's bd_valid then comes from
  // registers only, so its wake term can be registered at the clock gate.
  // The response code is registered at the pin and judged one edge later.
  wire       b_accept;
  reg        b_taken;
  reg  [1:0] b_response;
  wire [2:0] b_slice;

  assign b_accept = axi_bvalid & axi_bready;

  always @(posedge clk) begin
    if (!rst_n)
      b_taken <= 1'b0;
    else
      b_taken <= b_accept;
  end

  always @(posedge clk) begin
    b_response <= axi_bresp;
  end

  iocu_fifo #(
    .WIDTH (3),
    .DEPTH (B_DEPTH)
  ) u_b_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_taken),
    .push_data (aw_taken_slice),
    .pop       (b_taken),
    .head      (b_slice),
    .empty     (),
    .empty_copy (),
    .count     ()
  );

  assign bd_next = {8{rst_n & b_taken}} & (8'd1 << b_slice);

  always @(posedge clk) begin
    bd_valid <= bd_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      err_bresp <= 1'b0;
    end else begin
      axi_bready <= ports_open;
      err_bresp <= b_taken & (b_response != 2'd0);
    end
  end

endmodule
