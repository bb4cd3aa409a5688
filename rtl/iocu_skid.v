// Output stage of a valid/ready channel: a head register and a skid register
//
// The two entries take turns as the head, and the port is driven from the head by a
// registered select. A new word is loaded only while the skid is empty, so the
// caller's load and everything behind it depend on registered state alone, and the
// late ready meets only the valid, skid and select flags.
module iocu_skid #(
  parameter WIDTH = 8,
  parameter SELECT_COPIES = 1
) (
  input              clk,
  input              rst_n,
  input              ports_open,

  input              load,
  input  [WIDTH-1:0] load_data,

  output reg         out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data,

  output reg         spare
);

  reg  [WIDTH-1:0] entry0;
  reg  [WIDTH-1:0] entry1;
  wire             read;
  wire             write;

  // entries
  assign write = read ^ out_valid;

  always @(posedge clk) begin
    if (load && !write)
      entry0 <= load_data;
  end

  always @(posedge clk) begin
    if (load && write)
      entry1 <= load_data;
  end

  // The port's select is copied for each group of bits, as a wide port otherwise
  // hangs every bit on one register. The first copy also picks the entry to load.
  localparam GROUP_WIDTH = (WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;
  (* keep *) reg [SELECT_COPIES-1:0] read_copy;
  reg [WIDTH-1:0] selected;
  integer b;

  assign read = read_copy[0];

  always @(*) begin
    for (b = 0; b < WIDTH; b = b + 1)
      selected[b] = read_copy[b / GROUP_WIDTH] ? entry1[b] : entry0[b];
  end

  assign out_data = selected;

  // flags
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare <= 1'b0;
    end else begin
      out_valid <= ports_open & (load | spare | (out_valid & ~out_ready));
      spare <= ~out_ready & (spare | (load & out_valid));
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      read_copy <= {SELECT_COPIES{1'b0}};
    else
      read_copy <= read_copy ^ {SELECT_COPIES{out_valid & out_ready}};
  end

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

  // A word offered and not taken stays on the port unchanged, and a full pair
  // takes no load.
  always @(posedge clk) begin
    if (rst_n && checks_live && ports_open) begin
      if ($past(out_valid && !out_ready && ports_open))
        assert (out_valid && out_data == $past(out_data));
      assert (!(load && spare));
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_live)
      assert (read_copy == {SELECT_COPIES{read}});
  end

endmodule
