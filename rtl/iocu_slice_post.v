// Post buffer: beat queue, post RAM port, head-ready and the output register
//
// The post data RAM has one port, and the two reads of a send always take it. A beat from
// the ingress register is written at the next edge without a read, and otherwise waits in
// a queue of four beats that drains in order. Head-ready needs the head line looked up with
// nothing pending, both of its beats written, and room in the queue for every beat that can
// still arrive before a send decided now would release the port.
module iocu_slice_post (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire [2:0]   slice_id,

  input  wire         beat_valid,
  input  wire [255:0] beat_data,
  input  wire [31:0]  beat_strb,
  input  wire [30:0]  beat_info,

  input  wire         snd_valid,
  input  wire         done_first,
  input  wire         done_second,
  output reg          rdy_head,
  output reg          pc_credit,

  output reg          ob_valid,
  output reg          ob_last,
  output reg  [255:0] ob_data,
  output reg  [31:0]  ob_strb,
  output reg  [30:0]  ob_info,
  output reg  [2:0]   ob_slice,
  output wire         work
);

  // Beat queue
  reg  [318:0] queue_slot [0:3];
  reg  [2:0]   queue_head;
  reg  [2:0]   queue_tail;

  // Send reads
  reg          second_due;
  reg  [4:0]   second_slot;
  reg  [5:0]   send_line;
  reg  [6:0]   write_beat;
  reg          read_done;
  reg          read_second;

  wire         read_now = snd_valid | second_due;
  wire [2:0]   queue_count = queue_tail - queue_head;
  reg          queued;
  wire         write_now = (beat_valid | queued) & ~read_now;
  wire         push = beat_valid & (read_now | queued);
  wire         pop = write_now & queued;
  wire [318:0] queue_word = queue_slot[queue_head[1:0]];
  wire [318:0] beat_word = {beat_data, beat_strb, beat_info};
  wire [318:0] write_word = queued ? queue_word : beat_word;

  wire [5:0] read_addr = second_due ? {second_slot, 1'b1} : {send_line[4:0], 1'b0};
  wire [5:0] port_addr = read_now ? read_addr : write_beat[5:0];

  // Every beat is written at the tail, so snd_valid reaches no clock gate. A beat
  // that is not pushed finds the queue empty, and a full queue pops its head to
  // the RAM at the edge that writes the tail.
  always @(posedge clk_core) begin
    if (beat_valid)
      queue_slot[queue_tail[1:0]] <= beat_word;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 3'd1;
      if (pop)
        queue_head <= queue_head + 3'd1;
    end
  end

  // Post RAMs
  wire [255:0] read_data;
  wire [63:0]  read_meta;

  iocu_sram_post u_post_data (
    .clk    (clk_core),
    .enable (read_now | write_now),
    .write  (write_now),
    .addr   (port_addr),
    .wdata  (write_word[318:63]),
    .rdata  (read_data)
  );

  iocu_sram_meta u_post_meta (
    .clk          (clk_core),
    .read_enable  (read_now),
    .read_addr    (read_addr),
    .rdata        (read_meta),
    .write_enable (write_now),
    .write_addr   (write_beat[5:0]),
    .wdata        ({write_word[62:31], 1'b0, write_word[30:0]})
  );

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      second_due <= 1'b0;
      send_line <= 6'd0;
      write_beat <= 7'd0;
      read_done <= 1'b0;
      read_second <= 1'b0;
      pc_credit <= 1'b0;
    end else begin
      second_due <= snd_valid;
      send_line <= send_line + {5'd0, snd_valid};
      if (write_now)
        write_beat <= write_beat + 7'd1;
      read_done <= read_now;
      read_second <= second_due;
      pc_credit <= second_due;
    end
  end

  always @(posedge clk_core) begin
    if (snd_valid)
      second_slot <= send_line[4:0];
  end

  // Head-ready, worked out for both values of snd_valid, which arrives late. The final
  // select is written as gates because a multiplexer there lets synthesis share the two
  // lookups of the write order behind snd_valid.
  wire       idle_write = (beat_valid | queued) & ~second_due;
  wire       idle_push = beat_valid & (second_due | queued);
  wire       idle_pop = idle_write & queued;
  wire [5:0] idle_lines = write_beat[6:1] + {5'd0, idle_write & write_beat[0]};
  wire [2:0] idle_queue = queue_count + {2'd0, idle_push} - {2'd0, idle_pop};
  wire [2:0] send_queue = queue_count + {2'd0, beat_valid};
  wire [5:0] send_next = send_line + 6'd1;

  // The queue after this edge, with one more beat for a second read still due, must hold
  // at most two beats. Later reads can then add at most two before the port is free.
  wire idle_ready = (idle_lines != send_line) & done_first & (idle_queue <= 3'd2);
  wire send_ready = (write_beat[6:1] != send_next) & done_second & (send_queue <= 3'd1);

  wire [2:0] queue_next = queue_count + {2'd0, push} - {2'd0, pop};

  // The queue's empty flag has a register of its own, because it selects all 319
  // bits of the post RAMs' write word. Decoded from the pointers, it left the path
  // to the data RAM's inputs 8.4 ps short at sign-off (release-1).
  always @(posedge clk_core) begin
    if (!rst_core_n)
      queued <= 1'b0;
    else
      queued <= (queue_next != 3'd0);
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      rdy_head <= 1'b0;
    else
      rdy_head <= (snd_valid & send_ready) | (~snd_valid & idle_ready);
  end

  // Output register, zero when idle. The data bits take no reset. A flop that resets to 1
  // clears them at every edge of a reset and at the first edge after it, which keeps the
  // reset tree off 319 flops.
  reg ob_clear;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      ob_clear <= 1'b1;
    else
      ob_clear <= 1'b0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ob_valid <= 1'b0;
      ob_last <= 1'b0;
      ob_slice <= 3'd0;
    end else if (read_done | ob_valid) begin
      ob_valid <= read_done;
      ob_last <= read_done & read_second;
      ob_slice <= slice_id & {3{read_done}};
    end
  end

  always @(posedge clk_core) begin
    if (read_done | ob_valid | ob_clear) begin
      ob_data <= read_data & {256{read_done}};
      ob_strb <= read_meta[63:32] & {32{read_done}};
      ob_info <= read_meta[30:0] & {31{read_done}};
    end
  end

  assign work = queued | beat_valid | read_now | read_done;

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
    if (rst_core_n && checks_live)
      assert (queue_next <= 3'd4);
    if (rst_core_n && checks_live)
      assert (queued == (queue_tail != queue_head));
    if (rst_core_n && checks_live)
      assert (!(read_now && write_now));
    if (rst_core_n && checks_live && snd_valid)
      assert (!second_due);
  end

endmodule
