// Register ring node and its crossings to the core clock
//
// On clk_ring the node passes every ring word on one cycle later. A frame is a
// header word and a data word, and when the header carries this node's address
// with a clear done flag, a write stores the data word into the indexed register
// and a read replaces it with the register. Such a header leaves with done set.
// CONFIG and the core-side error events cross through continuous four-phase
// handshakes, and the sweep status through a synchronizer.
module iocu_ring_node (
  input             clk_ring,
  input             ring_rst_n,
  input             ring_in_valid,
  input      [31:0] ring_in_data,
  output reg        ring_out_valid,
  output reg [31:0] ring_out_data,

  input             clk_core,
  input             core_rst_n,
  input             ports_open,
  output reg        cfg_broadcast,
  input      [7:0]  err_parity,
  input      [63:0] err_set,
  input      [15:0] err_way,
  input             err_bresp,
  input             err_header,
  input             err_notice
);

  localparam [7:0]  NODE_ADDRESS = 8'h1C;
  localparam [31:0] ID_VALUE = 32'h10C0_0001;

  localparam [7:0] INDEX_ID = 8'd0;
  localparam [7:0] INDEX_CONFIG = 8'd1;
  localparam [7:0] INDEX_ERROR = 8'd2;
  localparam [7:0] INDEX_ERROR_INFO = 8'd3;
  localparam [7:0] INDEX_STATUS = 8'd4;

  // Event word: [10:0] ERROR bits, [23:11] parity location, [24] location valid.
  localparam EVENT_WIDTH = 25;

  // ring-side registers
  reg        config_broadcast;
  reg [10:0] error;
  reg        info_valid;
  reg [12:0] info;
  wire       sweep_done;

  // frame decode
  reg        expect_data;
  reg        frame_hit;
  reg        frame_write;
  reg [7:0]  frame_index;
  wire       header_hit;
  wire       data_hit;
  wire       write_hit;
  reg [31:0] read_value;

  assign header_hit = ~expect_data & (ring_in_data[31:24] == NODE_ADDRESS) & ~ring_in_data[22];
  assign data_hit = expect_data & frame_hit;
  assign write_hit = ring_in_valid & data_hit & frame_write;

  always @(posedge clk_ring) begin
    if (!ring_rst_n)
      expect_data <= 1'b0;
    else if (ring_in_valid)
      expect_data <= ~expect_data;
  end

  always @(posedge clk_ring) begin
    if (ring_in_valid && !expect_data) begin
      frame_hit <= header_hit;
      frame_write <= ring_in_data[23];
      frame_index <= ring_in_data[7:0];
    end
  end

  always @(*) begin
    case (frame_index)
      INDEX_ID:         read_value = ID_VALUE;
      INDEX_CONFIG:     read_value = {31'd0, config_broadcast};
      INDEX_ERROR:      read_value = {21'd0, error};
      INDEX_ERROR_INFO: read_value = {info_valid, 18'd0, info & {13{info_valid}}};
      INDEX_STATUS:     read_value = {31'd0, sweep_done};
      default:          read_value = 32'd0;
    endcase
  end

  // forwarding
  always @(posedge clk_ring) begin
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid;
  end

  always @(posedge clk_ring) begin
    if (ring_in_valid) begin
      if (header_hit)
        ring_out_data <= ring_in_data | 32'h0040_0000;
      else if (data_hit && !frame_write)
        ring_out_data <= read_value;
      else
        ring_out_data <= ring_in_data;
    end
  end

  // CONFIG
  always @(posedge clk_ring) begin
    if (!ring_rst_n)
      config_broadcast <= 1'b0;
    else if (write_hit && frame_index == INDEX_CONFIG)
      config_broadcast <= ring_in_data[0];
  end

  // ERROR and ERROR_INFO
  wire                   events_take;
  wire [EVENT_WIDTH-1:0] events_word;
  wire [10:0]            error_clear;
  wire [10:0]            error_kept;
  wire                   info_kept;

  assign error_clear = (write_hit && frame_index == INDEX_ERROR) ? ring_in_data[10:0] : 11'd0;
  assign error_kept = error & ~error_clear;
  assign info_kept = info_valid & (error_kept[7:0] != 8'd0);

  always @(posedge clk_ring) begin
    if (!ring_rst_n)
      error <= 11'd0;
    else if (events_take)
      error <= error_kept | events_word[10:0];
    else
      error <= error_kept;
  end

  always @(posedge clk_ring) begin
    if (!ring_rst_n)
      info_valid <= 1'b0;
    else
      info_valid <= info_kept | (events_take & events_word[24]);
  end

  always @(posedge clk_ring) begin
    if (!info_kept && events_take && events_word[24])
      info <= events_word[23:11];
  end

  // STATUS
  iocu_sync u_sweep_sync (
    .clk (clk_ring),
    .d   (ports_open),
    .q   (sweep_done)
  );

  // core-side CONFIG copy
  wire config_take;
  wire config_word;

  iocu_handshake #(
    .WIDTH (1)
  ) u_config_handshake (
    .send_clk      (clk_ring),
    .send_rst_n    (ring_rst_n),
    .send_data     (config_broadcast),
    .send_take     (),
    .receive_clk   (clk_core),
    .receive_rst_n (core_rst_n),
    .receive_take  (config_take),
    .receive_data  (config_word)
  );

  always @(posedge clk_core) begin
    if (!core_rst_n)
      cfg_broadcast <= 1'b0;
    else if (config_take)
      cfg_broadcast <= config_word;
  end

  // core-side parity events, registered beside the node
  reg  [7:0]  parity_seen;
  reg  [63:0] parity_set;
  reg  [15:0] parity_way;
  genvar      slice;

  always @(posedge clk_core) begin
    if (!core_rst_n)
      parity_seen <= 8'd0;
    else
      parity_seen <= err_parity;
  end

  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : gen_parity
      always @(posedge clk_core) begin
        if (err_parity[slice]) begin
          parity_set[8*slice +: 8] <= err_set[8*slice +: 8];
          parity_way[2*slice +: 2] <= err_way[2*slice +: 2];
        end
      end
    end
  endgenerate

  // core-side event accumulator
  // A snapshot is handed over at each take, and the accumulator then keeps only
  // the events of that cycle. No event is lost between snapshots.
  reg  [10:0] pending;
  reg         pending_located;
  reg  [12:0] pending_location;
  wire [10:0] arriving;
  wire        parity_any;
  reg  [12:0] parity_location;
  wire        accumulate_take;
  wire        located_kept;
  integer     s;

  assign arriving = {err_notice, err_header, err_bresp, parity_seen};
  assign parity_any = (parity_seen != 8'd0);
  assign located_kept = pending_located & ~accumulate_take;

  // lowest slice first
  always @(*) begin
    parity_location = 13'd0;
    for (s = 7; s >= 0; s = s - 1) begin
      if (parity_seen[s])
        parity_location = {parity_way[2*s +: 2], parity_set[8*s +: 8], s[2:0]};
    end
  end

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      pending <= 11'd0;
      pending_located <= 1'b0;
    end else begin
      pending <= (accumulate_take ? 11'd0 : pending) | arriving;
      pending_located <= located_kept | parity_any;
    end
  end

  always @(posedge clk_core) begin
    if (!located_kept && parity_any)
      pending_location <= parity_location;
  end

  iocu_handshake #(
    .WIDTH (EVENT_WIDTH)
  ) u_event_handshake (
    .send_clk      (clk_core),
    .send_rst_n    (core_rst_n),
    .send_data     ({pending_located, pending_location, pending}),
    .send_take     (accumulate_take),
    .receive_clk   (clk_ring),
    .receive_rst_n (ring_rst_n),
    .receive_take  (events_take),
    .receive_data  (events_word)
  );

endmodule
