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

  // The data load in every cycle and count only with beat_valid, so ig_valid
  // reaches no clock gate
  always @(posedge clk_core) begin
    beat_data <= ig_data;
    beat_strb <= ig_strb;
    beat_info <= ig_last ? {24'd0, ig_attr} : ig_addr;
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

  // The slot at arrive_slot is written in every cycle, so the ig_ pins reach no
  // clock gate. It holds no waiting line, and only an arrival moves past it.
  always @(posedge clk_core)
    line_file[arrive_slot] <= ig_addr;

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

  // The data does not wait for the start decision. The select is written as gates,
  // so that the decision reaches the D pins and no clock gate.
  wire [30:0] following = more_waiting ? next_addr : ig_addr;
  wire        line_load = line_start | ~line_valid;
  wire [30:0] line_next = line_valid ? following : ig_addr;

  always @(posedge clk_core)
    line_addr <= (line_next & {31{line_load}}) | (line_addr & {31{~line_load}});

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
