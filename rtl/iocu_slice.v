// One slice of the I/O coherency port: post buffer, snoop filter and invalidate tracking
//
// Lines for this slice enter through the ingress register, are posted in the post RAMs,
// and wait for their filter lookup and for any invalidates it sends. The merge unit then
// reads them out in arrival order through the output register. Busy is registered from the
// next state of every unit, so the clock gate at the spine stays open until the work that
// is already inside the slice, output pulses included, is finished. An acknowledgment or a
// write response wakes the slice for the edge that registers it, and busy covers the next.
module iocu_slice (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire [2:0]   slice_id,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [4:0]   scan_in,
  output wire [4:0]   scan_out,

  output reg          busy,
  output wire         sweep_done,

  input  wire         ig_valid,
  input  wire         ig_last,
  input  wire [255:0] ig_data,
  input  wire [31:0]  ig_strb,
  input  wire [30:0]  ig_addr,
  input  wire [6:0]   ig_attr,
  output wire         pc_credit,

  input  wire         snd_valid,
  output wire         rdy_head,
  output wire         ob_valid,
  output wire         ob_last,
  output wire [255:0] ob_data,
  output wire [31:0]  ob_strb,
  output wire [30:0]  ob_info,
  output wire [2:0]   ob_slice,

  input  wire         nt_valid,
  input  wire [2:0]   nt_core,
  input  wire         nt_evict,
  input  wire [30:0]  nt_addr,
  output wire         ntd_valid,
  output wire [2:0]   ntd_core,

  output wire [7:0]   ir_mask,
  output wire [30:0]  ir_addr,
  output wire [1:0]   ir_kind,
  input  wire [7:0]   irt_accept,
  input  wire [7:0]   ack_valid,

  input  wire         bd_valid,
  input  wire         cfg_broadcast,

  output wire         err_parity,
  output wire [7:0]   err_set,
  output wire [1:0]   err_way
);

  // AMT depth, between 8 and 24; the widths follow from it
  localparam AMT_DEPTH = 18;
  localparam AMT_INDEX_WIDTH = (AMT_DEPTH > 16) ? 5 : ((AMT_DEPTH > 8) ? 4 : 3);
  localparam AMT_COUNT_WIDTH = (AMT_DEPTH > 15) ? 5 : 4;

  // Chains are stitched by the flow
  assign scan_out = 5'd0;

  wire         beat_valid;
  wire [255:0] beat_data;
  wire [31:0]  beat_strb;
  wire [30:0]  beat_info;
  wire         line_valid;
  wire [30:0]  line_addr;
  wire         line_start;
  wire         done_first;
  wire         done_second;

  wire                         request_valid;
  wire [1:0]                   request_kind;
  wire [AMT_INDEX_WIDTH-1:0]   request_index;
  wire [AMT_DEPTH*8-1:0]       amt_pending_flat;
  wire [AMT_DEPTH*31-1:0]      amt_addr_flat;
  wire [AMT_DEPTH*8-1:0]       ack_clear;

  // Acknowledgments and write responses act one edge after they arrive, so that each
  // reaches the AMT and the notice wait masks from a register.
  reg  [7:0] ack_seen;
  reg        bd_seen;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ack_seen <= 8'd0;
      bd_seen <= 1'b0;
    end else begin
      ack_seen <= ack_valid;
      bd_seen <= bd_valid;
    end
  end

  wire ingress_work;
  wire filter_work;
  wire post_work;
  wire inval_work;

  iocu_slice_ingress u_ingress (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ig_valid   (ig_valid),
    .ig_last    (ig_last),
    .ig_data    (ig_data),
    .ig_strb    (ig_strb),
    .ig_addr    (ig_addr),
    .ig_attr    (ig_attr),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_strb  (beat_strb),
    .beat_info  (beat_info),
    .line_valid (line_valid),
    .line_addr  (line_addr),
    .line_start (line_start),
    .work       (ingress_work)
  );

  iocu_slice_filter #(
    .AMT_DEPTH   (AMT_DEPTH),
    .INDEX_WIDTH (AMT_INDEX_WIDTH),
    .COUNT_WIDTH (AMT_COUNT_WIDTH)
  ) u_filter (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .line_valid       (line_valid),
    .line_addr        (line_addr),
    .line_start       (line_start),
    .nt_valid         (nt_valid),
    .nt_core          (nt_core),
    .nt_evict         (nt_evict),
    .nt_addr          (nt_addr),
    .ntd_valid        (ntd_valid),
    .ntd_core         (ntd_core),
    .snd_valid        (snd_valid),
    .bd_valid         (bd_seen),
    .cfg_broadcast    (cfg_broadcast),
    .done_first       (done_first),
    .done_second      (done_second),
    .request_valid    (request_valid),
    .request_kind     (request_kind),
    .request_index    (request_index),
    .amt_pending_flat (amt_pending_flat),
    .amt_addr_flat    (amt_addr_flat),
    .ack_clear        (ack_clear),
    .err_parity       (err_parity),
    .err_set          (err_set),
    .err_way          (err_way),
    .sweep_done       (sweep_done),
    .work             (filter_work)
  );

  iocu_slice_post u_post (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .slice_id    (slice_id),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_strb   (beat_strb),
    .beat_info   (beat_info),
    .snd_valid   (snd_valid),
    .done_first  (done_first),
    .done_second (done_second),
    .rdy_head    (rdy_head),
    .pc_credit   (pc_credit),
    .ob_valid    (ob_valid),
    .ob_last     (ob_last),
    .ob_data     (ob_data),
    .ob_strb     (ob_strb),
    .ob_info     (ob_info),
    .ob_slice    (ob_slice),
    .work        (post_work)
  );

  iocu_slice_inval #(
    .AMT_DEPTH   (AMT_DEPTH),
    .INDEX_WIDTH (AMT_INDEX_WIDTH),
    .COUNT_WIDTH (AMT_COUNT_WIDTH)
  ) u_inval (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .request_valid    (request_valid),
    .request_kind     (request_kind),
    .request_index    (request_index),
    .amt_pending_flat (amt_pending_flat),
    .amt_addr_flat    (amt_addr_flat),
    .irt_accept       (irt_accept),
    .ack_valid        (ack_seen),
    .ir_mask          (ir_mask),
    .ir_addr          (ir_addr),
    .ir_kind          (ir_kind),
    .ack_clear        (ack_clear),
    .work             (inval_work)
  );

  // Busy
  always @(posedge clk_core) begin
    if (!rst_core_n)
      busy <= 1'b1;
    else
      busy <= ingress_work | filter_work | post_work | inval_work | (|ack_valid) | bd_valid;
  end

endmodule
