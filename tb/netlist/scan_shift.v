// Scan shift of a level's netlist through every chain
`timescale 1ns/1ps

module scan_shift;

  // Shift mode, both clocks at 10 ns
  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg scan_en = 1'b1;
  reg scan_mode = 1'b1;

  always #5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

`include "netlist_ports.vh"

`include "scan_chains.vh"

  integer chain;
  integer failed_chains;

  initial begin
    wait (&finished);
    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      failed_chains = failed_chains + failed[chain];
    if (failed_chains == 0)
      $display("scan shift: PASS, %0d chains", CHAINS);
    else
      $display("scan shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

  initial begin
    #(LIMIT_NS);
    $display("SCAN-FAIL time-out after %0d ns, chains finished %b", LIMIT_NS, finished);
    $finish;
  end

endmodule
