// Filter way macro as the bench simulates it, with soft errors on request

module fakeram7_256x34
  import iocu_tb_pkg::*;
(
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] mem [0:255];

  // Read data is the old word, also on a write edge.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // The fault is found by what the word holds, not by where the macro stands,
  // so it reaches the same word in the RTL and in a netlist. The bench
  // chooses a set and tag that only one slice tracks, and raises the event
  // between clock edges while that slice is idle.
  always @(ram_fault) begin
    if (mem[ram_fault_set][30:23] != 8'd0 && mem[ram_fault_set][22:0] == ram_fault_tag) begin
      mem[ram_fault_set] <= mem[ram_fault_set] ^ ram_fault_flip;
      ram_faults_taken++;
    end
  end

endmodule
