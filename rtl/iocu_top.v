// Top level of Euphonia-IOCU, with the spine units and the eight slices
module iocu_top (
  input          clk_core,
  input          clk_ring,
  input          rst_core_n,
  input          rst_ring_n,

  input          ig_valid,
  output         ig_ready,
  input  [255:0] ig_data,
  input  [31:0]  ig_strb,
  input  [63:0]  ig_hdr,

  output         axi_awvalid,
  input          axi_awready,
  output [39:0]  axi_awaddr,
  output [7:0]   axi_awlen,
  output [2:0]   axi_awsize,
  output [1:0]   axi_awburst,
  output [3:0]   axi_awcache,
  output [2:0]   axi_awprot,
  output         axi_wvalid,
  input          axi_wready,
  output [255:0] axi_wdata,
  output [31:0]  axi_wstrb,
  output         axi_wlast,
  input          axi_bvalid,
  output         axi_bready,
  input  [1:0]   axi_bresp,

  input  [7:0]   cpu_nt_valid,
  output [7:0]   cpu_nt_ready,
  input  [319:0] cpu_nt_data,
  output [7:0]   cpu_inv_valid,
  input  [7:0]   cpu_inv_ready,
  output [287:0] cpu_inv_data,
  input  [7:0]   cpu_ack_valid,
  output [7:0]   cpu_ack_ready,

  input          ring_in_valid,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [31:0]  ring_out_data,

  input          scan_en,
  input          scan_mode,
  input  [47:0]  scan_in,
  output [47:0]  scan_out
);

  // Must equal the address-match table depth of the slice.
  localparam AMT_DEPTH = 18;

  // resets
  wire [7:0] slice_rst_n;
  wire       ingress_rst_n;
  wire       merge_rst_n;
  wire       axi_rst_n;
  wire       cpu_rst_n;
  wire       node_rst_n;
  wire       ring_rst_n;
  wire       ports_open;

  // ingress bus
  wire [7:0]   bus_valid;
  wire         bus_last;
  wire [255:0] bus_data;
  wire [31:0]  bus_strb;
  wire [30:0]  bus_addr;
  wire [6:0]   bus_attr;
  wire [7:0]   pc_credit;

  // send and output bus
  wire [7:0]    snd_valid;
  wire [7:0]    rdy_head;
  wire          line_sent;
  wire          line_done;
  wire [7:0]    ob_valid;
  wire [7:0]    ob_last;
  wire [2047:0] ob_data;
  wire [255:0]  ob_strb;
  wire [247:0]  ob_info;
  wire [23:0]   ob_slice;
  wire [7:0]    bd_valid;

  // core links
  wire [7:0]   nt_valid;
  wire [23:0]  nt_core;
  wire [7:0]   nt_evict;
  wire [247:0] nt_addr;
  wire [7:0]   ntd_valid;
  wire [23:0]  ntd_core;
  wire [63:0]  ir_mask;
  wire [247:0] ir_addr;
  wire [15:0]  ir_kind;
  wire [63:0]  irt_accept;
  wire [63:0]  ack_valid;

  // configuration and errors
  wire        cfg_broadcast;
  wire [7:0]  err_parity;
  wire [63:0] err_set;
  wire [15:0] err_way;
  wire        err_bresp;
  wire        err_header;
  wire        err_notice;

  // slice clocks
  wire [7:0] busy;
  wire [7:0] sweep_done;
  wire [7:0] gate_enable;
  wire [7:0] core_wake_next;
  wire [7:0] bd_next;
  reg  [7:0] north_wake;
  wire [7:0] slice_clk;

  iocu_reset u_reset (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .sweep_done    (sweep_done),
    .slice_rst_n   (slice_rst_n),
    .ingress_rst_n (ingress_rst_n),
    .merge_rst_n   (merge_rst_n),
    .axi_rst_n     (axi_rst_n),
    .cpu_rst_n     (cpu_rst_n),
    .node_rst_n    (node_rst_n),
    .ring_rst_n    (ring_rst_n),
    .ports_open    (ports_open)
  );

  iocu_ingress u_ingress (
    .clk        (clk_core),
    .rst_n      (ingress_rst_n),
    .ports_open (ports_open),
    .ig_valid   (ig_valid),
    .ig_ready   (ig_ready),
    .ig_data    (ig_data),
    .ig_strb    (ig_strb),
    .ig_hdr     (ig_hdr),
    .pc_credit  (pc_credit),
    .bus_valid  (bus_valid),
    .bus_last   (bus_last),
    .bus_data   (bus_data),
    .bus_strb   (bus_strb),
    .bus_addr   (bus_addr),
    .bus_attr   (bus_attr),
    .err_header (err_header)
  );

  iocu_merge u_merge (
    .clk       (clk_core),
    .rst_n     (merge_rst_n),
    .bus_valid (bus_valid),
    .bus_last  (bus_last),
    .rdy_head  (rdy_head),
    .snd_valid (snd_valid),
    .line_sent (line_sent),
    .line_done (line_done)
  );

  iocu_axi_port #(
    .AMT_DEPTH (AMT_DEPTH)
  ) u_axi (
    .clk         (clk_core),
    .rst_n       (axi_rst_n),
    .ports_open  (ports_open),
    .line_sent   (line_sent),
    .line_done   (line_done),
    .ob_valid    (ob_valid),
    .ob_last     (ob_last),
    .ob_data     (ob_data),
    .ob_strb     (ob_strb),
    .ob_info     (ob_info),
    .ob_slice    (ob_slice),
    .bd_valid    (bd_valid),
    .bd_next     (bd_next),
    .err_bresp   (err_bresp),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  iocu_core_port u_core (
    .clk           (clk_core),
    .rst_n         (cpu_rst_n),
    .ports_open    (ports_open),
    .cpu_nt_valid  (cpu_nt_valid),
    .cpu_nt_ready  (cpu_nt_ready),
    .cpu_nt_data   (cpu_nt_data),
    .cpu_inv_valid (cpu_inv_valid),
    .cpu_inv_ready (cpu_inv_ready),
    .cpu_inv_data  (cpu_inv_data),
    .cpu_ack_valid (cpu_ack_valid),
    .cpu_ack_ready (cpu_ack_ready),
    .nt_valid      (nt_valid),
    .nt_core       (nt_core),
    .nt_evict      (nt_evict),
    .nt_addr       (nt_addr),
    .ntd_valid     (ntd_valid),
    .ntd_core      (ntd_core),
    .ir_mask       (ir_mask),
    .ir_addr       (ir_addr),
    .ir_kind       (ir_kind),
    .irt_accept    (irt_accept),
    .ack_valid     (ack_valid),
    .wake_next     (core_wake_next),
    .err_notice    (err_notice)
  );

  iocu_ring_node u_ring (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_core       (clk_core),
    .core_rst_n     (node_rst_n),
    .ports_open     (ports_open),
    .cfg_broadcast  (cfg_broadcast),
    .err_parity     (err_parity),
    .err_set        (err_set),
    .err_way        (err_way),
    .err_bresp      (err_bresp),
    .err_header     (err_header),
    .err_notice     (err_notice)
  );

  // Every term of a slice's gate enable is a register output. An event from the
  // top therefore opens the edge at which the slice captures it.
  // The notice, acknowledgment and write response registers stand in the north
  // band, and the gate is clocked a slice's insertion delay ahead of them, so
  // their wake term is registered again from their next state at the gate.
  // An invalidate acceptance needs no term, because it comes only while the
  // slice's ir_mask holds that core, and busy covers every such cycle.
  always @(posedge clk_core) begin
    north_wake <= core_wake_next | bd_next;
  end

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_wake
      assign gate_enable[s] = ~slice_rst_n[s] | busy[s] | bus_valid[s] | snd_valid[s] | north_wake[s];
    end
  endgenerate

  // wake checks
  // Assertions start after four edges of reset, as in the units.
  reg  [2:0] reset_edges = 3'd0;
  wire       checks_live = reset_edges[2];

  always @(posedge clk_core) begin
    if (!cpu_rst_n && !checks_live)
      reset_edges <= reset_edges + 3'd1;
  end

  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_wake_check
      always @(posedge clk_core) begin
        if (checks_live && cpu_rst_n && axi_rst_n && slice_rst_n[s]) begin
          assert (north_wake[s] == (nt_valid[s] | bd_valid[s] | (ack_valid[8*s +: 8] != 8'd0)));
          if (irt_accept[8*s +: 8] != 8'd0)
            assert (busy[s]);
        end
      end
    end
  endgenerate

  // The top's own chains are stitched by the flow.
  assign scan_out[47:40] = 8'd0;

  // Slice chain outputs
  // Outside shift the northern slices' chain ends would toggle some 450 um of wire
  // to the south edge within the functional output budget, which they missed by up
  // to 120 ps (top-route-3). Gated by scan_mode, they hold 0 in functional mode.
  wire [39:0] slice_scan_out;

  assign scan_out[39:0] = slice_scan_out & {40{scan_mode}};

  // slice clock gates

  iocu_clock_gate u_gate0 (
    .clk         (clk_core),
    .enable      (gate_enable[0]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[0])
  );

  iocu_clock_gate u_gate1 (
    .clk         (clk_core),
    .enable      (gate_enable[1]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[1])
  );

  iocu_clock_gate u_gate2 (
    .clk         (clk_core),
    .enable      (gate_enable[2]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[2])
  );

  iocu_clock_gate u_gate3 (
    .clk         (clk_core),
    .enable      (gate_enable[3]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[3])
  );

  iocu_clock_gate u_gate4 (
    .clk         (clk_core),
    .enable      (gate_enable[4]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[4])
  );

  iocu_clock_gate u_gate5 (
    .clk         (clk_core),
    .enable      (gate_enable[5]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[5])
  );

  iocu_clock_gate u_gate6 (
    .clk         (clk_core),
    .enable      (gate_enable[6]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[6])
  );

  iocu_clock_gate u_gate7 (
    .clk         (clk_core),
    .enable      (gate_enable[7]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[7])
  );

  // slices

  iocu_slice u_slice0 (
    .clk_core      (slice_clk[0]),
    .rst_core_n    (slice_rst_n[0]),
    .slice_id      (3'd0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[0+:5]),
    .scan_out      (slice_scan_out[0+:5]),
    .busy          (busy[0]),
    .sweep_done    (sweep_done[0]),
    .ig_valid      (bus_valid[0]),
    .ig_last       (bus_last),
    .ig_data       (bus_data),
    .ig_strb       (bus_strb),
    .ig_addr       (bus_addr),
    .ig_attr       (bus_attr),
    .pc_credit     (pc_credit[0]),
    .snd_valid     (snd_valid[0]),
    .rdy_head      (rdy_head[0]),
    .ob_valid      (ob_valid[0]),
    .ob_last       (ob_last[0]),
    .ob_data       (ob_data[0+:256]),
    .ob_strb       (ob_strb[0+:32]),
    .ob_info       (ob_info[0+:31]),
    .ob_slice      (ob_slice[0+:3]),
    .nt_valid      (nt_valid[0]),
    .nt_core       (nt_core[0+:3]),
    .nt_evict      (nt_evict[0]),
    .nt_addr       (nt_addr[0+:31]),
    .ntd_valid     (ntd_valid[0]),
    .ntd_core      (ntd_core[0+:3]),
    .ir_mask       (ir_mask[0+:8]),
    .ir_addr       (ir_addr[0+:31]),
    .ir_kind       (ir_kind[0+:2]),
    .irt_accept    (irt_accept[0+:8]),
    .ack_valid     (ack_valid[0+:8]),
    .bd_valid      (bd_valid[0]),
    .cfg_broadcast (cfg_broadcast),
    .err_parity    (err_parity[0]),
    .err_set       (err_set[0+:8]),
    .err_way       (err_way[0+:2])
  );

  iocu_slice u_slice1 (
    .clk_core      (slice_clk[1]),
    .rst_core_n    (slice_rst_n[1]),
    .slice_id      (3'd1),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[5+:5]),
    .scan_out      (slice_scan_out[5+:5]),
    .busy          (busy[1]),
    .sweep_done    (sweep_done[1]),
    .ig_valid      (bus_valid[1]),
    .ig_last       (bus_last),
    .ig_data       (bus_data),
    .ig_strb       (bus_strb),
    .ig_addr       (bus_addr),
    .ig_attr       (bus_attr),
    .pc_credit     (pc_credit[1]),
    .snd_valid     (snd_valid[1]),
    .rdy_head      (rdy_head[1]),
    .ob_valid      (ob_valid[1]),
    .ob_last       (ob_last[1]),
    .ob_data       (ob_data[256+:256]),
    .ob_strb       (ob_strb[32+:32]),
    .ob_info       (ob_info[31+:31]),
    .ob_slice      (ob_slice[3+:3]),
    .nt_valid      (nt_valid[1]),
    .nt_core       (nt_core[3+:3]),
    .nt_evict      (nt_evict[1]),
    .nt_addr       (nt_addr[31+:31]),
    .ntd_valid     (ntd_valid[1]),
    .ntd_core      (ntd_core[3+:3]),
    .ir_mask       (ir_mask[8+:8]),
    .ir_addr       (ir_addr[31+:31]),
    .ir_kind       (ir_kind[2+:2]),
    .irt_accept    (irt_accept[8+:8]),
    .ack_valid     (ack_valid[8+:8]),
    .bd_valid      (bd_valid[1]),
    .cfg_broadcast (cfg_broadcast),
    .err_parity    (err_parity[1]),
    .err_set       (err_set[8+:8]),
    .err_way       (err_way[2+:2])
  );

  iocu_slice u_slice2 (
    .clk_core      (slice_clk[2]),
    .rst_core_n    (slice_rst_n[2]),
    .slice_id      (3'd2),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[10+:5]),
    .scan_out      (slice_scan_out[10+:5]),
    .busy          (busy[2]),
    .sweep_done    (sweep_done[2]),
    .ig_valid      (bus_valid[2]),
    .ig_last       (bus_last),
    .ig_data       (bus_data),
    .ig_strb       (bus_strb),
    .ig_addr       (bus_addr),
    .ig_attr       (bus_attr),
    .pc_credit     (pc_credit[2]),
    .snd_valid     (snd_valid[2]),
    .rdy_head      (rdy_head[2]),
    .ob_valid      (ob_valid[2]),
    .ob_last       (ob_last[2]),
    .ob_data       (ob_data[512+:256]),
    .ob_strb       (ob_strb[64+:32]),
    .ob_info       (ob_info[62+:31]),
    .ob_slice      (ob_slice[6+:3]),
    .nt_valid      (nt_valid[2]),
    .nt_core       (nt_core[6+:3]),
    .nt_evict      (nt_evict[2]),
    .nt_addr       (nt_addr[62+:31]),
    .ntd_valid     (ntd_valid[2]),
    .ntd_core      (ntd_core[6+:3]),
    .ir_mask       (ir_mask[16+:8]),
    .ir_addr       (ir_addr[62+:31]),
    .ir_kind       (ir_kind[4+:2]),
    .irt_accept    (irt_accept[16+:8]),
    .ack_valid     (ack_valid[16+:8]),
    .bd_valid      (bd_valid[2]),
    .cfg_broadcast (cfg_broadcast),
    .err_parity    (err_parity[2]),
    .err_set       (err_set[16+:8]),
    .err_way       (err_way[4+:2])
  );

  iocu_slice u_slice3 (
    .clk_core      (slice_clk[3]),
    .rst_core_n    (slice_rst_n[3]),
    .slice_id      (3'd3),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15+:5]),
    .scan_out      (slice_scan_out[15+:5]),
    .busy          (busy[3]),
    .sweep_done    (sweep_done[3]),
    .ig_valid      (bus_valid[3]),
    .ig_last       (bus_last),
    .ig_data       (bus_data),
    .ig_strb       (bus_strb),
    .ig_addr       (bus_addr),
    .ig_attr       (bus_attr),
    .pc_credit     (pc_credit[3]),
    .snd_valid     (snd_valid[3]),
    .rdy_head      (rdy_head[3]),
    .ob_valid      (ob_valid[3]),
    .ob_last       (ob_last[3]),
    .ob_data       (ob_data[768+:256]),
    .ob_strb       (ob_strb[96+:32]),
    .ob_info       (ob_info[93+:31]),
    .ob_slice      (ob_slice[9+:3]),
    .nt_valid      (nt_valid[3]),
    .nt_core       (nt_core[9+:3]),
    .nt_evict      (nt_evict[3]),
    .nt_addr       (nt_addr[93+:31]),
    .ntd_valid     (ntd_valid[3]),
    .ntd_core      (ntd_core[9+:3]),
    .ir_mask       (ir_mask[24+:8]),
    .ir_addr       (ir_addr[93+:31]),
    .ir_kind       (ir_kind[6+:2]),
    .irt_accept    (irt_accept[24+:8]),
    .ack_valid     (ack_valid[24+:8]),
    .bd_valid      (bd_valid[3]),
    .cfg_broadcast (cfg_broadcast),
    .err_parity    (err_parity[3]),
    .err_set       (err_set[24+:8]),
    .err_way       (err_way[6+:2])
  );

  iocu_slice u_slice4 (
    .clk_core      (slice_clk[4]),
    .rst_core_n    (slice_rst_n[4]),
    .slice_id      (3'd4),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[20+:5]),
    .scan_out      (slice_scan_out[20+:5]),
    .busy          (busy[4]),
    .sweep_done    (sweep_done[4]),
    .ig_valid      (bus_valid[4]),
    .ig_last       (bus_last),
    .ig_data       (bus_data),
    .ig_strb       (bus_strb),
    .ig_addr       (bus_addr),
    .ig_attr       (bus_attr),
    .pc_credit     (pc_credit[4]),
    .snd_valid     (snd_valid[4]),
    .rdy_head      (rdy_head[4]),
    .ob_valid      (ob_valid[4]),
    .ob_last       (ob_last[4]),
    .ob_data       (ob_data[1024+:256]),
    .ob_strb       (ob_strb[128+:32]),
    .ob_info       (ob_info[124+:31]),
    .ob_slice      (ob_slice[12+:3]),
    .nt_valid      (nt_valid[4]),
    .nt_core       (nt_core[12+:3]),
    .nt_evict      (nt_evict[4]),
    .nt_addr       (nt_addr[124+:31]),
    .ntd_valid     (ntd_valid[4]),
    .ntd_core      (ntd_core[12+:3]),
    .ir_mask       (ir_mask[32+:8]),
    .ir_addr       (ir_addr[124+:31]),
    .ir_kind       (ir_kind[8+:2]),
    .irt_accept    (irt_accept[32+:8]),
    .ack_valid     (ack_valid[32+:8]),
    .bd_valid      (bd_valid[4]),
    .cfg_broadcast (cfg_broadcast),
    .err_parity    (err_parity[4]),
    .err_set       (err_set[32+:8]),
    .err_way       (err_way[8+:2])
  );

  iocu_slice u_slice5 (
    .clk_core      (slice_clk[5]),
    .rst_core_n    (slice_rst_n[5]),
    .slice_id      (3'd5),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[25+:5]),
    .scan_out      (slice_scan_out[25+:5]),
    .busy          (busy[5]),
    .sweep_done    (sweep_done[5]),
    .ig_valid      (bus_valid[5]),
    .ig_last       (bus_last),
    .ig_data       (bus_data),
    .ig_strb       (bus_strb),
    .ig_addr       (bus_addr),
    .ig_attr       (bus_attr),
    .pc_credit     (pc_credit[5]),
    .snd_valid     (snd_valid[5]),
    .rdy_head      (rdy_head[5]),
    .ob_valid      (ob_valid[5]),
    .ob_last       (ob_last[5]),
    .ob_data       (ob_data[1280+:256]),
    .ob_strb       (ob_strb[160+:32]),
    .ob_info       (ob_info[155+:31]),
    .ob_slice      (ob_slice[15+:3]),
    .nt_valid      (nt_valid[5]),
    .nt_core       (nt_core[15+:3]),
    .nt_evict      (nt_evict[5]),
    .nt_addr       (nt_addr[155+:31]),
    .ntd_valid     (ntd_valid[5]),
    .ntd_core      (ntd_core[15+:3]),
    .ir_mask       (ir_mask[40+:8]),
    .ir_addr       (ir_addr[155+:31]),
    .ir_kind       (ir_kind[10+:2]),
    .irt_accept    (irt_accept[40+:8]),
    .ack_valid     (ack_valid[40+:8]),
    .bd_valid      (bd_valid[5]),
    .cfg_broadcast (cfg_broadcast),
    .err_parity    (err_parity[5]),
    .err_set       (err_set[40+:8]),
    .err_way       (err_way[10+:2])
  );

  iocu_slice u_slice6 (
    .clk_core      (slice_clk[6]),
    .rst_core_n    (slice_rst_n[6]),
    .slice_id      (3'd6),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[30+:5]),
    .scan_out      (slice_scan_out[30+:5]),
    .busy          (busy[6]),
    .sweep_done    (sweep_done[6]),
    .ig_valid      (bus_valid[6]),
    .ig_last       (bus_last),
    .ig_data       (bus_data),
    .ig_strb       (bus_strb),
    .ig_addr       (bus_addr),
    .ig_attr       (bus_attr),
    .pc_credit     (pc_credit[6]),
    .snd_valid     (snd_valid[6]),
    .rdy_head      (rdy_head[6]),
    .ob_valid      (ob_valid[6]),
    .ob_last       (ob_last[6]),
    .ob_data       (ob_data[1536+:256]),
    .ob_strb       (ob_strb[192+:32]),
    .ob_info       (ob_info[186+:31]),
    .ob_slice      (ob_slice[18+:3]),
    .nt_valid      (nt_valid[6]),
    .nt_core       (nt_core[18+:3]),
    .nt_evict      (nt_evict[6]),
    .nt_addr       (nt_addr[186+:31]),
    .ntd_valid     (ntd_valid[6]),
    .ntd_core      (ntd_core[18+:3]),
    .ir_mask       (ir_mask[48+:8]),
    .ir_addr       (ir_addr[186+:31]),
    .ir_kind       (ir_kind[12+:2]),
    .irt_accept    (irt_accept[48+:8]),
    .ack_valid     (ack_valid[48+:8]),
    .bd_valid      (bd_valid[6]),
    .cfg_broadcast (cfg_broadcast),
    .err_parity    (err_parity[6]),
    .err_set       (err_set[48+:8]),
    .err_way       (err_way[12+:2])
  );

  iocu_slice u_slice7 (
    .clk_core      (slice_clk[7]),
    .rst_core_n    (slice_rst_n[7]),
    .slice_id      (3'd7),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[35+:5]),
    .scan_out      (slice_scan_out[35+:5]),
    .busy          (busy[7]),
    .sweep_done    (sweep_done[7]),
    .ig_valid      (bus_valid[7]),
    .ig_last       (bus_last),
    .ig_data       (bus_data),
    .ig_strb       (bus_strb),
    .ig_addr       (bus_addr),
    .ig_attr       (bus_attr),
    .pc_credit     (pc_credit[7]),
    .snd_valid     (snd_valid[7]),
    .rdy_head      (rdy_head[7]),
    .ob_valid      (ob_valid[7]),
    .ob_last       (ob_last[7]),
    .ob_data       (ob_data[1792+:256]),
    .ob_strb       (ob_strb[224+:32]),
    .ob_info       (ob_info[217+:31]),
    .ob_slice      (ob_slice[21+:3]),
    .nt_valid      (nt_valid[7]),
    .nt_core       (nt_core[21+:3]),
    .nt_evict      (nt_evict[7]),
    .nt_addr       (nt_addr[217+:31]),
    .ntd_valid     (ntd_valid[7]),
    .ntd_core      (ntd_core[21+:3]),
    .ir_mask       (ir_mask[56+:8]),
    .ir_addr       (ir_addr[217+:31]),
    .ir_kind       (ir_kind[14+:2]),
    .irt_accept    (irt_accept[56+:8]),
    .ack_valid     (ack_valid[56+:8]),
    .bd_valid      (bd_valid[7]),
    .cfg_broadcast (cfg_broadcast),
    .err_parity    (err_parity[7]),
    .err_set       (err_set[56+:8]),
    .err_way       (err_way[14+:2])
  );

endmodule
