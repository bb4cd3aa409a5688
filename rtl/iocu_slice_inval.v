// Invalidate requests and acknowledgment tracking
//
// Requests wait in creation order as AMT indices. The head is loaded into ir_mask with the
// entry's pending cores. The core port takes the whole request into its stage and answers
// with irt_accept, and the next request is loaded at the edge that clears the mask, so a
// slice can offer one request every two cycles. One edge after the load we push the index
// into the acknowledgment FIFO of every core in the mask, so each acknowledgment clears its
// core's bit in the oldest entry that core still owes. No core can accept before that edge,
// so the mask is still whole when it is pushed.
module iocu_slice_inval #(
  parameter AMT_DEPTH   = 16,
  parameter INDEX_WIDTH = 4,
  parameter COUNT_WIDTH = 5
) (
  input  wire                    clk_core,
  input  wire                    rst_core_n,

  input  wire                    request_valid,
  input  wire [1:0]              request_kind,
  input  wire [INDEX_WIDTH-1:0]  request_index,
  input  wire [AMT_DEPTH*8-1:0]  amt_pending_flat,
  input  wire [AMT_DEPTH*31-1:0] amt_addr_flat,

  input  wire [7:0]              irt_accept,
  input  wire [7:0]              ack_valid,
  output reg  [7:0]              ir_mask,
  output wire [30:0]             ir_addr,
  output reg  [1:0]              ir_kind,
  output wire [AMT_DEPTH*8-1:0]  ack_clear,
  output wire                    work
);

  localparam integer LAST = AMT_DEPTH - 1;
  localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST[INDEX_WIDTH-1:0];

  function automatic [INDEX_WIDTH-1:0] next_index;
    input [INDEX_WIDTH-1:0] index;
    begin
      if (index == LAST_INDEX)
        next_index = {INDEX_WIDTH{1'b0}};
      else
        next_index = index + 1'b1;
    end
  endfunction

  // Request queue
  reg [INDEX_WIDTH+1:0] request_slot [0:AMT_DEPTH-1];
  reg [INDEX_WIDTH-1:0] request_head;
  reg [INDEX_WIDTH-1:0] request_tail;
  reg [COUNT_WIDTH-1:0] request_count;

  // The next request is loaded at the edge that clears the mask. The head and the count
  // move one edge later, at the push, so irt_accept reaches only ir_mask, ir_kind, the
  // address select and push_due, and no clock gate.
  reg                    push_due;
  wire [7:0]             mask_left = ir_mask & ~irt_accept;
  wire                   load = (mask_left == 8'd0) & (request_count != 0) & ~push_due;
  wire [INDEX_WIDTH+1:0] head_entry = request_slot[request_head];
  wire [INDEX_WIDTH-1:0] load_index = head_entry[INDEX_WIDTH-1:0];
  wire [7:0]             load_mask = amt_pending_flat[8*load_index +: 8];
  wire [30:0]            head_addr = amt_addr_flat[31*load_index +: 31];

  always @(posedge clk_core) begin
    if (request_valid)
      request_slot[request_tail] <= {request_kind, request_index};
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_head <= {INDEX_WIDTH{1'b0}};
      request_tail <= {INDEX_WIDTH{1'b0}};
      request_count <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (request_valid)
        request_tail <= next_index(request_tail);
      if (push_due)
        request_head <= next_index(request_head);
      if (request_valid & ~push_due)
        request_count <= request_count + 1'b1;
      else if (~request_valid & push_due)
        request_count <= request_count - 1'b1;
    end
  end

  // Request to the core port
  // No enable, so irt_accept reaches no clock gate
  always @(posedge clk_core) begin
    if (!rst_core_n)
      ir_mask <= 8'd0;
    else if (load)
      ir_mask <= load_mask;
    else
      ir_mask <= mask_left;
  end

  // Acknowledgment FIFO push, one edge after the load
  always @(posedge clk_core) begin
    if (!rst_core_n)
      push_due <= 1'b0;
    else
      push_due <= load;
  end

  // The kind takes no reset and counts only with ir_mask
  always @(posedge clk_core) begin
    if (load)
      ir_kind <= head_entry[INDEX_WIDTH+1:INDEX_WIDTH];
  end

  // Address, from two registers that take turns
  // The register that is not on ir_addr follows the head's AMT address in every cycle,
  // so it holds the next request's address by the edge that loads it, and the load only
  // flips the select. The select is written without an enable, which keeps irt_accept
  // off the banks' clock gates.
  reg        address_select;
  reg [30:0] address_first;
  reg [30:0] address_second;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      address_select <= 1'b0;
    else
      address_select <= address_select ^ load;
  end

  always @(posedge clk_core) begin
    if (address_select)
      address_first <= head_addr;
  end

  always @(posedge clk_core) begin
    if (!address_select)
      address_second <= head_addr;
  end

  assign ir_addr = address_select ? address_second : address_first;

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

  // Acknowledgment FIFO of each core
  genvar c;
  genvar i;
  generate
    for (c = 0; c < 8; c = c + 1) begin : core
      reg [INDEX_WIDTH-1:0] slot [0:AMT_DEPTH-1];
      reg [INDEX_WIDTH-1:0] head;
      reg [INDEX_WIDTH-1:0] tail;
      reg [COUNT_WIDTH-1:0] count;

      wire                   push = push_due & ir_mask[c];
      wire                   pop = ack_valid[c];
      wire [INDEX_WIDTH-1:0] owed = slot[head];

      always @(posedge clk_core) begin
        if (push)
          slot[tail] <= load_index;
      end

      always @(posedge clk_core) begin
        if (!rst_core_n) begin
          head <= {INDEX_WIDTH{1'b0}};
          tail <= {INDEX_WIDTH{1'b0}};
          count <= {COUNT_WIDTH{1'b0}};
        end else begin
          if (push)
            tail <= next_index(tail);
          if (pop)
            head <= next_index(head);
          if (push & ~pop)
            count <= count + 1'b1;
          else if (~push & pop)
            count <= count - 1'b1;
        end
      end

      for (i = 0; i < AMT_DEPTH; i = i + 1) begin : entry
        assign ack_clear[8*i+c] = pop & (owed == i);
      end

      always @(posedge clk_core) begin
        if (rst_core_n && checks_live && pop)
          assert (count != 0);
        if (rst_core_n && checks_live && irt_accept[c])
          assert (ir_mask[c]);
      end
    end
  endgenerate

  assign work = (ir_mask != 8'd0) | (request_count != 0);

endmodule
