// Flop FIFO with its head read through a mux from the read pointer. Each entry
// is written on its own enable, which synthesis turns into a clock gate only for
// entries of 8 bits or more. A narrower store gets one gate of its own, opened by
// push, so that its flops see no clock while the FIFO is idle.
module iocu_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input                    clk,
  input                    rst_n,
  input                    push,
  input  [WIDTH-1:0]       push_data,
  input                    pop,
  output [WIDTH-1:0]       head,
  output                   empty,
  output [COUNT_WIDTH-1:0] count
);

  localparam POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam [POINTER_WIDTH-1:0] LAST = DEPTH[POINTER_WIDTH-1:0] - 1'b1;
  localparam [COUNT_WIDTH-1:0] CAPACITY = DEPTH[COUNT_WIDTH-1:0];
  // clock_gate_min_bits of the synthesis setup
  localparam GATE_MIN_BITS = 8;

  reg [WIDTH-1:0] store [0:DEPTH-1];
  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [COUNT_WIDTH-1:0] fill;

  // storage
  generate
    if (WIDTH < GATE_MIN_BITS) begin : gated
      wire store_clk;

      // The test enable is tied low here, as synthesis ties it for the gates that
      // it infers, and the scan step connects it to scan_mode.
      iocu_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (1'b0),
        .gated_clk   (store_clk)
      );

      // The gate opens only for a push, so the write needs no enable.
      always @(posedge store_clk) begin
        store[write_pointer] <= push_data;
      end
    end else begin : free
      always @(posedge clk) begin
        if (push)
          store[write_pointer] <= push_data;
      end
    end
  endgenerate

  // pointers
  always @(posedge clk) begin
    if (!rst_n)
      write_pointer <= {POINTER_WIDTH{1'b0}};
    else if (push)
      write_pointer <= (write_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      read_pointer <= {POINTER_WIDTH{1'b0}};
    else if (pop)
      read_pointer <= (read_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
  end

  // fill level
  always @(posedge clk) begin
    if (!rst_n)
      fill <= {COUNT_WIDTH{1'b0}};
    else if (push && !pop)
      fill <= fill + 1'b1;
    else if (pop && !push)
      fill <= fill - 1'b1;
  end

  assign head = store[read_pointer];
  assign empty = (fill == {COUNT_WIDTH{1'b0}});
  assign count = fill;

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

  // overflow and underflow
  always @(posedge clk) begin
    if (rst_n && checks_live) begin
      assert (!(push && !pop && fill == CAPACITY));
      assert (!(pop && empty));
    end
  end

endmodule
