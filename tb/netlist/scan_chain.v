// Shift check of one scan chain

module scan_chain #(
  parameter CHAIN = 0,
  parameter LENGTH = 1,
  parameter SLACK = 64
) (
  input  wire clock,
  output reg  scan_in,
  input  wire scan_out,
  input  wire first_flop,
  input  wire last_flop,
  output reg  finished,
  output reg  failed
);

  // The pattern starts and ends with 1, so it matches the zero stream around it at
  // one offset only, and the chain number in it tells crossed chains apart.
  localparam WIDTH = 24;
  localparam [7:0] NUMBER = CHAIN;
  localparam [WIDTH-1:0] PATTERN = {8'b10011100, NUMBER, ~NUMBER} | 24'h000001;
  localparam PRELUDE = 16;
  localparam CYCLES = PRELUDE + LENGTH + WIDTH + SLACK;
  localparam INVERTED = LENGTH % 2;

  reg [CYCLES-1:0] seen;
  reg previous;
  integer cycle;
  integer first_probe;
  integer last_probe;

  function stream_bit(input integer t);
    begin
      if (t >= PRELUDE && t < PRELUDE + WIDTH)
        stream_bit = PATTERN[WIDTH - 1 - (t - PRELUDE)];
      else
        stream_bit = 1'b0;
    end
  endfunction

  initial begin
    scan_in = 1'b0;
    finished = 1'b0;
    failed = 1'b0;
    first_probe = -1;
    last_probe = -1;
  end

  // Shift
  // Every sample is taken at the falling edge, before scan_in moves. The first flop
  // must hold the inverse of the bit clocked in, and the last flop must drive
  // scan_out through buffers only.
  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      if (cycle > 0 && first_flop !== ~previous && first_probe < 0)
        first_probe = cycle;
      if (last_flop !== scan_out && last_probe < 0)
        last_probe = cycle;
      previous = stream_bit(cycle);
      scan_in = previous;
    end
    check;
    finished = 1'b1;
  end

  // Compare
  // Each SDFH flop shifts on its QN, so a bit leaves a chain of odd length inverted.
  task check;
    integer t;
    integer measured;
    integer measured_inverted;
    integer mismatches;
    integer unknown;
    integer first_bad;
    reg expected;
    begin
      // Look for the expected polarity first, since the other one can match by chance.
      measured = -1;
      measured_inverted = INVERTED;
      for (t = 0; t + WIDTH <= CYCLES && measured < 0; t = t + 1)
        if (seen[t +: WIDTH] === (reverse(PATTERN) ^ {WIDTH{INVERTED == 1}}))
          measured = t - PRELUDE;
      if (measured < 0) begin
        measured_inverted = 1 - INVERTED;
        for (t = 0; t + WIDTH <= CYCLES && measured < 0; t = t + 1)
          if (seen[t +: WIDTH] === (reverse(PATTERN) ^ {WIDTH{INVERTED == 0}}))
            measured = t - PRELUDE;
      end

      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      for (t = LENGTH; t < CYCLES; t = t + 1) begin
        expected = stream_bit(t - LENGTH) ^ INVERTED;
        if (seen[t] !== 1'b0 && seen[t] !== 1'b1) begin
          unknown = unknown + 1;
          if (first_bad < 0)
            first_bad = t;
        end else if (seen[t] !== expected) begin
          mismatches = mismatches + 1;
          if (first_bad < 0)
            first_bad = t;
        end
      end

      if (measured < 0) begin
        $display("SCAN-FAIL chain %0d: pattern not seen at scan_out within %0d cycles", CHAIN, CYCLES);
        failed = 1'b1;
      end else if (measured != LENGTH || measured_inverted != INVERTED) begin
        $display("SCAN-FAIL chain %0d: pattern after %0d cycles, %s, expected %0d, %s",
                 CHAIN, measured, measured_inverted ? "inverted" : "straight",
                 LENGTH, INVERTED ? "inverted" : "straight");
        failed = 1'b1;
      end
      if (unknown > 0 || mismatches > 0) begin
        $display("SCAN-FAIL chain %0d: %0d unknown and %0d wrong bits at scan_out from cycle %0d on, first at cycle %0d",
                 CHAIN, unknown, mismatches, LENGTH, first_bad);
        failed = 1'b1;
      end
      if (first_probe >= 0) begin
        $display("SCAN-FAIL chain %0d: first flop does not take scan_in, first at cycle %0d", CHAIN, first_probe);
        failed = 1'b1;
      end
      if (last_probe >= 0) begin
        $display("SCAN-FAIL chain %0d: last flop does not drive scan_out, first at cycle %0d", CHAIN, last_probe);
        failed = 1'b1;
      end
      if (!failed)
        $display("chain %0d: %0d flops, pattern after %0d cycles, %s, %0d bits compared",
                 CHAIN, LENGTH, measured, measured_inverted ? "inverted" : "straight", CYCLES - LENGTH);
    end
  endtask

  // seen[t] holds cycle t, so a pattern sent first bit first lies reversed in it.
  function [WIDTH-1:0] reverse(input [WIDTH-1:0] word);
    integer i;
    begin
      for (i = 0; i < WIDTH; i = i + 1)
        reverse[i] = word[WIDTH - 1 - i];
    end
  endfunction

endmodule
