// Flop FIFO with its head read through a mux from the read pointer. Each entry
// is written on its own enable, which synthesis turns into a clock gate only for
// entries of 8 bits or more. A narrower store gets one gate of its own, opened by
// push, so that its flops see no clock while the FIFO is idle.
// A wide FIFO on a critical path can read its head through copies of a one-hot
// read select instead, one for each group of bits, each with its own copy of the
// empty flag, so that no register drives the whole width.
module iocu_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter COUNT_WIDTH = $clog2(DEPTH + 1),
  parameter SELECT_COPIES = 0,
  parameter COPIES_WIDTH = (SELECT_COPIES > 0) ? SELECT_COPIES : 1
) (
  input                    clk,
  input                    rst_n,
  input                    push,
  input  [WIDTH-1:0]       push_data,
  input                    pop,
  output [WIDTH-1:0]       head,
  output                   empty,
  output [COPIES_WIDTH-1:0] empty_copy,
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

  // head
  generate
    if (SELECT_COPIES == 0) begin : pointer_read
      assign head = store[read_pointer];
      assign empty_copy = empty;
    end else begin : copied_read
      localparam GROUP_WIDTH = (WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;
      wire [COUNT_WIDTH-1:0] fill_next;
      genvar copy;
      genvar column;

      assign fill_next = (push && !pop) ? fill + 1'b1 : (pop && !push) ? fill - 1'b1 : fill;

      // Synthesis would merge the copies back into one register without keep.
      for (copy = 0; copy < SELECT_COPIES; copy = copy + 1) begin : gen_copy
        (* keep *) reg [DEPTH-1:0] select;
        (* keep *) reg             empty_flag;

        always @(posedge clk) begin
          if (!rst_n) begin
            select <= {{(DEPTH - 1){1'b0}}, 1'b1};
            empty_flag <= 1'b1;
          end else begin
            if (pop)
              select <= {select[DEPTH-2:0], select[DEPTH-1]};
            empty_flag <= (fill_next == {COUNT_WIDTH{1'b0}});
          end
        end

        assign empty_copy[copy] = empty_flag;

        for (column = copy * GROUP_WIDTH; column < WIDTH && column < (copy + 1) * GROUP_WIDTH; column = column + 1) begin : gen_column
          reg     bit_value;
          integer entry;

          always @(*) begin
            bit_value = 1'b0;
            for (entry = 0; entry < DEPTH; entry = entry + 1)
              bit_value = bit_value | (select[entry] & store[entry][column]);
          end

          assign head[column] = bit_value;
        end

        // Each copy must track the pointer and the fill level exactly.
        always @(posedge clk) begin
          if (rst_n && checks_live) begin
            assert (select == ({{(DEPTH - 1){1'b0}}, 1'b1} << read_pointer));
            assert (empty_flag == empty);
          end
        end
      end
    end
  endgenerate

endmodule
