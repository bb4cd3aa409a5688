// Ingress register, line address file and the write candidate
module iocu_slice_ingress (
  input  wire         clk_core,
  input  wire         rst_core_n,

  input  wire         ig_valid,
  input  wire         ig_last,
  input  wire [255:0] ig_data,
  input  wire [31:0]  ig_strb,
  input  wire [30:0]  ig_addr,
  input  wire [6:0]   ig_attr,

  output reg          beat_valid,
  output reg  [255:0] beat_data,
  output reg  [31:0]  beat_strb,
  output reg  [30:0]  beat_info,

  output reg          line_valid,
  output reg  [30:0]  line_addr,
  input  wire         line_start,
  output wire         work
);

  // Ingress register
  always @(posedge clk_core) begin
    if (!rst_core_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= ig_valid;
  end

  always @(posedge clk_core) begin
    if (ig_valid) begin
      beat_data <= ig_data;
      beat_strb <= ig_strb;
      beat_info <= ig_last ? {24'd0, ig_attr} : ig_addr;
    end
  end

  // Addresses of lines not yet looked up, by post slot
  reg  [30:0] line_file [0:31];
  reg  [4:0]  arrive_slot;
  reg  [4:0]  lookup_slot;

  // With the candidate valid, a second line waits unless the next arrival slot follows
  // the candidate's own. All 32 slots waiting also reads as more than one.
  wire        arrival = ig_valid & ~ig_last;
  wire [4:0]  next_slot = lookup_slot + 5'd1;
  wire        more_waiting = line_valid & (arrive_slot != next_slot);
  wire [30:0] next_addr = line_file[next_slot];

  always @(posedge clk_core) begin
    if (arrival)
      line_file[arrive_slot] <= ig_addr;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      arrive_slot <= 5'd0;
      lookup_slot <= 5'd0;
    end else begin
      if (arrival)
        arrive_slot <= arrive_slot + 5'd1;
      if (line_start)
        lookup_slot <= next_slot;
    end
  end

  // Write candidate, the oldest line not yet looked up. A line that finds no older one
  // waiting is taken straight from the port, so its lookup can start in the next cycle.
  wire from_file = line_start & more_waiting;
  wire from_port = arrival & (line_start ? ~more_waiting : ~line_valid);

  always @(posedge clk_core) begin
    if (!rst_core_n)
      line_valid <= 1'b0;
    else if (line_start | ~line_valid)
      line_valid <= from_file | from_port;
  end

  // The start decision only enables the register, and the data does not wait for it
  wire [30:0] following = more_waiting ? next_addr : ig_addr;

  always @(posedge clk_core) begin
    if (line_start | ~line_valid)
      line_addr <= line_valid ? following : ig_addr;
  end

  assign work = ig_valid | line_valid;

  // Assertions start after four edges of reset. From a random start the reset
  // stations hold random values for the first four edges, so rst_core_n can read
  // high over random state, or fall briefly while other units still run on it.
  // Once four edges have read low, no random high can follow.
  reg  [2:0] reset_edges = 3'd0;
  wire       checks_live = reset_edges[2];

  always @(posedge clk_core) begin
    if (!rst_core_n && !checks_live)
      reset_edges <= reset_edges + 3'd1;
  end

  // Checks
  always @(posedge clk_core) begin
    if (rst_core_n && checks_live && arrival)
      assert (!(line_valid && arrive_slot == lookup_slot));
  end

endmodule
