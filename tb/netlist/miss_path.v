// Miss latency of the assembled netlists, one line to each idle slice
`timescale 1ns/1ps

module miss_path;

  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;

  reg ig_valid = 1'b0;
  reg [255:0] ig_data = 256'd0;
  reg [31:0] ig_strb = 32'd0;
  reg [63:0] ig_hdr = 64'd0;

  reg axi_awready = 1'b0;
  reg axi_wready = 1'b0;
  reg axi_bvalid = 1'b0;
  reg [1:0] axi_bresp = 2'd0;

  always #0.5 clk_core = ~clk_core;

  // The ring clock is offset so that its edges never meet the core's.
  initial begin
    #0.3;
    forever #2.5 clk_ring = ~clk_ring;
  end

`include "netlist_ports.vh"

  assign scan_in = 0;

  integer cycle = 0;
  integer failures = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Expected line
  reg [33:0] line;
  reg [6:0] attributes;
  reg [255:0] data [0:1];
  reg [31:0] strobes [0:1];

  // AXI slave
  // It is reset with the core domain. Each transfer is compared with the line on
  // its way, and a response follows once the line has both its address and its
  // last beat.
  integer sent = 0;
  integer aw_taken = 0;
  integer w_taken = 0;
  integer b_taken = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      if (axi_awvalid === 1'b1 && axi_awready) begin
        if (aw_taken >= sent) begin
          $display("MISS-FAIL AW transfer of %h with no line sent", axi_awaddr);
          failures = failures + 1;
        end else if (axi_awaddr !== {line, 6'd0} || axi_awlen !== 8'd1 || axi_awsize !== 3'd5
                     || axi_awburst !== 2'd1 || {axi_awprot, axi_awcache} !== attributes) begin
          $display("MISS-FAIL AW %h len %h size %h burst %h cache %h prot %h for the line %h",
                   axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot, {line, 6'd0});
          failures = failures + 1;
        end
        aw_taken = aw_taken + 1;
      end
      if (axi_wvalid === 1'b1 && axi_wready) begin
        if (w_taken >= 2 * sent) begin
          $display("MISS-FAIL W transfer with no line sent");
          failures = failures + 1;
        end else if (axi_wdata !== data[w_taken % 2] || axi_wstrb !== strobes[w_taken % 2]
                     || axi_wlast !== (w_taken % 2 == 1)) begin
          $display("MISS-FAIL W beat %0d of the line %h differs from the beat sent", w_taken % 2, {line, 6'd0});
          failures = failures + 1;
        end
        w_taken = w_taken + 1;
      end
      if (axi_bvalid && axi_bready === 1'b1)
        b_taken = b_taken + 1;
      axi_awready <= 1'b1;
      axi_wready <= 1'b1;
      axi_bvalid <= b_taken < aw_taken && 2 * b_taken + 2 <= w_taken;
    end
  end

  // Resets at their minimum lengths, each pin moved away from its clock's edges
  initial begin
    repeat (16) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge clk_ring);
    #0.4;
    rst_ring_n = 1'b1;
  end

  // Ingress source
  // Beat 1 follows beat 0 back to back, and the bus is idle between lines.
  reg sending = 1'b0;
  reg second_beat = 1'b0;

  always @(posedge clk_core) begin
    if (!sending) begin
      ig_valid <= 1'b0;
    end else if (!ig_valid) begin
      ig_valid <= 1'b1;
      ig_data <= data[0];
      ig_strb <= strobes[0];
      ig_hdr <= {17'd0, attributes, line, 6'd0};
      second_beat <= 1'b0;
    end else if (ig_ready === 1'b1) begin
      if (second_beat) begin
        ig_valid <= 1'b0;
        sending <= 1'b0;
      end else begin
        ig_data <= data[1];
        ig_strb <= strobes[1];
        ig_hdr <= {$random, $random};
        second_beat <= 1'b1;
      end
    end
  end

  // Measurement
  // Cycle 0 ends at the edge that takes beat 0, so the latency is the count of
  // edges from that one to the first edge that samples axi_wvalid high.
  integer slice;
  integer waited;
  integer accepted;
  integer latency;
  integer worst = 0;
  integer measured = 0;

  initial begin
    @(posedge rst_core_n);
    waited = 0;
    while (ig_ready !== 1'b1 && waited <= 400) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (ig_ready !== 1'b1) begin
      $display("MISS-FAIL the ports never opened after the core reset");
      $finish;
    end

    // The run stops at the first line that fails, because lines leave in order.
    for (slice = 0; slice < 8 && failures == 0; slice = slice + 1) begin
      repeat (120) @(posedge clk_core);
      line = {23'd900 + slice[22:0], 8'd17 + slice[7:0], slice[2:0]};
      attributes = {$random} % 128;
      data[0] = {8{$random}};
      data[1] = {8{$random}};
      strobes[0] = 32'hFFFF_FFFF;
      strobes[1] = 32'hFFFF_FFFF;
      sending <= 1'b1;
      accepted = -1;
      latency = -1;
      for (waited = 0; waited < 200 && latency < 0; waited = waited + 1) begin
        @(posedge clk_core);
        if (accepted < 0 && ig_valid && ig_ready === 1'b1) begin
          accepted = cycle;
          sent = sent + 1;
        end
        if (accepted >= 0 && axi_wvalid === 1'b1)
          latency = cycle - accepted;
      end
      if (latency < 0) begin
        $display("MISS-FAIL no W beat for the miss to slice %0d", slice);
        failures = failures + 1;
      end else begin
        $display("miss latency to slice %0d: %0d cycles", slice, latency);
        measured = measured + 1;
        if (latency > worst)
          worst = latency;

        // The line must be complete, with its response, before the next one.
        waited = 0;
        while (b_taken < slice + 1 && waited < 200) begin
          @(posedge clk_core);
          waited = waited + 1;
        end
        if (aw_taken != slice + 1 || w_taken != 2 * slice + 2 || b_taken != slice + 1) begin
          $display("MISS-FAIL after the line to slice %0d: %0d AW, %0d W and %0d B transfers in all",
                   slice, aw_taken, w_taken, b_taken);
          failures = failures + 1;
        end
      end
    end

    if (measured == 8)
      $display("FIGURE miss_latency_cycles %0d", worst);
    if (failures == 0)
      $display("miss path: PASS, 8 lines");
    else
      $display("miss path: FAIL, %0d checks", failures);
    $finish;
  end

  initial begin
    #5000;
    $display("MISS-FAIL time-out at 5000 ns");
    $finish;
  end

endmodule
