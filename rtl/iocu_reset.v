// Reset synchronizers, reset stations and the port-open flag
//
// Each reset pin is synchronized in its own domain. The core reset then passes a
// station at mid-spine and one station for each slice and each top unit, and
// every unit and slice leaves reset at the same edge. The port-open flag rises at the edge
// after all eight slices report their sweep done, and falls at the edge after the
// synchronizer output falls, two edges before the stations reset the units.
module iocu_reset (
  input            clk_core,
  input            clk_ring,
  input            rst_core_n,
  input            rst_ring_n,
  input      [7:0] sweep_done,

  output reg [7:0] slice_rst_n,
  output reg       ingress_rst_n,
  output reg       merge_rst_n,
  output reg       axi_rst_n,
  output reg       cpu_rst_n,
  output reg       node_rst_n,
  output           ring_rst_n,
  output reg       ports_open
);

  wire core_synced_n;
  reg  spine_rst_n;

  // core domain
  iocu_sync u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_synced_n)
  );

  always @(posedge clk_core) begin
    spine_rst_n <= core_synced_n;
  end

  // Each slice and unit has its own station, placed beside it to keep the reset tree local.
  // The stations share one input, so each is kept, or synthesis would merge them into one
  // register that drives the whole die.
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_slice_station
      (* keep *) always @(posedge clk_core) slice_rst_n[s] <= spine_rst_n;
    end
  endgenerate

  (* keep *) always @(posedge clk_core) ingress_rst_n <= spine_rst_n;
  (* keep *) always @(posedge clk_core) merge_rst_n <= spine_rst_n;
  (* keep *) always @(posedge clk_core) axi_rst_n <= spine_rst_n;
  (* keep *) always @(posedge clk_core) cpu_rst_n <= spine_rst_n;
  (* keep *) always @(posedge clk_core) node_rst_n <= spine_rst_n;

  // port open
  always @(posedge clk_core) begin
    ports_open <= core_synced_n & (&sweep_done);
  end

  // ring domain
  iocu_sync u_ring_sync (
    .clk (clk_ring),
    .d   (rst_ring_n),
    .q   (ring_rst_n)
  );

endmodule
