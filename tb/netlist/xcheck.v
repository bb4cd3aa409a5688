// Four-state run of a level's netlist from unknown flops through reset and sweep
`timescale 1ns/1ps

module xcheck;

  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #2.5 clk_ring = ~clk_ring;

`include "netlist_ports.vh"

  assign scan_in = 0;

`include "judged.vh"

  // Resets
  // Both are held for exactly their minimum length, 16 clk_core and 8 clk_ring
  // cycles, and each pin moves at a falling edge of its own clock.
  initial begin
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  end

  // Judge at the end of the reset and at every edge after it. The ports open at
  // edge 263 after the core reset, so edge 300 is past the sweep.
  integer edges;

  initial begin
    @(posedge rst_core_n);
    judge(0);
    for (edges = 1; edges <= 300; edges = edges + 1) begin
      @(negedge clk_core);
      judge(edges);
    end
    if (opened !== 1'b1) begin
      $display("XCHECK-FAIL %s is %b after edge 300, so the sweep has not ended", OPENED_NAME, opened);
      failures = failures + 1;
    end
    report;
    if (failures == 0)
      $display("xcheck: PASS, %0d outputs judged at 301 points", JUDGED);
    else
      $display("xcheck: FAIL, %0d checks", failures);
    $finish;
  end

endmodule
