// Ingress port: skid buffer, slice credits and the port register
//
// The port register drives the ingress bus to every slice with a one-hot valid.
// An arriving beat goes straight into it while every slice has a free post slot,
// and otherwise waits in a two-entry skid buffer, which also lets ig_ready be a
// register. A buffered beat 0 moves once its own slice has a slot, and beat 1
// always follows. Each slice's credit counter starts at 32, falls one edge after a
// beat 0 enters the port register and rises at each pc_credit pulse.
module iocu_ingress (
  input              clk,
  input              rst_n,
  input              ports_open,

  input              ig_valid,
  output reg         ig_ready,
  input      [255:0] ig_data,
  input      [31:0]  ig_strb,
  input      [63:0]  ig_hdr,

  input      [7:0]   pc_credit,

  output reg [7:0]   bus_valid,
  output reg         bus_last,
  output reg [255:0] bus_data,
  output reg [31:0]  bus_strb,
  output reg [30:0]  bus_addr,
  output reg [6:0]   bus_attr,

  output reg         err_header
);

  reg [255:0] entry_data [0:1];
  reg [31:0]  entry_strb [0:1];
  reg [33:0]  entry_line [0:1];
  reg [6:0]   entry_attr [0:1];
  reg [1:0]   entry_last;
  reg         write_pointer;
  reg         read_pointer;
  reg [1:0]   fill;
  reg         second_beat;
  reg [2:0]   bus_slice;
  reg [5:0]   credit [0:7];
  reg         all_credit;

  wire       accept;
  wire       skid_valid;
  wire       skid_last;
  wire [2:0] skid_slice;
  wire [7:0] has_credit;
  wire [7:0] credit_left;
  wire       move_skid;
  wire       move_input;
  wire       move;
  wire       move_last;
  wire [2:0] move_slice;
  wire       skid_push;
  wire [1:0] fill_next;
  wire       header_bad;

  assign accept = ig_valid & ig_ready;

  // head selection
  // The arriving beat skips the buffer only on a registered condition. ig_valid
  // then meets a single gate before the port register enables.
  assign skid_valid = (fill != 2'd0);
  assign skid_last = entry_last[read_pointer];
  assign skid_slice = entry_line[read_pointer][2:0];
  assign move_skid = skid_valid & (skid_last | has_credit[skid_slice]);
  assign move_input = ~skid_valid & accept & (second_beat | all_credit);
  assign move = move_skid | move_input;
  assign move_last = skid_valid ? skid_last : second_beat;
  assign move_slice = skid_valid ? skid_slice : ig_hdr[8:6];

  // skid buffer
  assign skid_push = accept & ~move_input;
  assign fill_next = fill + {1'b0, skid_push} - {1'b0, move_skid};

  always @(posedge clk) begin
    if (skid_push) begin
      entry_data[write_pointer] <= ig_data;
      entry_strb[write_pointer] <= ig_strb;
      entry_last[write_pointer] <= second_beat;
    end
  end

  always @(posedge clk) begin
    if (skid_push && !second_beat) begin
      entry_line[write_pointer] <= ig_hdr[39:6];
      entry_attr[write_pointer] <= ig_hdr[46:40];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
      second_beat <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ skid_push;
      read_pointer <= read_pointer ^ move_skid;
      fill <= fill_next;
      second_beat <= second_beat ^ accept;
    end
  end

  // registered ready
  always @(posedge clk) begin
    if (!rst_n)
      ig_ready <= 1'b0;
    else
      ig_ready <= ports_open & (fill_next != 2'd2);
  end

  // header check
  assign header_bad = (ig_hdr[5:0] != 6'd0) | (ig_hdr[63:47] != 17'd0);

  always @(posedge clk) begin
    if (!rst_n)
      err_header <= 1'b0;
    else
      err_header <= accept & ~second_beat & header_bad;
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

  // slice credits
  // A credit is taken from the port register one edge after the move. The next
  // beat 0 moves two edges later at the earliest and sees the new count.
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_credit
      wire       taken;
      wire [5:0] credit_up;
      wire [5:0] credit_down;

      assign taken = bus_valid[s] & ~bus_last;
      assign credit_up = credit[s] + 6'd1;
      assign credit_down = credit[s] - 6'd1;
      assign has_credit[s] = (credit[s] != 6'd0);
      assign credit_left[s] = (credit[s] > 6'd1) | pc_credit[s] | (has_credit[s] & ~taken);

      always @(posedge clk) begin
        if (!rst_n)
          credit[s] <= 6'd32;
        else if (pc_credit[s] && !taken)
          credit[s] <= credit_up;
        else if (taken && !pc_credit[s])
          credit[s] <= credit_down;
      end

      always @(posedge clk) begin
        if (rst_n && checks_live)
          assert (!(pc_credit[s] && credit[s] == 6'd32));
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      all_credit <= 1'b1;
    else
      all_credit <= (credit_left == 8'hff);
  end

  // port register
  always @(posedge clk) begin
    if (!rst_n)
      bus_valid <= 8'd0;
    else if (move)
      bus_valid <= 8'd1 << (move_last ? bus_slice : move_slice);
    else
      bus_valid <= 8'd0;
  end

  always @(posedge clk) begin
    if (move) begin
      bus_last <= move_last;
      bus_data <= skid_valid ? entry_data[read_pointer] : ig_data;
      bus_strb <= skid_valid ? entry_strb[read_pointer] : ig_strb;
    end
  end

  always @(posedge clk) begin
    if (move && !move_last) begin
      bus_slice <= move_slice;
      bus_addr <= skid_valid ? entry_line[read_pointer][33:3] : ig_hdr[39:9];
      bus_attr <= skid_valid ? entry_attr[read_pointer] : ig_hdr[46:40];
    end
  end

endmodule
