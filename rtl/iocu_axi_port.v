// AXI port: output bus merge, W and AW queues, B tracking and line credit return
//
// The eight slices drive zero when idle and their output buses are ORed. Every
// slice answers a send with the same latency, and the port takes the edges of
// beat 0 and beat 1 from the delayed send pulse, which leaves the late ob_ wires
// only register data to feed. Each queue keeps its head in the output register,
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

  output reg          axi_awvalid,
  input               axi_awready,
  output      [39:0]  axi_awaddr,
  output      [7:0]   axi_awlen,
  output      [2:0]   axi_awsize,
  output      [1:0]   axi_awburst,
  output      [3:0]   axi_awcache,
  output      [2:0]   axi_awprot,

  output reg          axi_wvalid,
  input               axi_wready,
  output      [255:0] axi_wdata,
  output      [31:0]  axi_wstrb,
  output              axi_wlast,

  input               axi_bvalid,
  output reg          axi_bready,
  input       [1:0]   axi_bresp
);

  localparam W_WIDTH = 289;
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
  wire               w_push;
  wire [W_WIDTH-1:0] w_beat;
  wire               w_head_free;
  wire               w_store_empty;
  wire               w_bypass;
  wire [W_WIDTH-1:0] w_store_head;
  reg  [W_WIDTH-1:0] w_head;

  assign w_push = beat0_due | beat1_due;
  assign w_beat = {merged_last, merged_strb, merged_data};
  assign w_head_free = ~axi_wvalid | axi_wready;
  assign w_bypass = w_push & w_head_free & w_store_empty;

  iocu_fifo #(
    .WIDTH (W_WIDTH),
    .DEPTH (7)
  ) u_w_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (w_push & ~w_bypass),
    .push_data (w_beat),
    .pop       (w_head_free & ~w_store_empty),
    .head      (w_store_head),
    .empty     (w_store_empty),
    .count     ()
  );

  always @(posedge clk) begin
    if (!rst_n)
      axi_wvalid <= 1'b0;
    else if (!ports_open)
      axi_wvalid <= 1'b0;
    else if (w_head_free)
      axi_wvalid <= w_push | ~w_store_empty;
  end

  always @(posedge clk) begin
    if (w_head_free && (w_push || !w_store_empty))
      w_head <= w_store_empty ? w_beat : w_store_head;
  end

  assign axi_wdata = w_head[255:0];
  assign axi_wstrb = w_head[287:256];
  assign axi_wlast = w_head[288];

  // AW queue, completed by beat 1 with the attributes
  reg  [33:0]         line_address;
  wire                aw_push;
  wire [AW_WIDTH-1:0] aw_line;
  wire                aw_head_free;
  wire                aw_store_empty;
  wire                aw_bypass;
  wire [AW_WIDTH-1:0] aw_store_head;
  reg  [AW_WIDTH-1:0] aw_head;

  always @(posedge clk) begin
    if (beat0_due)
      line_address <= {merged_info, merged_slice};
  end

  assign aw_push = beat1_due;
  assign aw_line = {merged_info[6:0], line_address};
  assign aw_head_free = ~axi_awvalid | axi_awready;
  assign aw_bypass = aw_push & aw_head_free & aw_store_empty;

  iocu_fifo #(
    .WIDTH (AW_WIDTH),
    .DEPTH (3)
  ) u_aw_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_push & ~aw_bypass),
    .push_data (aw_line),
    .pop       (aw_head_free & ~aw_store_empty),
    .head      (aw_store_head),
    .empty     (aw_store_empty),
    .count     ()
  );

  always @(posedge clk) begin
    if (!rst_n)
      axi_awvalid <= 1'b0;
    else if (!ports_open)
      axi_awvalid <= 1'b0;
    else if (aw_head_free)
      axi_awvalid <= aw_push | ~aw_store_empty;
  end

  always @(posedge clk) begin
    if (aw_head_free && (aw_push || !aw_store_empty))
      aw_head <= aw_store_empty ? aw_line : aw_store_head;
  end

  assign axi_awaddr = {aw_head[33:0], 6'd0};
  assign axi_awcache = aw_head[37:34];
  assign axi_awprot = aw_head[40:38];
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;

  // line credit return
  // ahead counts AW acceptances less last-W acceptances. A line is done at the
  // second of its two acceptances.
  wire       aw_accept;
  wire       wlast_accept;
  reg  [3:0] ahead;

  assign aw_accept = axi_awvalid & axi_awready;
  assign wlast_accept = axi_wvalid & axi_wready & axi_wlast;

  always @(posedge clk) begin
    if (!rst_n) begin
      ahead <= 4'd0;
      line_done <= 1'b0;
    end else begin
      ahead <= ahead + {3'd0, aw_accept} - {3'd0, wlast_accept};
      line_done <= (aw_accept & wlast_accept) | (aw_accept & ahead[3]) | (wlast_accept & ~ahead[3] & (ahead != 4'd0));
    end
  end

  // B tracking
  // A response is registered before it pops the slice order, since axi_bvalid
  // arrives 500 ps into the cycle. The slice's bd_valid then comes from
  // registers only, so its wake term can be registered at the clock gate.
  wire       b_accept;
  reg        b_taken;
  reg        b_error;
  wire [2:0] b_slice;

  assign b_accept = axi_bvalid & axi_bready;

  always @(posedge clk) begin
    if (!rst_n) begin
      b_taken <= 1'b0;
      b_error <= 1'b0;
    end else begin
      b_taken <= b_accept;
      b_error <= b_accept & (axi_bresp != 2'd0);
    end
  end

  iocu_fifo #(
    .WIDTH (3),
    .DEPTH (B_DEPTH)
  ) u_b_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_accept),
    .push_data (aw_head[2:0]),
    .pop       (b_taken),
    .head      (b_slice),
    .empty     (),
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
      err_bresp <= b_error;
    end
  end

endmodule
