// Core port: notice routing, invalidate arbiters and acknowledgment routing
//
// Each core's notice is captured from the pins and sent to the slice that owns its
// line, one notice per slice per cycle, with the cores taken in round robin.
// cpu_nt_ready pulses when that slice reports the notice applied.
// Invalidate requests are registered in the north band, and each core's arbiter
// picks among the slices that request it. A queue of slice numbers for each core
// routes the acknowledgments back in issue order.
module iocu_core_port (
  input              clk,
  input              rst_n,
  input              ports_open,

  input      [7:0]   cpu_nt_valid,
  output reg [7:0]   cpu_nt_ready,
  input      [319:0] cpu_nt_data,
  output reg [7:0]   cpu_inv_valid,
  input      [7:0]   cpu_inv_ready,
  output     [287:0] cpu_inv_data,
  input      [7:0]   cpu_ack_valid,
  output     [7:0]   cpu_ack_ready,

  output reg [7:0]   nt_valid,
  output reg [23:0]  nt_core,
  output reg [7:0]   nt_evict,
  output reg [247:0] nt_addr,
  input      [7:0]   ntd_valid,
  input      [23:0]  ntd_core,

  input      [63:0]  ir_mask,
  input      [247:0] ir_addr,
  input      [15:0]  ir_kind,
  output reg [63:0]  irt_accept,
  output reg [63:0]  ack_valid,
  output     [7:0]   wake_next,

  output reg         err_notice
);

  genvar c;
  genvar s;

  wire [7:0]  nt_valid_next;
  wire [63:0] ack_valid_next;

  // notice capture, one register per core
  reg  [7:0]  notice_seen;
  reg  [7:0]  notice_held;
  reg  [7:0]  notice_routed;
  reg  [33:0] notice_line [0:7];
  reg  [7:0]  notice_evict;
  reg  [4:0]  notice_reserved [0:7];
  wire [7:0]  notice_bad;
  wire [7:0]  notice_load;
  wire [7:0]  notice_capture;
  wire [7:0]  notice_granted;
  wire [7:0]  notice_done;
  wire [63:0] route_request;
  wire [63:0] route_grant;

  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_notice
      wire [39:0] data;
      wire [7:0]  granted_by_slice;
      wire [7:0]  done_by_slice;

      assign data = cpu_nt_data[40*c +: 40];

      // The notice registers load while the slot is free and the valid was high at
      // the edge before, so their enable comes from registers and stays off when
      // no notice is presented. The notice is held only if its valid is still
      // high, because a core in reset drops it without a transfer.
      always @(posedge clk) begin
        notice_seen[c] <= cpu_nt_valid[c];
      end

      assign notice_load[c] = ports_open & notice_seen[c] & ~notice_held[c] & ~notice_routed[c] & ~cpu_nt_ready[c];
      assign notice_capture[c] = notice_load[c] & cpu_nt_valid[c];

      always @(posedge clk) begin
        if (notice_load[c]) begin
          notice_line[c] <= data[39:6];
          notice_evict[c] <= data[0];
          notice_reserved[c] <= data[5:1];
        end
      end

      assign notice_bad[c] = (notice_reserved[c] != 5'd0);

      for (s = 0; s < 8; s = s + 1) begin : gen_slice
        assign route_request[8*s + c] = notice_held[c] & (notice_line[c][2:0] == s);
        assign granted_by_slice[s] = route_grant[8*s + c];
        assign done_by_slice[s] = ntd_valid[s] & (ntd_core[3*s +: 3] == c);
      end

      assign notice_granted[c] = (granted_by_slice != 8'd0);
      assign notice_done[c] = (done_by_slice != 8'd0);

      always @(posedge clk) begin
        if (!rst_n) begin
          notice_held[c] <= 1'b0;
          notice_routed[c] <= 1'b0;
          cpu_nt_ready[c] <= 1'b0;
        end else begin
          notice_held[c] <= notice_capture[c] | (notice_held[c] & ~notice_granted[c]);
          notice_routed[c] <= (notice_held[c] & notice_granted[c]) | (notice_routed[c] & ~notice_done[c]);
          cpu_nt_ready[c] <= ports_open & notice_done[c];
        end
      end
    end
  endgenerate

  // A nonzero reserved field is reported when the held notice is routed, not at
  // its capture, to keep the late notice data out of the error logic. The field
  // is kept whole for the same reason.
  always @(posedge clk) begin
    if (!rst_n)
      err_notice <= 1'b0;
    else
      err_notice <= ((notice_held & notice_granted & notice_bad) != 8'd0);
  end

  // notice routing, one arbiter per slice
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_route
      wire [7:0]  request;
      wire [7:0]  grant;
      wire [2:0]  grant_index;
      reg  [30:0] chosen_addr;
      reg         chosen_evict;
      integer     k;

      assign request = route_request[8*s +: 8];
      assign route_grant[8*s +: 8] = grant;

      iocu_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (request),
        .advance     (request != 8'd0),
        .grant       (grant),
        .grant_index (grant_index)
      );

      always @(*) begin
        chosen_addr = 31'd0;
        chosen_evict = 1'b0;
        for (k = 0; k < 8; k = k + 1) begin
          chosen_addr = chosen_addr | ({31{grant[k]}} & notice_line[k][33:3]);
          chosen_evict = chosen_evict | (grant[k] & notice_evict[k]);
        end
      end

      assign nt_valid_next[s] = rst_n & (request != 8'd0);

      always @(posedge clk) begin
        nt_valid[s] <= nt_valid_next[s];
      end

      always @(posedge clk) begin
        if (request != 8'd0) begin
          nt_core[3*s +: 3] <= grant_index;
          nt_evict[s] <= chosen_evict;
          nt_addr[31*s +: 31] <= chosen_addr;
        end
      end
    end
  endgenerate

  // invalidate stage, one request per slice
  // The stage takes a slice's request whole whenever it is empty and answers with
  // irt_accept, and each core's part leaves it when that core's output register
  // loads it. The slice can then offer its next request while this one waits.
  reg  [63:0]  stage_mask;
  reg  [247:0] stage_addr;
  reg  [15:0]  stage_kind;
  wire [7:0]   stage_empty;
  wire [63:0]  stage_sent;

  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_stage
      assign stage_empty[s] = (stage_mask[8*s +: 8] == 8'd0);

      always @(posedge clk) begin
        if (!rst_n) begin
          stage_mask[8*s +: 8] <= 8'd0;
          irt_accept[8*s +: 8] <= 8'd0;
        end else begin
          stage_mask[8*s +: 8] <= stage_empty[s] ? ir_mask[8*s +: 8] : stage_mask[8*s +: 8] & ~stage_sent[8*s +: 8];
          irt_accept[8*s +: 8] <= {8{stage_empty[s]}} & ir_mask[8*s +: 8];
        end
      end

      // The address and kind load while the stage is empty, so their clock gate sees
      // registers only and not the slice's late ir_mask. A slice changes them only at
      // the load of a new request, after the stage has taken the last one.
      always @(posedge clk) begin
        if (stage_empty[s]) begin
          stage_addr[31*s +: 31] <= ir_addr[31*s +: 31];
          stage_kind[2*s +: 2] <= ir_kind[2*s +: 2];
        end
      end
    end
  endgenerate

  // invalidate arbiters and acknowledgment routing, one set per core
  reg  [35:0] inv_data [0:7];
  reg  [63:0] held_mask;
  reg  [63:0] inv_sent;
  reg  [7:0]  ack_taken;
  reg         ack_ready;

  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_invalidate
      wire [7:0]  candidate;
      wire [7:0]  grant;
      wire [2:0]  grant_index;
      wire [7:0]  accepted_by_slice;
      wire        accepted;
      wire [2:0]  accepted_slice;
      wire        room;
      wire        offer;
      wire        load;
      wire        transfer;
      wire [2:0]  ack_slice;
      wire [4:0]  ack_count;
      reg  [30:0] chosen_addr;
      reg  [1:0]  chosen_kind;
      integer     k;

      for (s = 0; s < 8; s = s + 1) begin : gen_candidate
        assign candidate[s] = stage_mask[8*s + c];
        assign stage_sent[8*s + c] = load & grant[s];
        assign accepted_by_slice[s] = inv_sent[8*s + c];
      end

      iocu_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (candidate),
        .advance     (load),
        .grant       (grant),
        .grant_index (grant_index)
      );

      always @(*) begin
        chosen_addr = 31'd0;
        chosen_kind = 2'd0;
        for (k = 0; k < 8; k = k + 1) begin
          chosen_addr = chosen_addr | ({31{grant[k]}} & stage_addr[31*k +: 31]);
          chosen_kind = chosen_kind | ({2{grant[k]}} & stage_kind[2*k +: 2]);
        end
      end

      // The transfer is registered before it pushes the order FIFO, since
      // cpu_inv_ready arrives 550 ps into the cycle.
      assign accepted = (accepted_by_slice != 8'd0);
      assign accepted_slice[0] = accepted_by_slice[1] | accepted_by_slice[3] | accepted_by_slice[5] | accepted_by_slice[7];
      assign accepted_slice[1] = accepted_by_slice[2] | accepted_by_slice[3] | accepted_by_slice[6] | accepted_by_slice[7];
      assign accepted_slice[2] = accepted_by_slice[4] | accepted_by_slice[5] | accepted_by_slice[6] | accepted_by_slice[7];

      // Room counts the accepted invalidate that is not yet queued and the one in
      // the output register. A request is offered only if its acknowledgment can
      // still be queued when it is accepted.
      assign room = ({1'b0, ack_count} + {5'd0, accepted} + {5'd0, cpu_inv_valid[c]}) < 6'd16;
      assign offer = ports_open & room & (candidate != 8'd0);
      assign transfer = cpu_inv_valid[c] & cpu_inv_ready[c];

      // The output register is loaded only while it is empty, so the arbiter and
      // the load see registered state alone, and cpu_inv_ready reaches only the
      // valid and the acceptance pulses. A core then takes at most one invalidate
      // every two cycles.
      assign load = offer & ~cpu_inv_valid[c];

      always @(posedge clk) begin
        if (!rst_n)
          cpu_inv_valid[c] <= 1'b0;
        else
          cpu_inv_valid[c] <= load | (ports_open & cpu_inv_valid[c] & ~cpu_inv_ready[c]);
      end

      always @(posedge clk) begin
        if (load) begin
          inv_data[c] <= {chosen_kind, chosen_addr, grant_index};
          held_mask[8*c +: 8] <= grant;
        end
      end

      assign cpu_inv_data[36*c +: 36] = inv_data[c];

      for (s = 0; s < 8; s = s + 1) begin : gen_sent
        always @(posedge clk) begin
          if (!rst_n)
            inv_sent[8*s + c] <= 1'b0;
          else
            inv_sent[8*s + c] <= transfer & held_mask[8*c + s];
        end
      end

      // acknowledgment routing
      // Acknowledgments are registered before the order FIFO, since cpu_ack_valid
      // arrives 550 ps into the cycle. Pushes wait one edge as well, so an
      // invalidate accepted at the edge of an acknowledgment still queues behind
      // the entry that the acknowledgment answers.
      always @(posedge clk) begin
        if (!rst_n)
          ack_taken[c] <= 1'b0;
        else
          ack_taken[c] <= cpu_ack_valid[c] & ack_ready;
      end

      iocu_fifo #(
        .WIDTH (3),
        .DEPTH (16)
      ) u_ack_order (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (accepted),
        .push_data (accepted_slice),
        .pop       (ack_taken[c]),
        .head      (ack_slice),
        .empty     (),
        .empty_copy (),
        .count     (ack_count)
      );

      for (s = 0; s < 8; s = s + 1) begin : gen_ack
        assign ack_valid_next[8*s + c] = rst_n & ack_taken[c] & (ack_slice == s);

        always @(posedge clk) begin
          ack_valid[8*s + c] <= ack_valid_next[8*s + c];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      ack_ready <= 1'b0;
    else
      ack_ready <= ports_open;
  end

  assign cpu_ack_ready = {8{ack_ready}};

  // Next state of each slice's notice and acknowledgment inputs, for its wake
  // register at the clock gate
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_wake
      assign wake_next[s] = nt_valid_next[s] | (ack_valid_next[8*s +: 8] != 8'd0);
    end
  endgenerate

endmodule
