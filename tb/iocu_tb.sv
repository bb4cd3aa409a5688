// Self-checking testbench of iocu_top, from its interface specification

`timescale 1ns/1ps

module iocu_tb;

  import iocu_tb_pkg::*;
  import iocu_ref_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int MISS_LATENCY_LIMIT = 10;
  localparam int INVALIDATE_LATENCY_LIMIT = 10;

  // Cycles from the edge that first sees a notice's valid to the end of its first
  // filter compare, for a notice after an idle cycle, and from beat 0 of a line to
  // its lookup
  localparam int NOTICE_REACH_CYCLES = 6;
  localparam int LINE_REACH_CYCLES = 2;

  // clocks
  real period_ns;
  real ring_phase_ns;
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;

  // ingress
  logic ig_valid;
  logic ig_ready;
  logic [255:0] ig_data;
  logic [31:0] ig_strb;
  logic [63:0] ig_hdr;

  // AXI
  logic axi_awvalid;
  logic axi_awready;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;

  // cores
  logic [7:0] cpu_nt_valid;
  logic [7:0] cpu_nt_ready;
  logic [319:0] cpu_nt_data;
  logic [7:0] cpu_inv_valid;
  logic [7:0] cpu_inv_ready;
  logic [287:0] cpu_inv_data;
  logic [7:0] cpu_ack_valid;
  logic [7:0] cpu_ack_ready;

  // ring and scan
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  iocu_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .ig_valid       (ig_valid),
    .ig_ready       (ig_ready),
    .ig_data        (ig_data),
    .ig_strb        (ig_strb),
    .ig_hdr         (ig_hdr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .cpu_nt_valid   (cpu_nt_valid),
    .cpu_nt_ready   (cpu_nt_ready),
    .cpu_nt_data    (cpu_nt_data),
    .cpu_inv_valid  (cpu_inv_valid),
    .cpu_inv_ready  (cpu_inv_ready),
    .cpu_inv_data   (cpu_inv_data),
    .cpu_ack_valid  (cpu_ack_valid),
    .cpu_ack_ready  (cpu_ack_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  iocu_ingress_source u_ingress (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .ig_ready (ig_ready),
    .ig_valid (ig_valid),
    .ig_data  (ig_data),
    .ig_strb  (ig_strb),
    .ig_hdr   (ig_hdr)
  );

  iocu_axi_slave u_slave (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  for (genvar core = 0; core < 8; core++) begin : g_core
    iocu_core_model u_core (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .core_index (3'(core)),
      .nt_valid   (cpu_nt_valid[core]),
      .nt_ready   (cpu_nt_ready[core]),
      .nt_data    (cpu_nt_data[40*core +: 40]),
      .inv_valid  (cpu_inv_valid[core]),
      .inv_ready  (cpu_inv_ready[core]),
      .inv_data   (cpu_inv_data[36*core +: 36]),
      .ack_valid  (cpu_ack_valid[core]),
      .ack_ready  (cpu_ack_ready[core])
    );
  end

  iocu_ring_master u_ring (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  iocu_scoreboard u_scoreboard (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .ig_valid    (ig_valid),
    .ig_ready    (ig_ready),
    .ig_data     (ig_data),
    .ig_strb     (ig_strb),
    .ig_hdr      (ig_hdr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .cpu_nt_valid  (cpu_nt_valid),
    .cpu_nt_ready  (cpu_nt_ready),
    .cpu_nt_data   (cpu_nt_data),
    .cpu_inv_valid (cpu_inv_valid),
    .cpu_inv_ready (cpu_inv_ready),
    .cpu_inv_data  (cpu_inv_data),
    .cpu_ack_valid (cpu_ack_valid),
    .cpu_ack_ready (cpu_ack_ready)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The ring clock is offset so that its edges never meet the core's.
  initial begin
    ring_phase_ns = 0.3;
    clk_ring = 1'b0;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  random_source noise;
  string test;
  longint watchdog_ns;

  // run control

  task automatic finish_run();
    if (golden.pending_lines() != 0 && error_count == 0)
      $display("note: %0d lines still in flight at the end", golden.pending_lines());
    $display("lines in %0d, lines out %0d, invalidates %0d, answers %0d, notices %0d",
             golden.lines_in, golden.lines_out, golden.invalidates, golden.answers, notices_done);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    while (!ports_open) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400) begin
        fail("the ports never opened after the core reset");
        finish_run();
      end
    end
  endtask

  // The reset pin is asynchronous, so it is moved a little after an edge.
  task automatic core_reset(int cycles, real offset_ns);
    @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b0;
    trace("core reset asserted");
    repeat (cycles) @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b1;
    trace("core reset released");
  endtask

  task automatic ring_reset(int cycles, real offset_ns);
    @(posedge clk_ring);
    #(offset_ns);
    rst_ring_n = 1'b0;
    golden.ring_reset_start(now_ns());
    trace("ring reset asserted");
    repeat (cycles) @(posedge clk_ring);
    #(offset_ns);
    rst_ring_n = 1'b1;
    golden.ring_reset_end(now_ns());
    trace("ring reset released");
  endtask

  // Wait until every line has had its response and every core is quiet. The
  // models update at the same edge as this check, so quiet must hold for a
  // few edges in a row.
  task automatic drain(int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 3) begin
      @(posedge clk_core);
      if (ingress_queue.size() > 0 || ingress_active || golden.pending_lines() > 0 || core_busy())
        quiet = 0;
      else
        quiet++;
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress: %0d lines in flight, %0d queued, cores busy %0d after %0d cycles",
                       golden.pending_lines(), ingress_queue.size(), core_busy(), limit));
        finish_run();
      end
    end
  endtask

  function automatic logic core_busy();
    for (int core = 0; core < 8; core++)
      if (core_outstanding[core] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // stimulus

  function automatic logic [33:0] line_at(int slice, int set, int tag);
    return {23'(tag), 8'(set), 3'(slice)};
  endfunction

  function automatic ingress_line_t make_line(logic [33:0] line, int strobe_mode);
    ingress_line_t entry;
    entry.header = {17'd0, 3'(noise.next()), 4'(noise.next()), line, 6'd0};
    entry.data0 = noise.wide();
    entry.data1 = noise.wide();
    entry.strb0 = 32'hFFFF_FFFF;
    entry.strb1 = 32'hFFFF_FFFF;
    if (strobe_mode == 1) begin
      int pick;
      pick = noise.range(0, 9);
      if (pick < 2) begin
        entry.strb0 = noise.next();
        entry.strb1 = noise.next();
      end else if (pick == 2) begin
        entry.strb0 = 32'd0;
        entry.strb1 = noise.next();
      end else if (pick == 3) begin
        entry.strb0 = noise.next();
        entry.strb1 = 32'd0;
      end else if (pick == 4) begin
        entry.strb0 = 32'd0;
        entry.strb1 = 32'd0;
      end
    end
    entry.beat_gap = 8'd0;
    entry.line_gap = 8'd0;
    return entry;
  endfunction

  task automatic send(logic [33:0] line);
    queue_line(make_line(line, 1));
  endtask

  task automatic command(int core, logic [33:0] line, logic evict, logic store);
    core_command_t entry;
    entry.line = line;
    entry.evict = evict;
    entry.store = store;
    entry.raw = 1'b0;
    entry.reserved = 5'd0;
    core_commands[core].push_back(entry);
  endtask

  task automatic raw_notice(int core, logic [33:0] line, logic evict, logic [4:0] reserved);
    core_command_t entry;
    entry.line = line;
    entry.evict = evict;
    entry.store = 1'b0;
    entry.raw = 1'b1;
    entry.reserved = reserved;
    core_commands[core].push_back(entry);
  endtask

  // Fill a line in one core and wait until the core holds it
  task automatic fill_and_wait(int core, logic [33:0] line, logic store);
    int waited;
    command(core, line, 1'b0, store);
    waited = 0;
    while (!(state_of(core, line) == LINE_VALID || state_of(core, line) == LINE_DIRTY)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("core %0d never completed its fill of %h", core, {line, 6'd0}));
        finish_run();
      end
    end
  endtask

  task automatic wait_state(int core, logic [33:0] line, logic [2:0] value, int limit);
    int waited;
    waited = 0;
    while (state_of(core, line) != value) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("core %0d never reached state %0d for %h", core, value, {line, 6'd0}));
        finish_run();
      end
    end
  endtask

  // Wait until every accepted line has its AW and both W beats through
  task automatic wait_until_sent(int limit);
    int waited;
    waited = 0;
    wait_cycles(3);
    while (ingress_queue.size() > 0 || ingress_active || !golden.all_sent()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("lines were not sent");
        finish_run();
      end
    end
  endtask

  // Wait until the ingress queue is down to depth lines
  task automatic wait_room(int depth);
    int waited;
    waited = 0;
    while (ingress_queue.size() > depth) begin
      @(posedge clk_core);
      waited++;
      if (waited > 5000) begin
        fail("ingress took no line for 5000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(longint count);
    int waited;
    waited = 0;
    while (ingress_lines_accepted < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > 5000) begin
        fail("ingress took no line for 5000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic wait_quiet(int cycles);
    drain(20000);
    wait_cycles(cycles);
  endtask

  // ring access

  task automatic ring_send(logic [31:0] header, logic [31:0] data);
    ring_frame_t frame;
    frame.header = header;
    frame.data = data;
    frame.gap = 4'(noise.range(0, 2));
    ring_queue.push_back(frame);
  endtask

  task automatic ring_wait_idle();
    int waited;
    waited = 0;
    while (ring_queue.size() > 0) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 2000) begin
        fail("ring frames never left the queue");
        finish_run();
      end
    end
    wait_ring_cycles(6);
  endtask

  task automatic ring_write(logic [7:0] index, logic [31:0] value);
    ring_send({8'h1C, 8'h80, 8'h00, index}, value);
    ring_wait_idle();
  endtask

  task automatic ring_read(logic [7:0] index, output logic [31:0] value);
    int previous;
    previous = ring_results.size();
    ring_send({8'h1C, 8'h00, 8'h00, index}, noise.next());
    ring_wait_idle();
    if (ring_results.size() <= previous) begin
      fail($sformatf("ring read of register %0d never returned", index));
      value = 32'hDEAD_BEEF;
    end else begin
      value = ring_results[ring_results.size() - 1].data;
    end
  endtask

  task automatic wait_ns(real duration);
    #(duration);
    @(posedge clk_core);
  endtask

  // Workload accounting
  // Every cycle of the workload window without a W transfer is charged to the
  // line whose first W beat comes next. When that line waited for answers,
  // the cycles that an answer one cycle after its last invalidate would still
  // have cost go to the lookup, and the rest to the cores' answer time.

  // A line's first W beat comes 8 edges after its last answer at the earliest
  localparam int ANSWER_TO_W = 8;

  typedef struct {
    logic [33:0] line;
    longint accepted;
    logic rewrite;
  } account_line_t;

  logic account_on = 1'b0;
  logic account_beat_one = 1'b0;
  longint account_last_beat;
  account_line_t account_order[$];
  logic [33:0] account_unanswered [8][$];
  logic [33:0] account_awaiting_response[$];
  longint account_invalidated [logic [33:0]];
  longint account_answered [logic [33:0]];
  longint account_noticed [logic [33:0]];
  logic [3:0] account_notice_kind [logic [33:0]];
  longint account_responded [logic [33:0]];
  longint account_cores;
  longint account_lookup;
  longint account_other;
  longint account_answer_to_w;
  int account_stalls;
  int account_parked;

  function automatic void account_clear();
    account_last_beat = -1;
    account_cores = 0;
    account_lookup = 0;
    account_other = 0;
    account_answer_to_w = -1;
    account_stalls = 0;
    account_parked = 0;
  endfunction

  function automatic void account_line(account_line_t entry, longint idle);
    longint needed;
    longint lookup;
    logic [33:0] line;
    logic answered;
    logic parked;
    line = entry.line;
    answered = account_answered.exists(line);
    if (answered && (account_answer_to_w < 0 || cycle - account_answered[line] < account_answer_to_w))
      account_answer_to_w = cycle - account_answered[line];
    if (idle <= 0)
      return;
    needed = cycle - idle;

    // A line written again while in flight, with a notice for it completed
    // after its beat 0, had its lookup held by that notice.
    parked = entry.rewrite && account_noticed.exists(line) && account_noticed[line] > entry.accepted;
    account_stalls++;
    if (parked)
      account_parked++;
    if (answered && cycle <= account_answered[line] + ANSWER_TO_W) begin
      lookup = account_invalidated[line] + 1 + ANSWER_TO_W - needed;
      lookup = lookup < 0 ? 0 : (lookup > idle ? idle : lookup);
      account_lookup += lookup;
      account_cores += idle - lookup;
    end else begin
      account_other += idle;
    end

    if (account_stalls <= 40) begin
      string events;
      events = $sformatf("accepted %0d", entry.accepted - cycle);
      if (account_responded.exists(line))
        events = {events, $sformatf(", previous response %0d", account_responded[line] - cycle)};
      if (account_noticed.exists(line)) begin
        string kind;
        kind = account_notice_kind[line][0] ? "evict" : "fill";
        events = {events, $sformatf(", %s notice of core %0d done %0d", kind, account_notice_kind[line][3:1],
                                    account_noticed[line] - cycle)};
      end
      if (answered)
        events = {events, $sformatf(", last invalidate %0d, last answer %0d",
                                    account_invalidated[line] - cycle, account_answered[line] - cycle)};
      $display("stall of %0d cycles before %h (slice %0d%s): %s, relative to its first W beat",
               idle, {line, 6'd0}, line[2:0], entry.rewrite ? ", written again in flight" : "", events);
    end
  endfunction

  function automatic void account_report(longint idle);
    $display("workload idle W cycles %0d, %0d stalls (%0d behind a notice held by a write to the same line)",
             idle, account_stalls, account_parked);
    $display("workload idle W cycles by cause: %0d cores' answer time, %0d lookup before the invalidate, %0d other",
             account_cores, account_lookup, account_other);
    if (account_answer_to_w >= 0)
      $display("workload fewest cycles from an answer to its line's first W beat %0d", account_answer_to_w);
  endfunction

  // Acknowledgments are taken before the invalidates of the same edge, which
  // they never answer.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      account_beat_one <= 1'b0;
      account_order.delete();
      account_awaiting_response.delete();
      for (int core = 0; core < 8; core++)
        account_unanswered[core].delete();
      account_invalidated.delete();
      account_answered.delete();
      account_noticed.delete();
      account_notice_kind.delete();
      account_responded.delete();
    end else begin
      for (int core = 0; core < 8; core++)
        if (cpu_ack_valid[core] && cpu_ack_ready[core] && account_unanswered[core].size() > 0)
          account_answered[account_unanswered[core].pop_front()] = cycle;
      for (int core = 0; core < 8; core++)
        if (cpu_inv_valid[core] && cpu_inv_ready[core]) begin
          account_unanswered[core].push_back(cpu_inv_data[36*core +: 34]);
          account_invalidated[cpu_inv_data[36*core +: 34]] = cycle;
        end
      for (int core = 0; core < 8; core++)
        if (cpu_nt_valid[core] && cpu_nt_ready[core]) begin
          account_noticed[cpu_nt_data[40*core+6 +: 34]] = cycle;
          account_notice_kind[cpu_nt_data[40*core+6 +: 34]] = {3'(core), cpu_nt_data[40*core]};
        end

      if (ig_valid && ig_ready) begin
        if (!account_beat_one) begin
          account_line_t entry;
          entry.line = ig_hdr[39:6];
          entry.accepted = cycle;
          entry.rewrite = in_flight.exists(ig_hdr[39:6]) && in_flight[ig_hdr[39:6]] > 1;
          account_order.push_back(entry);
        end
        account_beat_one <= !account_beat_one;
      end

      // Invalidates of a line between two of its first W beats belong to the later write
      if (axi_wvalid && axi_wready) begin
        longint idle;
        idle = (account_on && account_last_beat >= 0) ? cycle - account_last_beat - 1 : 0;
        if (!axi_wlast && account_order.size() > 0) begin
          account_line_t entry;
          entry = account_order.pop_front();
          if (account_on)
            account_line(entry, idle);
          account_awaiting_response.push_back(entry.line);
          account_invalidated.delete(entry.line);
          account_answered.delete(entry.line);
          account_noticed.delete(entry.line);
        end else begin
          account_other += idle;
        end
        if (account_on)
          account_last_beat = cycle;
      end
      if (axi_bvalid && axi_bready && account_awaiting_response.size() > 0)
        account_responded[account_awaiting_response.pop_front()] = cycle;
    end
  end

  // Tests

  // Sustained stream of lines spread over the slices, with cores filling and
  // evicting lines of the same pool so that writes hit. A line is not written
  // again, and cores send no notice for it, while a write to it is in flight:
  // a notice parked there would hold a second write to the line out of the
  // filter until the first one's response, and its late lookup could not be
  // hidden.
  //
  // The window opens on a backlog: AXI is held while 64 lines enter, so
  // every slice holds about eight lines that have been looked up. Each
  // later hit is looked up when it arrives and waits behind that backlog,
  // about 128 cycles, which hides the cores' answers, as the interface's
  // hit-latency rule allows. The window runs from the first W beat after
  // AXI opens to the last W beat, with AXI never stalled inside it and each
  // response within 6 cycles. It also gives the activity for power.
  //
  // With +rewrite_in_flight, lines are written again while in flight and
  // cores send notices for them. This is a measurement only: the 2.0 limit
  // is not applied, and the idle W cycles are printed by what they waited for.
  task automatic test_workload(logic random_order);
    logic [33:0] pool[$];
    int backlog;
    int lines;
    int total;
    real cycles_per_line;
    int hits_before;
    int order[8];
    logic rewrite_in_flight;

    rewrite_in_flight = $test$plusargs("rewrite_in_flight");

    for (int index = 0; index < 512; index++)
      pool.push_back(line_at(index % 8, index / 8, 5));
    core_pool = pool;
    core_fill_percent = 20;
    core_store_percent = 20;
    core_evict_percent = 3;
    core_held_limit = 8;
    read_latency_min = 10;
    read_latency_max = 40;
    answer_delay_max = 4;
    avoid_in_flight = !rewrite_in_flight;
    core_auto = 1'b1;
    b_latency_min = 2;
    b_latency_max = 6;
    wait_cycles(400);

    // backlog with AXI held
    backlog = 64;
    lines = 1000;
    total = backlog + lines;
    aw_hold = 1'b1;
    w_hold = 1'b1;
    for (int index = 0; index < total; index++) begin
      int slice;
      if (random_order) begin
        if (index % 8 == 0) begin
          for (int position = 0; position < 8; position++)
            order[position] = position;
          for (int position = 7; position > 0; position--) begin
            int other;
            int keep;
            other = noise.range(0, position);
            keep = order[position];
            order[position] = order[other];
            order[other] = keep;
          end
        end
        slice = order[index % 8];
      end else begin
        slice = index % 8;
      end
      begin
        logic [33:0] line;
        line = pool[8 * noise.range(0, 63) + slice];
        while (is_in_flight(line) && !rewrite_in_flight)
          line = pool[8 * noise.range(0, 63) + slice];
        queue_line(make_line(line, 0));
      end
      if (index == backlog - 1) begin
        wait_accepted(backlog);
        wait_cycles(150);
        hits_before = int'(causes_seen[0]);
        w_beat_first = -1;
        lines_written = 0;
        account_clear();
        account_on = 1'b1;
        aw_hold = 1'b0;
        w_hold = 1'b0;
      end
      wait_room(8);
    end

    for (int waited = 0; lines_written < total; waited++) begin
      @(posedge clk_core);
      if (waited > 20000) begin
        fail("the workload did not finish");
        finish_run();
      end
      if (ports_open == 1'b0) begin
        fail("ports closed during the workload");
        finish_run();
      end
    end
    account_on = 1'b0;
    cycles_per_line = real'(w_beat_last - w_beat_first + 1) / real'(total);
    $display("FIGURE cycles_per_line %0.4f", cycles_per_line);
    $display("FIGURE workload_start_ns %0.1f", w_beat_first_ns);
    $display("FIGURE workload_end_ns %0.1f", w_beat_last_ns);
    $display("FIGURE workload_hits %0d", int'(causes_seen[0]) - hits_before);
    $display("FIGURE workload_notices %0d", notices_done);
    account_report(w_beat_last - w_beat_first + 1 - 2 * total);
    if (rewrite_in_flight)
      $display("note: lines written again while in flight, so the 2.0 limit is not applied");
    else if (cycles_per_line > 2.0)
      fail($sformatf("%0.4f cycles per line, the limit is 2.0", cycles_per_line));
    if (int'(causes_seen[0]) - hits_before < 50)
      fail($sformatf("the workload had only %0d hits", int'(causes_seen[0]) - hits_before));

    // idle window: clocks running, no traffic
    core_auto = 1'b0;
    avoid_in_flight = 1'b0;
    wait_quiet(300);
    begin
      real idle_start;
      longint beats;
      longint notices;
      idle_start = now_ns();
      beats = w_beats;
      notices = notices_done;
      wait_cycles(2000);
      if (w_beats != beats || notices_done != notices || ig_valid)
        fail("traffic inside the idle window");
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", now_ns());
    end
  endtask

  // Uncontended misses from an idle block, one per slice. Cycle 0 ends at the
  // edge that takes beat 0, so the latency is the count of edges from that
  // one to the first edge that samples axi_wvalid high.
  task automatic test_latency();
    int worst;
    worst = 0;
    for (int slice = 0; slice < 8; slice++) begin
      longint accepted;
      int latency;
      wait_cycles(120);
      queue_line(make_line(line_at(slice, 17 + slice, 900 + slice), 0));
      accepted = -1;
      latency = -1;
      for (int waited = 0; waited < 200 && latency < 0; waited++) begin
        @(posedge clk_core);
        if (accepted < 0 && ig_valid && ig_ready)
          accepted = cycle;
        if (accepted >= 0 && axi_wvalid)
          latency = int'(cycle - accepted);
      end
      if (latency < 0) begin
        fail($sformatf("no W beat for the miss to slice %0d", slice));
      end else begin
        $display("miss latency to slice %0d: %0d cycles", slice, latency);
        if (latency > worst)
          worst = latency;
      end
    end
    $display("FIGURE miss_latency_cycles %0d", worst);
    if (worst > MISS_LATENCY_LIMIT)
      fail($sformatf("miss latency %0d cycles, the limit is %0d", worst, MISS_LATENCY_LIMIT));
    drain(2000);

    // beat 1 late on an idle block
    for (int gap = 1; gap <= 12; gap++) begin
      ingress_line_t entry;
      wait_cycles(40);
      entry = make_line(line_at(gap % 8, 40 + gap, 950), 1);
      entry.beat_gap = 8'(gap);
      queue_line(entry);
      drain(2000);
    end

    // hits on an idle block, beat 1 late by 0 to 12 cycles
    worst = 0;
    for (int gap = 0; gap <= 12; gap++) begin
      ingress_line_t entry;
      logic [33:0] line;
      longint accepted;
      int core;
      int latency;
      core = (3 * gap) % 8;
      line = line_at(gap % 8, 90 + gap, 970);
      fill_and_wait(core, line, 1'b0);
      wait_cycles(80);
      entry = make_line(line, 1);
      entry.beat_gap = 8'(gap);
      queue_line(entry);
      accepted = -1;
      latency = -1;
      for (int waited = 0; waited < 200 && latency < 0; waited++) begin
        @(posedge clk_core);
        if (accepted < 0 && ig_valid && ig_ready)
          accepted = cycle;
        if (accepted >= 0 && cpu_inv_valid[core])
          latency = int'(cycle - accepted);
      end
      if (latency < 0) begin
        fail($sformatf("no invalidate to core %0d for the hit with beat 1 late by %0d", core, gap));
      end else begin
        $display("invalidate latency to core %0d, beat 1 late by %0d: %0d cycles", core, gap, latency);
        if (latency > INVALIDATE_LATENCY_LIMIT)
          fail($sformatf("invalidate in cycle %0d with beat 1 late by %0d cycles, the limit is cycle %0d",
                         latency, gap, INVALIDATE_LATENCY_LIMIT));
        if (latency > worst)
          worst = latency;
      end
      drain(2000);
    end
    $display("FIGURE invalidate_latency_cycles %0d", worst);

    // isolated notices with idle gaps
    for (int core = 0; core < 8; core++) begin
      logic [33:0] held_line;
      logic [33:0] dropped_line;
      logic [33:0] fresh_line;
      longint previous;
      int slice;
      slice = (core * 3) % 8;
      held_line = line_at(slice, 60 + core, 300);
      dropped_line = line_at(slice, 70 + core, 301);
      fresh_line = line_at(slice, 80 + core, 302);

      wait_cycles(80);
      previous = invalidates_seen[core];
      fill_and_wait(core, held_line, 1'b0);

      // a lone evict that finds nothing, then a fill racing a write to its line
      wait_cycles(80);
      raw_notice(core, dropped_line, 1'b1, 5'd0);
      drain(1000);
      wait_cycles(80);
      command(core, fresh_line, 1'b0, 1'b0);
      send(fresh_line);
      drain(2000);

      // the held line must be invalidated by a write
      wait_cycles(80);
      send(held_line);
      drain(2000);
      if (state_of(core, held_line) != LINE_INVALID)
        fail($sformatf("core %0d still holds %h after a write to it", core, {held_line, 6'd0}));

      // an evicted line must not be
      wait_cycles(80);
      fill_and_wait(core, held_line, 1'b1);
      wait_cycles(80);
      command(core, held_line, 1'b1, 1'b0);
      drain(2000);
      wait_cycles(80);
      previous = invalidates_seen[core];
      send(held_line);
      drain(2000);
      if (invalidates_seen[core] != previous)
        fail($sformatf("core %0d was invalidated for a line it had evicted", core));
    end
  endtask

  // One slice kept busy by notices from all cores and by writes that hit
  // them. Each core fills and evicts two lines and then fills a third, which
  // a write hits. Writes are offered one every eight cycles at most, below
  // the rate at which one slice can send lines, so that they never fill the
  // address-match table and hold back the fills.
  //
  // Each operation shows at the ports at a fixed distance from its filter
  // slot: a notice by its cpu_nt handshake, a write by the one invalidate of
  // cause 0 that it sends. The rate is the cycles between two notice marks
  // divided by the marks after the first, over a window in which notices
  // always wait, so the unknown distance between the two kinds only moves a
  // mark across an end of the window, at most one operation in over a
  // thousand.
  task automatic test_filter();
    int slice;
    int rounds;
    logic publish [logic [33:0]];
    longint window_start;
    longint window_end;
    longint first;
    longint last;
    int operations;
    int notices_in;
    int writes_in;
    slice = 5;
    rounds = 60;
    filter_slice = slice;
    read_latency_min = 2;
    read_latency_max = 3;
    read_delay_max = 0;
    answer_delay_max = 0;
    publish_fills = 1'b1;
    for (int round = 0; round < rounds; round++)
      for (int core = 0; core < 8; core++)
        for (int step = 0; step < 3; step++) begin
          int index;
          logic [33:0] line;
          index = 24 * round + 3 * core + step;
          line = line_at(slice, index % 256, 40 + index / 256);
          command(core, line, 1'b0, 1'b0);
          if (step < 2)
            command(core, line, 1'b1, 1'b0);
          else
            publish[line] = 1'b1;
        end
    window_start = cycle + 300;
    window_end = -1;
    wait_cycles(2);
    while (core_busy() || published.size() > 0 || ingress_queue.size() > 0) begin
      @(posedge clk_core);
      while (published.size() > 0 && ingress_queue.size() < 4) begin
        logic [33:0] line;
        line = published.pop_front();
        if (publish.exists(line)) begin
          ingress_line_t entry;
          entry = make_line(line, 0);
          entry.line_gap = 8'd6;
          queue_line(entry);
        end
      end
      if (window_end < 0)
        for (int core = 0; core < 8; core++)
          if (core_commands[core].size() == 0)
            window_end = cycle - 40;
      if (cycle - window_start > 40000) begin
        fail("the filter run made no progress");
        finish_run();
      end
    end
    publish_fills = 1'b0;
    drain(4000);

    first = -1;
    last = -1;
    foreach (filter_marks[index]) begin
      if (filter_mark_notice[index] && filter_marks[index] >= window_start && first < 0)
        first = filter_marks[index];
      if (filter_mark_notice[index] && filter_marks[index] <= window_end)
        last = filter_marks[index];
    end
    operations = 0;
    notices_in = 0;
    writes_in = 0;
    foreach (filter_marks[index])
      if (filter_marks[index] > first && filter_marks[index] <= last) begin
        operations++;
        if (filter_mark_notice[index])
          notices_in++;
        else
          writes_in++;
      end
    if (first < 0 || last <= first || operations < 1000) begin
      fail($sformatf("filter window too short: %0d operations", operations));
    end else begin
      $display("filter window %0d cycles: %0d notices and %0d writes", last - first, notices_in, writes_in);
      $display("FIGURE filter_cycles_per_op %0.4f", real'(last - first) / real'(operations));
      if (last - first > 2 * operations)
        fail($sformatf("%0.4f cycles per filter operation, the limit is 2.0", real'(last - first) / real'(operations)));
    end
    filter_slice = -1;
  endtask

  // Fills from all eight cores to four sets of one slice, 96 distinct lines
  // each and no evicts. Once the sets hold their 16 lines, every fill takes a
  // victim that one core holds, and that core answers at the next edge.
  //
  // The window runs from the first notice completion to the completion that
  // ends the first core's stream, so every core still has notices to send
  // inside it. Both ends are notice marks, so the distance from a filter slot
  // to its cpu_nt handshake cancels and the 2.0 limit takes no allowance.
  task automatic test_victims();
    int slice;
    int per_core;
    int completed [8];
    longint victims_before;
    longint victims;
    longint first;
    longint last;
    int notices;
    int notices_in;
    int waited;
    slice = 2;
    per_core = 96;
    filter_slice = slice;
    read_delay_max = 0;
    read_latency_min = 0;
    read_latency_max = 0;
    answer_delay_max = 0;
    victims_before = causes_seen[1];
    filter_marks.delete();
    filter_mark_notice.delete();
    for (int core = 0; core < 8; core++) begin
      completed[core] = 0;
      for (int index = 0; index < per_core; index++)
        command(core, line_at(slice, (index + core) % 4, 'h900 + 128 * core + index), 1'b0, 1'b0);
    end

    // end of the window
    last = -1;
    waited = 0;
    while (last < 0) begin
      @(posedge clk_core);
      for (int core = 0; core < 8; core++)
        if (cpu_nt_valid[core] && cpu_nt_ready[core]) begin
          completed[core]++;
          if (completed[core] == per_core)
            last = cycle;
        end
      waited++;
      if (waited > 20000) begin
        fail("the victim run made no progress");
        finish_run();
      end
    end
    drain(4000);

    // A fill completes without waiting for its victim's invalidate, so the
    // last invalidates can still be queued in the slice when the cores go
    // quiet, where drain does not see them.
    for (waited = 0; waited < 1000 && causes_seen[1] - victims_before < 8 * per_core - 16; waited++)
      @(posedge clk_core);
    drain(1000);

    first = -1;
    notices = 0;
    notices_in = 0;
    foreach (filter_marks[index])
      if (filter_mark_notice[index]) begin
        notices++;
        if (first < 0)
          first = filter_marks[index];
        else if (filter_marks[index] <= last)
          notices_in++;
      end
    victims = causes_seen[1] - victims_before;
    if (notices != 8 * per_core)
      fail($sformatf("%0d notices completed on slice %0d, expected %0d", notices, slice, 8 * per_core));
    if (victims != 8 * per_core - 16)
      fail($sformatf("%0d victim invalidates, expected one for each fill after the first 16, %0d", victims, 8 * per_core - 16));
    if (first < 0 || last <= first || notices_in < 400) begin
      fail($sformatf("victim window too short: %0d notices", notices_in));
    end else begin
      $display("victim window %0d cycles: %0d notices, %0d victim invalidates in the run", last - first, notices_in, victims);
      $display("FIGURE victim_cycles_per_notice %0.4f", real'(last - first) / real'(notices_in));
      $display("FIGURE victim_invalidates %0d", victims);
      if (last - first > 2 * notices_in)
        fail($sformatf("%0.4f cycles per notice with victims, the limit is 2.0", real'(last - first) / real'(notices_in)));
    end

    filter_slice = -1;
    read_latency_min = 10;
    read_latency_max = 40;
    read_delay_max = 4;
    answer_delay_max = 4;
  endtask

  // Lines with hits, notices and partial strobes under AXI stalls
  task automatic traffic(int lines, int pool_size, int strobe_mode);
    logic [33:0] pool[$];
    for (int index = 0; index < pool_size; index++)
      pool.push_back(line_at(noise.range(0, 7), noise.range(0, 255), noise.range(1, 4)));
    core_pool = pool;
    core_auto = 1'b1;
    for (int index = 0; index < lines; index++) begin
      queue_line(make_line(pool[noise.range(0, pool_size - 1)], strobe_mode));
      wait_room(4);
    end
    core_auto = 1'b0;
  endtask

  // Every address-match table filled with writes awaiting their responses,
  // each hitting cores that answer late, while cores fill lines in flight.
  // Each line is held by four cores, so that over two rounds every entry of
  // every table waits for every core.
  task automatic amt_deep(int round);
    logic [33:0] lines[$];
    for (int index = 0; index < 20; index++)
      for (int slice = 0; slice < 8; slice++)
        lines.push_back(line_at(slice, 20 + index, 70 + round));
    foreach (lines[index])
      for (int copy = 0; copy < 4; copy++)
        command((index % 8 + index / 8 + 2 * copy + round) % 8, lines[index], 1'b0, index[0] ^ copy[0]);
    drain(5000);
    answer_delay_max = 40;
    b_hold = 1'b1;
    foreach (lines[index]) begin
      send(lines[index]);
      if (index % 5 == 0)
        command(noise.range(0, 7), lines[noise.range(0, lines.size() - 1)], 1'b0, 1'b0);
      wait_room(2);
    end
    for (int index = 0; index < 24; index++)
      command(index % 8, lines[noise.range(0, lines.size() - 1)], 1'b0, 1'b0);
    wait_cycles(600);
    b_hold = 1'b0;
    drain(10000);
    answer_delay_max = 4;

    // with the tables empty again, a fill of any of those lines is prompt
    notice_wait_max = 0;
    foreach (lines[index])
      if (state_of(index % 8, lines[index]) == LINE_INVALID)
        command(index % 8, lines[index], 1'b0, 1'b0);
    drain(5000);
    if (notice_wait_max > 60)
      fail($sformatf("a fill notice to an idle slice waited %0d cycles", notice_wait_max));
    foreach (lines[index])
      command(index % 8, lines[index], 1'b1, 1'b0);
    drain(5000);
  endtask

  task automatic test_stalls(int channel);
    core_fill_percent = 25;
    core_store_percent = 30;
    core_held_limit = 8;
    stall_percent = 40;
    for (int pattern = STALL_RANDOM; pattern <= STALL_LONG; pattern++) begin
      case (channel)
        0: aw_stall = pattern;
        1: w_stall = pattern;
        default: begin
          b_stall = pattern;
          b_latency_max = (pattern == STALL_LONG) ? 60 : 12;
        end
      endcase
      traffic(600, 96, 1);
      if (channel == 2 && pattern == STALL_LONG) begin
        amt_deep(0);
        amt_deep(1);
        // hold every response so that the tracking fills up
        fork
          begin
            b_hold = 1'b1;
            wait_cycles(1500);
            b_hold = 1'b0;
          end
          traffic(300, 96, 1);
        join
      end
      aw_stall = STALL_NONE;
      w_stall = STALL_NONE;
      b_stall = STALL_NONE;
      drain(30000);
    end

    // a slave that orders the two channels
    if (channel == 0) begin
      aw_waits_for_w = 1'b1;
      aw_stall = STALL_RANDOM;
    end else if (channel == 1) begin
      w_waits_for_aw = 1'b1;
      w_stall = STALL_RANDOM;
    end
    if (channel < 2) begin
      traffic(300, 96, 1);
      drain(30000);
    end
    aw_waits_for_w = 1'b0;
    w_waits_for_aw = 1'b0;
    aw_stall = STALL_NONE;
    w_stall = STALL_NONE;
  endtask

  // DR-1: a line for the slice being sent from, at every offset around the send
  task automatic race_post_buffer();
    for (int offset = 0; offset < 24; offset++) begin
      for (int gap = 0; gap < 3; gap++) begin
        ingress_line_t entry;
        aw_hold = 1'b1;
        w_hold = 1'b1;
        for (int filler = 0; filler < 6; filler++)
          send(line_at((filler + 4) % 8, 100 + offset, 20 + gap));
        send(line_at(3, 100 + offset, 30 + gap));
        wait_room(0);
        wait_cycles(30);
        aw_hold = 1'b0;
        w_hold = 1'b0;
        wait_cycles(offset);
        entry = make_line(line_at(3, 101 + offset, 30 + gap), 1);
        entry.beat_gap = 8'(gap);
        queue_line(entry);
        send(line_at(3, 102 + offset, 30 + gap));
        drain(3000);
      end
    end
  endtask

  // DR-2: dirty lines and fills in flight against writes to the same lines
  task automatic race_core_obligations();
    logic [33:0] pool[$];
    for (int index = 0; index < 16; index++)
      pool.push_back(line_at(index % 2, 200 + index / 2, 7));
    core_pool = pool;
    core_fill_percent = 40;
    core_store_percent = 60;
    core_evict_percent = 4;
    core_held_limit = 4;
    read_latency_min = 30;
    read_latency_max = 90;
    read_delay_max = 20;
    writeback_latency_min = 10;
    writeback_latency_max = 60;
    inv_stall = STALL_RANDOM;
    core_auto = 1'b1;
    for (int index = 0; index < 500; index++) begin
      ingress_line_t entry;
      entry = make_line(pool[noise.range(0, 15)], 1);
      entry.line_gap = 8'(noise.range(0, 12));
      queue_line(entry);
      wait_room(2);
    end
    core_auto = 1'b0;
    drain(20000);
    inv_stall = STALL_NONE;
    read_latency_min = 10;
    read_latency_max = 40;
    read_delay_max = 4;
  endtask

  // DR-4: lines held by the same cores in every slice, hit together
  task automatic race_crossed_grants();
    inv_stall = STALL_RANDOM;
    for (int round = 0; round < 12; round++) begin
      for (int slice = 0; slice < 8; slice++) begin
        command(round % 8, line_at(slice, 210 + round, 9), 1'b0, slice[0]);
        command((round + 1) % 8, line_at(slice, 210 + round, 9), 1'b0, 1'b0);
        command((round + 3) % 8, line_at(slice, 210 + round, 9), 1'b0, 1'b0);
      end
      drain(5000);
      for (int slice = 0; slice < 8; slice++)
        send(line_at(slice, 210 + round, 9));
      drain(5000);
    end
    inv_stall = STALL_NONE;
  endtask

  // DR-5: one line rewritten without pause while a core fills it
  task automatic race_parked_notice();
    logic [33:0] line;
    longint worst;
    line = line_at(6, 33, 12);
    worst = 0;
    notice_wait_max = 0;
    b_latency_min = 4;
    b_latency_max = 10;
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 60; index++) begin
        queue_line(make_line(line, 0));
        if (index == 10 + 7 * round)
          command(2 + round % 3, line, 1'b0, 1'b0);
        wait_room(2);
      end
      drain(5000);
      if (notice_wait_max > worst)
        worst = notice_wait_max;
      notice_wait_max = 0;
    end
    $display("FIGURE notice_wait_max_cycles %0d", worst);
    if (worst > 200)
      fail($sformatf("a parked notice waited %0d cycles", worst));
    b_latency_min = 2;
    b_latency_max = 6;
  endtask

  // R2-1 (park_race): a fill notice and a second write W2 to the line meet at
  // the filter while the first write W1 is out on AXI. The notice is swept
  // against W2's beat 0 and W1's response against the notice, six cycles each
  // way, and AXI then holds W2 for 50 cycles. The line moves to another slice
  // with each response offset, so every slice meets every notice offset.
  task automatic race_park();
    for (int notice_offset = -6; notice_offset <= 6; notice_offset++) begin
      for (int response_offset = -6; response_offset <= 6; response_offset++) begin
        logic [33:0] line;
        int core;
        line = line_at((response_offset + 6) % 8, 128 + notice_offset, 200 + response_offset);
        core = (notice_offset + response_offset + 12) % 8;
        b_hold = 1'b1;
        send(line);
        wait_until_sent(2000);
        aw_hold = 1'b1;
        w_hold = 1'b1;
        fork
          begin
            wait_cycles(12);
            send(line);
          end
          begin
            wait_cycles(12 + notice_offset);
            command(core, line, 1'b0, 1'b0);
          end
          begin
            wait_cycles(12 + notice_offset + response_offset);
            b_hold = 1'b0;
          end
        join
        wait_cycles(50);
        aw_hold = 1'b0;
        w_hold = 1'b0;
        drain(3000);
      end
    end
  endtask

  // pipeline.BUG=2 (park_release_edge): W1's response returns at every offset
  // around the edge at which the notice parks on it, and a third write W3
  // follows the notice. The notice must complete within 20 cycles of W1's
  // response.
  task automatic race_park_release_edge();
    for (int offset = 0; offset < 12; offset++) begin
      logic [33:0] line;
      int core;
      line = line_at(7, 150 + offset, 16);
      core = offset % 8;
      b_hold = 1'b1;
      send(line);
      wait_until_sent(2000);
      command(core, line, 1'b0, 1'b0);
      fork
        begin
          wait_cycles(offset);
          b_hold = 1'b0;
        end
        begin
          wait_cycles(3);
          send(line);
        end
      join
      drain(3000);
      if (notice_done_cycle[core] - response_cycle > 20)
        fail($sformatf("fill notice of core %0d completed %0d cycles after the response it waited for",
                       core, notice_done_cycle[core] - response_cycle));
    end
  endtask

  // DR-2 (late_evict): a dirty line whose write-back response is slow, and a
  // write to it that arrives meanwhile. Memory must end with the write's data.
  task automatic race_late_evict();
    writeback_latency_min = 30;
    writeback_latency_max = 30;
    for (int round = 0; round < 8; round++) begin
      logic [33:0] line;
      ingress_line_t entry;
      line = line_at(round, 160 + round, 18);
      fill_and_wait(round, line, 1'b1);
      command(round, line, 1'b1, 1'b0);
      wait_cycles(2 + round);
      entry = make_line(line, 0);
      queue_line(entry);
      drain(3000);
      if (memory_read(line) != {entry.data1, entry.data0})
        fail($sformatf("memory holds the core's write-back of %h, not the later inbound write", {line, 6'd0}));
    end
    writeback_latency_min = 8;
    writeback_latency_max = 24;
  endtask

  // R2-3: eight cores filling eight lines of one set
  task automatic race_one_set();
    longint done_before [8];
    read_latency_min = 100;
    read_latency_max = 100;
    for (int core = 0; core < 8; core++) begin
      done_before[core] = accesses_done[core];
      for (int round = 0; round < 3; round++) begin
        command(core, line_at(1, 7, 100 + core), 1'b0, round[0]);
        command(core, line_at(1, 7, 100 + core), 1'b1, 1'b0);
      end
    end
    drain(20000);
    for (int core = 0; core < 8; core++)
      if (accesses_done[core] - done_before[core] < 3)
        fail($sformatf("core %0d completed %0d of its accesses to one set", core, accesses_done[core] - done_before[core]));
    read_latency_min = 10;
    read_latency_max = 40;
  endtask

  // R2-4 (late_read): the read follows the notice late, and a write hits in between
  task automatic race_late_read();
    read_delay_max = 40;
    for (int round = 0; round < 16; round++) begin
      logic [33:0] line;
      int core;
      core = round % 8;
      line = line_at(round % 8, 140 + round, 15);
      command(core, line, 1'b0, round[1]);
      wait_state(core, line, LINE_FILL, 2000);
      wait_cycles(round % 5);
      send(line);
      drain(3000);
    end
    read_delay_max = 4;
  endtask

  // R2-6: a victim invalidate that the core leaves waiting with the slice idle
  task automatic race_victim_held();
    logic [33:0] victim;
    longint seen;
    longint answered;
    victim = line_at(4, 9, 200);
    for (int way = 0; way < 4; way++) begin
      fill_and_wait(0, line_at(4, 9, 200 + way), 1'b0);
      wait_cycles(10);
    end
    seen = invalidates_seen[0];
    answered = answers_sent[0];
    inv_hold[0] = 1'b1;
    fill_and_wait(1, line_at(4, 9, 210), 1'b0);
    wait_cycles(600);
    inv_hold[0] = 1'b0;
    wait_cycles(300);
    if (invalidates_seen[0] - seen != 1 || answers_sent[0] - answered != 1)
      fail($sformatf("victim of a held invalidate: %0d invalidates and %0d answers", invalidates_seen[0] - seen, answers_sent[0] - answered));
    else if (last_invalidate[0] != {2'd1, victim})
      fail($sformatf("victim invalidate %h, expected cause 1 for the least recently filled %h", last_invalidate[0], {victim, 6'd0}));
    if (state_of(0, victim) != LINE_INVALID)
      fail("the victim line is still held");

    // the line that replaced it is tracked, and the other three still are
    send(line_at(4, 9, 210));
    send(line_at(4, 9, 201));
    drain(3000);
    if (state_of(1, line_at(4, 9, 210)) != LINE_INVALID || state_of(0, line_at(4, 9, 201)) != LINE_INVALID)
      fail("a write to a tracked line of the victim's set did not invalidate");
    for (int way = 2; way < 4; way++)
      command(0, line_at(4, 9, 200 + way), 1'b1, 1'b0);
    drain(3000);
  endtask

  // The victim is the line filled least recently, and a second fill of a
  // tracked line counts as a fill of it
  task automatic race_victim_order();
    for (int tag = 0; tag < 4; tag++) begin
      fill_and_wait(0, line_at(2, 50, 400 + tag), 1'b0);
      wait_cycles(6);
    end
    fill_and_wait(1, line_at(2, 50, 400), 1'b0);
    wait_cycles(6);
    fill_and_wait(2, line_at(2, 50, 404), 1'b0);
    wait_cycles(60);
    if (last_invalidate[0] != {2'd1, line_at(2, 50, 401)})
      fail($sformatf("victim %h, expected cause 1 for %h", last_invalidate[0], {line_at(2, 50, 401), 6'd0}));
    fill_and_wait(3, line_at(2, 50, 405), 1'b0);
    wait_cycles(60);
    if (last_invalidate[0] != {2'd1, line_at(2, 50, 402)})
      fail($sformatf("victim %h, expected cause 1 for %h", last_invalidate[0], {line_at(2, 50, 402), 6'd0}));
    for (int tag = 0; tag < 6; tag++)
      send(line_at(2, 50, 400 + tag));
    drain(3000);
  endtask

  // pipeline.BUG=3 (fill_then_hit): a fill notice and a write to its line a
  // few cycles apart, so that the write's lookup follows the notice closely.
  // The invalidate must come after the notice's completion, which the
  // reference model checks as presence.
  task automatic race_notice_then_hit();
    for (int offset = 0; offset < 16; offset++) begin
      logic [33:0] line;
      line = line_at(offset % 8, 170 + offset, 17);
      command((offset + 5) % 8, line, 1'b0, 1'b0);
      wait_cycles(offset);
      send(line);
      drain(3000);
    end
  endtask

  // Fills, evicts and writes on one set of each slice, one at a time, against
  // a model of the set: lines in the order of their last fill, each with its
  // cores. A fill to a full set must take the first line of that order.
  task automatic set_operation(int slice, int set, ref logic [33:0] order[$], ref logic [7:0] cores[$]);
    int pick;
    int core;
    int tag;
    logic [33:0] line;
    pick = noise.range(0, 9);
    core = noise.range(0, 7);
    tag = noise.range(0, 6);
    line = line_at(slice, set, 500 + tag);

    if (pick < 6) begin
      int position;
      logic [7:0] victim_cores;
      logic [33:0] victim;
      longint causes;
      if (state_of(core, line) != LINE_INVALID)
        return;
      position = -1;
      foreach (order[index])
        if (order[index] == line)
          position = index;
      victim_cores = 8'd0;
      victim = '0;
      causes = causes_seen[1];
      if (position >= 0) begin
        cores[position] = cores[position] | (8'd1 << core);
        order.push_back(order[position]);
        cores.push_back(cores[position]);
        order.delete(position);
        cores.delete(position);
      end else begin
        if (order.size() == 4) begin
          victim = order.pop_front();
          victim_cores = cores.pop_front();
        end
        order.push_back(line);
        cores.push_back(8'd1 << core);
      end
      fill_and_wait(core, line, noise.chance(30));
      drain(3000);
      if (victim_cores == 8'd0 && causes_seen[1] != causes)
        fail($sformatf("a fill of %h to slice %0d set %0d took a victim with a free way", {line, 6'd0}, slice, set));
      for (int other = 0; other < 8; other++)
        if (victim_cores[other] && last_invalidate[other] != {2'd1, victim})
          fail($sformatf("core %0d last got %h, expected cause 1 for the least recently filled %h",
                         other, last_invalidate[other], {victim, 6'd0}));
    end else if (pick < 8) begin
      int position;
      if (state_of(core, line) != LINE_VALID && state_of(core, line) != LINE_DIRTY)
        return;
      command(core, line, 1'b1, 1'b0);
      drain(3000);
      position = -1;
      foreach (order[index])
        if (order[index] == line)
          position = index;
      if (position < 0) begin
        fail($sformatf("bench error: core %0d held %h, which the set model does not track", core, {line, 6'd0}));
        return;
      end
      cores[position][core] = 1'b0;
      if (cores[position] == 8'd0) begin
        order.delete(position);
        cores.delete(position);
      end
    end else begin
      foreach (order[index])
        if (order[index] == line) begin
          order.delete(index);
          cores.delete(index);
          break;
        end
      send(line);
      drain(3000);
    end
  endtask

  // A fill notice of every core parked on every slice, with a younger write to
  // the same line behind it. The write reaches the filter two cycles after the
  // notice has parked, except on one core of each slice, where it comes two
  // cycles sooner and meets the notice at the compare.
  task automatic park_everywhere();
    int parked;
    int written_first;
    parked = 0;
    written_first = 0;
    for (int slice = 0; slice < 8; slice++) begin
      for (int core = 0; core < 8; core++) begin
        logic [33:0] line;
        longint invalidates;
        int lead;
        line = line_at(slice, 100 + core, 700);
        lead = core == slice ? 0 : 2;
        b_hold = 1'b1;
        send(line);
        wait_until_sent(2000);
        invalidates = invalidates_seen[core];
        command(core, line, 1'b0, 1'b0);
        wait_cycles(NOTICE_REACH_CYCLES - LINE_REACH_CYCLES + lead);
        send(line);

        // The first write's response is let through alone, so a fill that waited
        // for the first write only would complete before the second's response.
        wait_cycles(20);
        b_pass = 1;
        wait_cycles(20);
        b_hold = 1'b0;
        b_pass = 0;
        drain(3000);

        // The order of the fill and the second write is free. A parked fill is
        // applied first and the write invalidates it. A write looked up first
        // holds the fill until its response, and the core reads the new data.
        if (invalidates_seen[core] != invalidates) begin
          parked++;
          if (state_of(core, line) != LINE_INVALID)
            fail($sformatf("core %0d kept %h after the write queued behind its parked fill", core, {line, 6'd0}));
        end else begin
          written_first++;
          if (notice_done_cycle[core] <= response_cycle)
            fail($sformatf("fill of core %0d completed at cycle %0d, before the response at %0d of the write looked up ahead of it",
                           core, notice_done_cycle[core], response_cycle));
        end
      end
    end
    $display("%0d fills parked behind the first write, %0d applied after the second write's response", parked, written_first);
    if (parked < 48)
      fail("too few fills parked to cover the parked path");
  endtask

  task automatic test_sets();
    amt_entries();

    // victim order on one set of every slice
    read_latency_min = 2;
    read_latency_max = 6;
    for (int slice = 0; slice < 8; slice++) begin
      logic [33:0] order[$];
      logic [7:0] cores[$];
      for (int step = 0; step < 150; step++)
        set_operation(slice, 60 + slice, order, cores);
      for (int tag = 0; tag < 7; tag++)
        send(line_at(slice, 60 + slice, 500 + tag));
      drain(3000);
    end

    read_latency_min = 10;
    read_latency_max = 40;
    $display("%0d victim invalidates on the sets of the eight slices", causes_seen[1]);
    if (causes_seen[1] < 100)
      fail("too few victims to judge the victim order");

    // the lowest and highest line addresses of every slice
    notice_wait_max = 0;
    for (int slice = 0; slice < 8; slice++) begin
      for (int corner = 0; corner < 2; corner++) begin
        logic [33:0] line;
        line = corner == 0 ? line_at(slice, 0, 0) : line_at(slice, 255, 23'h7F_FFFF);
        fill_and_wait(slice, line, 1'b1);
        command((slice + 1) % 8, line, 1'b0, 1'b0);
        drain(2000);
        send(line);
        drain(2000);
        command((slice + 2) % 8, line, 1'b0, 1'b0);
        drain(2000);
        command((slice + 2) % 8, line, 1'b1, 1'b0);
        send(line);
        drain(2000);
      end
    end
    if (notice_wait_max > 40)
      fail($sformatf("a notice to an idle slice waited %0d cycles", notice_wait_max));

    park_everywhere();

    // evicts and fills of every core on every slice
    for (int slice = 0; slice < 8; slice++) begin
      longint seen [8];
      for (int core = 0; core < 8; core++)
        command(core, line_at(slice, 90, 600 + core), 1'b0, core[0]);
      drain(3000);
      for (int core = 0; core < 8; core++)
        command(core, line_at(slice, 90, 600 + core), 1'b1, 1'b0);
      drain(3000);
      for (int core = 0; core < 8; core++)
        seen[core] = invalidates_seen[core];
      for (int core = 0; core < 8; core++)
        send(line_at(slice, 90, 600 + core));
      drain(3000);
      for (int core = 0; core < 8; core++)
        if (invalidates_seen[core] != seen[core])
          fail($sformatf("core %0d was invalidated after its evict notice to slice %0d", core, slice));
      for (int core = 0; core < 8; core++)
        command(core, line_at(slice, 90, 600 + core), 1'b0, 1'b0);
      drain(3000);
      for (int core = 0; core < 8; core++)
        send(line_at(slice, 90, 600 + core));
      drain(3000);
      for (int core = 0; core < 8; core++)
        if (invalidates_seen[core] != seen[core] + 1)
          fail($sformatf("core %0d got %0d invalidates for its fill to slice %0d", core, invalidates_seen[core] - seen[core], slice));
    end

    test_parity();
  endtask

  // Every accepted line must reach AXI within the limit, with responses held
  task automatic expect_sent(int limit, string what);
    int waited;
    waited = 0;
    wait_cycles(3);
    while (ingress_queue.size() > 0 || ingress_active || (golden.pending_lines() > 0 && !golden.all_sent())) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not sent within %0d cycles: %s", limit, what));
        return;
      end
    end
  endtask

  // Each AMT entry of one slice in each of its roles, then every slice's table
  // full. The table has 18 entries, and the lowest free one is taken, so writes
  // held for their responses place the entry under test.
  task automatic amt_entries();
    localparam int SLICE = 4;
    localparam int DEPTH = 18;

    // a second write to a line does not wait for the first's response
    for (int held = 0; held < DEPTH; held++) begin
      logic [33:0] line;
      line = line_at(SLICE, 150 + held, 23'(noise.next()) | 23'h40_0000);
      b_hold = 1'b1;
      for (int index = 0; index < held; index++)
        send(line_at(SLICE, 20 + index, 23'h6A_0000 + held));
      send(line);
      expect_sent(3000, "writes behind held responses");
      // with the table full, the oldest response frees an entry for the second write
      if (held == DEPTH - 1)
        b_pass = 1;
      send(line);
      expect_sent(300, $sformatf("a second write to %h, its first in AMT entry %0d", {line, 6'd0}, held));
      b_hold = 1'b0;
      b_pass = 0;
      drain(5000);
    end

    // a victim in each entry holds a write to its line and parks a fill of it
    for (int held = 0; held < DEPTH; held++) begin
      logic [33:0] lines[$];
      longint victims;
      for (int way = 0; way < 5; way++)
        lines.push_back(line_at(SLICE, 170 + held, 23'(noise.next()) ^ 23'(way << 20)));
      for (int way = 0; way < 4; way++)
        fill_and_wait(0, lines[way], 1'b0);
      b_hold = 1'b1;
      for (int index = 0; index < held; index++)
        send(line_at(SLICE, 40 + index, 23'h6B_0000 + held));
      expect_sent(3000, "writes behind held responses");
      victims = causes_seen[1];
      answer_hold[0] = 1'b1;
      command(1, lines[4], 1'b0, 1'b0);
      wait_cycles(60);
      if (causes_seen[1] - victims != 1 || last_invalidate[0] != {2'd1, lines[0]})
        fail($sformatf("a fill with AMT entry %0d next sent %0d victims, the last %h", held, causes_seen[1] - victims, last_invalidate[0]));
      send(lines[0]);
      command(2, lines[0], 1'b0, 1'b0);
      wait_cycles(100);
      if (state_of(2, lines[0]) != LINE_NOTICE)
        fail($sformatf("a fill of a victim line in AMT entry %0d completed before the victim's answer", held));
      answer_hold[0] = 1'b0;
      wait_cycles(100);
      if (state_of(2, lines[0]) == LINE_NOTICE)
        fail($sformatf("a fill parked on a victim in AMT entry %0d was not applied after the answer", held));
      b_hold = 1'b0;
      drain(5000);
      for (int way = 1; way < 5; way++)
        send(lines[way]);
      drain(5000);
    end

    // The table fills with writes, and a write that waits for an entry takes
    // each one in turn as the only free one. The slice must stay awake for the
    // waiting write, which nothing else wakes after the response.
    b_hold = 1'b1;
    for (int index = 0; index < DEPTH; index++)
      send(line_at(SLICE, 60 + index, 23'h6C_0000));
    expect_sent(3000, "a full table of writes");
    for (int index = 0; index < DEPTH; index++) begin
      send(line_at(SLICE, 80 + index, 23'h6D_0000));
      wait_cycles(40);
      b_pass = 1;
      expect_sent(300, $sformatf("a write waiting for AMT entry %0d, the only one freed", index));
    end
    b_hold = 1'b0;
    b_pass = 0;
    drain(5000);

    // Every table full twice. An entry that a response fails to free in the first
    // round holds back the last line of its slice in the second.
    for (int round = 0; round < 2; round++) begin
      b_hold = 1'b1;
      for (int index = 0; index < DEPTH; index++)
        for (int slice = 0; slice < 8; slice++)
          send(line_at(slice, 120 + index, 23'h6E_0000 + round));
      expect_sent(3000, $sformatf("a full table of writes in every slice, round %0d", round));
      b_hold = 1'b0;
      drain(5000);
    end
  endtask

  // Flip bits of the filter word that tracks a line, in whichever way holds it
  task automatic corrupt_filter_word(logic [33:0] line, int way, logic [33:0] flip);
    int taken;
    drain(3000);
    wait_cycles(10);
    #(0.25);
    taken = ram_faults_taken;
    ram_fault_set = line[10:3];
    ram_fault_tag = line[33:11];
    ram_fault_flip = flip;
    -> ram_fault;
    #(0.1);
    if (ram_faults_taken != taken + 1) begin
      fail($sformatf("the filter way model took %0d faults for the word of %h, not one: the parity phase needs the bench's own fakeram7_256x34",
                     ram_faults_taken - taken, {line, 6'd0}));
      finish_run();
    end
    golden.poison(line, way);
    trace($sformatf("filter word of %h in way %0d flipped by %h", {line, 6'd0}, way, flip));
  endtask

  function automatic logic [31:0] parity_info(int slice, int set, int way);
    return {1'b1, 18'd0, 2'(way), 8'(set), 3'(slice)};
  endfunction

  task automatic expect_register(logic [7:0] index, logic [31:0] mask, logic [31:0] expected, string when);
    logic [31:0] value;
    ring_read(index, value);
    if ((value & mask) != expected)
      fail($sformatf("register %0d reads %h %s, expected %h under mask %h", index, value, when, expected, mask));
  endtask

  // A write to a poisoned set goes to every core with cause 2, and nothing else
  task automatic write_to_poisoned(logic [33:0] line);
    longint earlier [4];
    for (int cause = 0; cause < 4; cause++)
      earlier[cause] = causes_seen[cause];
    send(line);
    drain(3000);
    if (causes_seen[2] - earlier[2] != 8)
      fail($sformatf("a write to %h in a poisoned set sent %0d invalidates of cause 2, expected 8",
                     {line, 6'd0}, causes_seen[2] - earlier[2]));
    if (causes_seen[0] != earlier[0] || causes_seen[1] != earlier[1])
      fail($sformatf("a write to %h in a poisoned set sent invalidates of cause 0 or 1", {line, 6'd0}));
    for (int core = 0; core < 8; core++)
      if (last_invalidate[core] != {2'd2, line})
        fail($sformatf("core %0d last got %h after a write to %h in a poisoned set", core, last_invalidate[core], {line, 6'd0}));
  endtask

  // DR-7: soft errors in filter words, planted in the way model. A way that
  // fails parity is logged at every lookup of its set and never written again.
  // Every write to the set invalidates all eight cores, notices to it change
  // nothing and take no victim, and only the reset sweep clears it.
  task automatic test_parity();
    localparam int SLICE_A = 3;
    localparam int SET_A = 77;
    localparam int SLICE_B = 6;
    localparam int SET_B = 141;
    logic [33:0] lines_a[$];
    logic [33:0] lines_b[$];
    longint victims;
    for (int index = 0; index < 9; index++) begin
      lines_a.push_back(line_at(SLICE_A, SET_A, 23'h2A000 + index));
      lines_b.push_back(line_at(SLICE_B, SET_B, 23'h2B000 + index));
    end
    read_latency_min = 2;
    read_latency_max = 6;
    ring_write(8'd2, 32'hFFFF_FFFF);
    expect_register(8'd3, 32'hFFFF_FFFF, 32'd0, "before any parity error");

    // ways 0 to 2 tracked, then a tag bit of way 2 flipped
    fill_and_wait(1, lines_a[0], 1'b0);
    fill_and_wait(2, lines_a[1], 1'b1);
    fill_and_wait(3, lines_a[2], 1'b0);
    corrupt_filter_word(lines_a[2], 2, 34'h10);

    // the first lookup finds it, and even the holder of a good way gets cause 2
    write_to_poisoned(lines_a[2]);
    if (state_of(3, lines_a[2]) != LINE_INVALID)
      fail("the core that filled the corrupted line still holds it");
    wait_ns(250.0);
    expect_register(8'd2, 32'h0000_00FF, 32'(1 << SLICE_A), "after the first lookup of a poisoned set");
    expect_register(8'd3, 32'hFFFF_FFFF, parity_info(SLICE_A, SET_A, 2), "after the first lookup of a poisoned set");
    write_to_poisoned(lines_a[0]);

    // six fills to the set take no victim, and an evict completes
    victims = causes_seen[1];
    for (int index = 3; index < 9; index++)
      fill_and_wait(4, lines_a[index], 1'b0);
    command(2, lines_a[1], 1'b1, 1'b0);
    drain(3000);
    if (causes_seen[1] != victims)
      fail($sformatf("fills to a poisoned set took %0d victims", causes_seen[1] - victims));
    write_to_poisoned(lines_a[5]);
    write_to_poisoned(lines_a[1]);

    // cleared, the error comes back at the next lookup, here by a notice
    wait_ns(250.0);
    ring_write(8'd2, 32'h0000_00FF);
    expect_register(8'd3, 32'hFFFF_FFFF, 32'd0, "once ERROR[7:0] is cleared");
    command(5, lines_a[1], 1'b0, 1'b0);
    drain(3000);
    wait_ns(250.0);
    expect_register(8'd2, 32'h0000_00FF, 32'(1 << SLICE_A), "after a notice to a poisoned set");
    expect_register(8'd3, 32'hFFFF_FFFF, parity_info(SLICE_A, SET_A, 2), "after a notice to a poisoned set");

    // Two failing ways in a second slice. ERROR_INFO keeps the first error
    // until ERROR[7:0] is 0, and then takes the lowest failing way.
    fill_and_wait(0, lines_b[0], 1'b0);
    fill_and_wait(6, lines_b[1], 1'b0);
    fill_and_wait(7, lines_b[2], 1'b1);
    corrupt_filter_word(lines_b[1], 1, 34'h1 << 25);
    corrupt_filter_word(lines_b[2], 2, 34'h1 << 31);
    write_to_poisoned(lines_b[0]);
    wait_ns(250.0);
    expect_register(8'd2, 32'h0000_00FF, 32'((1 << SLICE_A) | (1 << SLICE_B)), "with two slices poisoned");
    expect_register(8'd3, 32'hFFFF_FFFF, parity_info(SLICE_A, SET_A, 2), "with two slices poisoned");
    ring_write(8'd2, 32'(1 << SLICE_A));
    expect_register(8'd3, 32'hFFFF_FFFF, parity_info(SLICE_A, SET_A, 2), "while ERROR[7:0] is not 0");
    ring_write(8'd2, 32'h0000_00FF);
    expect_register(8'd3, 32'hFFFF_FFFF, 32'd0, "once ERROR[7:0] is cleared");
    write_to_poisoned(lines_b[2]);
    wait_ns(250.0);
    expect_register(8'd2, 32'h0000_00FF, 32'(1 << SLICE_B), "after a lookup of two poisoned ways");
    expect_register(8'd3, 32'hFFFF_FFFF, parity_info(SLICE_B, SET_B, 1), "after a lookup of two poisoned ways");

    // the reset sweep clears both sets
    core_reset(CORE_RESET_CYCLES, 0.3);
    wait_open();
    ring_write(8'd2, 32'h0000_00FF);
    fill_and_wait(3, lines_a[2], 1'b0);
    fill_and_wait(6, lines_b[1], 1'b0);
    begin
      longint earlier [4];
      for (int cause = 0; cause < 4; cause++)
        earlier[cause] = causes_seen[cause];
      send(lines_a[2]);
      send(lines_b[1]);
      drain(3000);
      if (causes_seen[0] - earlier[0] != 2 || causes_seen[2] != earlier[2])
        fail($sformatf("after the sweep two writes to held lines sent %0d invalidates of cause 0 and %0d of cause 2",
                       causes_seen[0] - earlier[0], causes_seen[2] - earlier[2]));
    end
    victims = causes_seen[1];
    for (int index = 0; index < 5; index++)
      fill_and_wait(1, lines_a[index], 1'b0);
    drain(3000);
    if (causes_seen[1] - victims != 1)
      fail($sformatf("five fills to a swept set took %0d victims, expected 1", causes_seen[1] - victims));
    wait_ns(250.0);
    expect_register(8'd2, 32'h0000_00FF, 32'd0, "after the sweep");
    expect_register(8'd3, 32'hFFFF_FFFF, 32'd0, "after the sweep");

    // the fifth fill replaced the oldest line in way 0, which now fails
    corrupt_filter_word(lines_a[4], 0, 34'h1 << 33);
    write_to_poisoned(lines_a[4]);
    wait_ns(250.0);
    expect_register(8'd2, 32'h0000_00FF, 32'(1 << SLICE_A), "after a soft error in way 0");
    expect_register(8'd3, 32'hFFFF_FFFF, parity_info(SLICE_A, SET_A, 0), "after a soft error in way 0");
    read_latency_min = 10;
    read_latency_max = 40;
  endtask

  task automatic test_races();
    race_post_buffer();
    race_core_obligations();
    race_crossed_grants();
    race_parked_notice();
    race_park();
    race_park_release_edge();
    race_late_evict();
    race_one_set();
    race_late_read();
    race_victim_held();
    race_notice_then_hit();
    race_victim_order();
  endtask

  // Ring registers, BROADCAST and the error bits
  task automatic test_ring();
    logic [31:0] value;
    ring_read(8'd0, value);
    ring_read(8'd1, value);
    ring_read(8'd2, value);
    ring_read(8'd3, value);
    ring_read(8'd4, value);
    ring_read(8'd9, value);

    // frames that are not ours pass unchanged, with gaps and reserved bits
    ring_send({8'h05, 8'h80, 8'h00, 8'h01}, 32'h1234_5678);
    ring_send({8'h1C, 8'hC0, 8'h00, 8'h01}, 32'h0000_0001);
    ring_send({8'h1C, 8'h40, 8'h00, 8'h02}, 32'hCAFE_F00D);
    ring_send({8'h1C, 8'h00, 8'h5A, 8'h00}, 32'h0);
    ring_wait_idle();

    // read-only and unknown registers ignore writes
    ring_write(8'd0, 32'hFFFF_FFFF);
    ring_write(8'd3, 32'hFFFF_FFFF);
    ring_write(8'd4, 32'hFFFF_FFFF);
    ring_write(8'd7, 32'hFFFF_FFFF);
    ring_read(8'd0, value);
    ring_read(8'd3, value);
    ring_read(8'd4, value);
    ring_read(8'd7, value);

    // BROADCAST: every write invalidates all eight cores
    ring_write(8'd1, 32'hFFFF_FFFF);
    ring_read(8'd1, value);
    wait_ns(150.0);
    begin
      longint previous;
      previous = causes_seen[2];
      for (int index = 0; index < 24; index++)
        send(line_at(index % 8, 230, index));
      drain(5000);
      if (causes_seen[2] - previous != 8 * 24)
        fail($sformatf("broadcast mode sent %0d cause-2 invalidates for 24 lines", causes_seen[2] - previous));
    end

    // one core leaves its answers waiting, so the core port stops at 16
    answer_hold[5] = 1'b1;
    for (int index = 0; index < 24; index++)
      send(line_at(index % 8, 237, index));
    wait_cycles(400);
    if (golden.most_unanswered[5] != 16)
      fail($sformatf("core 5 had at most %0d unanswered invalidates, expected the limit of 16", golden.most_unanswered[5]));
    answer_hold[5] = 1'b0;
    drain(5000);

    // protocol.BUG=3 (park_broadcast): cores answer a broadcast invalidate
    // while their own fill notices for the line are parked behind the write
    for (int round = 0; round < 8; round++) begin
      logic [33:0] line;
      line = line_at(round, 236, 2);
      send(line);
      wait_cycles(round % 4);
      command(round, line, 1'b0, 1'b0);
      wait_cycles(1);
      command((round + 1) % 8, line, 1'b0, 1'b0);
      wait_cycles(2);
      send(line);
      drain(5000);
    end

    ring_write(8'd1, 32'h0000_0000);
    ring_read(8'd1, value);
    wait_ns(150.0);
    for (int index = 0; index < 8; index++)
      send(line_at(index, 231, index));
    drain(5000);

    // error response, bad header and bad notice, each set and cleared
    bresp_errors_pending = 1;
    send(line_at(1, 232, 1));
    drain(3000);
    wait_ns(250.0);
    ring_read(8'd2, value);
    ring_write(8'd2, 32'h0000_0100);
    ring_read(8'd2, value);

    begin
      ingress_line_t entry;
      entry = make_line(line_at(2, 233, 1), 0);
      entry.header[5:0] = 6'h24;
      queue_line(entry);
      drain(3000);
      wait_ns(250.0);
      ring_read(8'd2, value);
      ring_write(8'd2, 32'h0000_0200);
      ring_read(8'd2, value);
      entry = make_line(line_at(3, 233, 1), 0);
      entry.header[63:47] = 17'h1_0000;
      queue_line(entry);
      drain(3000);
      wait_ns(250.0);
      ring_read(8'd2, value);
    end

    raw_notice(4, line_at(4, 234, 1), 1'b0, 5'h11);
    drain(3000);
    wait_ns(250.0);
    ring_read(8'd2, value);
    if (value[10:9] != 2'b11)
      fail($sformatf("ERROR reads %h after a bad header and a bad notice", value));
    // the bad fill notice was applied, so a write to its line invalidates core 4
    begin
      longint previous;
      previous = invalidates_seen[4];
      send(line_at(4, 234, 1));
      drain(3000);
      if (invalidates_seen[4] != previous + 1)
        fail("a notice with reserved bits set was not applied");
    end
    ring_write(8'd2, 32'hFFFF_FFFF);
    ring_read(8'd2, value);
    ring_read(8'd3, value);

    // an event close to the clearing write may survive it, and no other bit
    bresp_errors_pending = 1;
    send(line_at(5, 235, 1));
    for (int waited = 0; bresp_errors_pending != 0 && waited < 2000; waited++)
      @(posedge clk_core);
    ring_write(8'd2, 32'h0000_0100);
    drain(3000);
    wait_ns(250.0);
    ring_read(8'd2, value);
    ring_write(8'd2, 32'h0000_0700);
    ring_read(8'd2, value);
  endtask

  // Background traffic for the reset tests
  logic background;
  initial background = 1'b0;

  task automatic background_line();
    if (background && ingress_queue.size() < 3 && noise.chance(60))
      queue_line(make_line(line_at(noise.range(0, 7), noise.range(0, 31), 60), 1));
  endtask

  always @(posedge clk_core)
    if (rst_core_n && ports_open)
      background_line();

  // Each reset alone in mid-traffic, then both together, at the minimum lengths
  task automatic test_reset();
    logic [31:0] value;
    logic [33:0] pool[$];
    for (int index = 0; index < 64; index++)
      pool.push_back(line_at(index % 8, index / 8, 60));
    core_pool = pool;
    core_fill_percent = 30;
    core_auto = 1'b1;
    aw_stall = STALL_RANDOM;
    w_stall = STALL_RANDOM;
    b_stall = STALL_RANDOM;
    inv_stall = STALL_RANDOM;
    stall_percent = 60;
    ring_write(8'd1, 32'h1);
    background = 1'b1;

    for (int round = 0; round < 4; round++) begin
      wait_cycles(300 + 37 * round);

      // core reset alone; STATUS reads 0 through the sweep and CONFIG is kept
      fork
        core_reset(CORE_RESET_CYCLES, 0.1 + 0.2 * round);
        begin
          wait_cycles(8);
          ring_read(8'd4, value);
          ring_read(8'd1, value);
        end
      join
      first_access_after_reset();
      wait_cycles(200);
      ring_read(8'd4, value);

      // ring reset alone; traffic goes on and the first frame after it is taken
      fork
        ring_reset(RING_RESET_CYCLES, 0.4 + 0.9 * round);
        begin
          wait_ring_cycles(2);
          ring_send({8'h1C, 8'h00, 8'h00, 8'h01}, 32'h0);
        end
      join
      ring_read(8'd1, value);
      ring_read(8'd2, value);
      wait_ns(150.0);
      ring_write(8'd1, 32'h1);
    end

    // words sent during a ring reset are ignored
    ring_send_in_reset = 1'b1;
    ring_reset(RING_RESET_CYCLES + 4, 1.1);
    ring_send_in_reset = 1'b0;
    ring_read(8'd1, value);
    ring_write(8'd1, 32'h1);

    // both together, with the ring node taking a frame in its first cycle
    for (int round = 0; round < 3; round++) begin
      wait_cycles(200);
      fork
        core_reset(CORE_RESET_CYCLES, 0.3 + 0.2 * round);
        ring_reset(RING_RESET_CYCLES, 1.7 - 0.5 * round);
        begin
          wait_ring_cycles(2);
          ring_send({8'h1C, 8'h00, 8'h00, 8'h04}, 32'h0);
        end
      join
      first_access_after_reset();
      ring_read(8'd1, value);
      ring_write(8'd1, 32'h1);
    end

    background = 1'b0;
    core_auto = 1'b0;
    aw_stall = STALL_NONE;
    w_stall = STALL_NONE;
    b_stall = STALL_NONE;
    inv_stall = STALL_NONE;
    drain(20000);
    ring_read(8'd2, value);
  endtask

  // A beat and a notice wait at the closed ports, and must be taken in the
  // first cycle after the ports open.
  task automatic first_access_after_reset();
    send(line_at(noise.range(0, 7), 250, 61));
    command(noise.range(0, 7), line_at(noise.range(0, 7), 251, 61), 1'b0, 1'b0);
    wait_open();
    wait_cycles(2);
    if (first_accept_cycle != ports_open_cycle)
      fail($sformatf("the first beat after the reset was taken at cycle %0d, the ports opened at %0d", first_accept_cycle, ports_open_cycle));
  endtask

  // A reset of each domain at every cycle of the crossings between them.
  // CONFIG and the error events cross over handshakes that never pause and keep
  // to the ring clock. Each step therefore starts a fixed number of ring cycles
  // after the previous release, which follows a ring edge, and finds both
  // handshakes at the same point of their transfers. The step's error event is
  // sent a few cycles in, and the reset comes one cycle later at each step, from
  // before the event's load to after the load that follows it, for transfers of
  // up to 30 ns at any phase. The ring reset acts only at ring edges, so its
  // steps are whole ring cycles.

  // slots in ring cycles, leads and steps in cycles of the reset's own clock
  localparam int CORE_CROSSING_SLOT = 150;
  localparam int CORE_CROSSING_LEAD = 4;
  localparam int CORE_CROSSING_STEPS = 72;
  localparam int RING_CROSSING_SLOT = 100;
  localparam int RING_CROSSING_LEAD = 3;
  localparam int RING_CROSSING_STEPS = 16;

  real crossing_release_ns;

  task automatic crossing_slot(int ring_cycles);
    real slot_end_ns;
    slot_end_ns = crossing_release_ns + ring_cycles * RING_PERIOD_NS;
    if (now_ns() > slot_end_ns)
      fail($sformatf("a reset crossing step overran its %0d ring cycles", ring_cycles));
    else
      #(slot_end_ns - now_ns());
    @(posedge clk_ring);
  endtask

  // The release follows a ring edge, so the core reset lasts 16 to 20 cycles.
  task automatic crossing_core_reset(real offset_ns);
    @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b0;
    trace("core reset asserted");
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(posedge clk_ring);
    #(0.2);
    rst_core_n = 1'b1;
    trace("core reset released");
    crossing_release_ns = now_ns();
  endtask

  task automatic crossing_ring_reset();
    ring_reset(RING_RESET_CYCLES, 0.2);
    crossing_release_ns = now_ns();
  endtask

  task automatic test_reset_crossings();
    logic [31:0] value;
    ring_write(8'd1, 32'h1);

    // core reset, with a first one to set the pace
    crossing_core_reset(0.0);
    wait_open();
    for (int offset = 0; offset < CORE_CROSSING_STEPS; offset++) begin
      ingress_line_t entry;

      // an error event close to the core reset may be lost
      entry = make_line(line_at(offset % 8, 240, offset), 0);
      entry.header[3:0] = 4'h8;
      crossing_slot(CORE_CROSSING_SLOT);
      fork
        begin
          wait_cycles(CORE_CROSSING_LEAD);
          queue_line(entry);
        end
        begin
          wait_cycles(offset);
          crossing_core_reset(0.05 * (offset % 10));
        end
      join
      wait_open();

      // CONFIG survives and the error path still works
      for (int index = 0; index < 2; index++)
        send(line_at(index + offset % 6, 241, offset));
      entry = make_line(line_at(7, 242, offset), 0);
      entry.header[50] = 1'b1;
      queue_line(entry);
      drain(4000);
      wait_ns(250.0);
      ring_read(8'd2, value);
      if (!value[9])
        fail("ERROR.HEADER lost after a core reset");
      ring_write(8'd2, 32'hFFFF_FFFF);
    end

    // ring reset, with a first one to set the pace
    crossing_ring_reset();
    ring_write(8'd1, 32'h1);
    for (int offset = 0; offset < RING_CROSSING_STEPS; offset++) begin
      ingress_line_t entry;
      entry = make_line(line_at(offset % 8, 243, offset), 0);
      entry.header[1] = 1'b1;
      crossing_slot(RING_CROSSING_SLOT);
      fork
        begin
          wait_ring_cycles(RING_CROSSING_LEAD);
          queue_line(entry);
        end
        begin
          wait_ring_cycles(offset);
          crossing_ring_reset();
        end
      join
      for (int index = 0; index < 3; index++)
        send(line_at(index, 244, offset));
      ring_read(8'd2, value);
      wait_ns(120.0);
      for (int index = 0; index < 3; index++)
        send(line_at(index + 3, 244, offset));
      drain(3000);
      ring_write(8'd1, 32'h1);
      wait_ns(120.0);
      send(line_at(6, 245, offset));
      drain(3000);
      ring_write(8'd2, 32'hFFFF_FFFF);
    end
    ring_write(8'd1, 32'h0);
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 48'd0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    noise = new(seed ^ 64'h5555);
    golden = new();
    clear_counters();
    watchdog_ns = 100000;
    if ($value$plusargs("watchdog_ns=%d", watchdog_ns))
      $display("watchdog at %0d ns", watchdog_ns);

    // both resets from the random start state, at their minimum lengths
    golden.ring_reset_start(0.0);
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        #(0.4);
        rst_ring_n = 1'b1;
        golden.ring_reset_end(now_ns());
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(0.2);
        rst_core_n = 1'b1;
      end
    join
    wait_open();

    case (test)
      "workload": test_workload(1'b0);
      "workload_random": test_workload(1'b1);
      "latency": test_latency();
      "filter": begin
        test_filter();
        test_victims();
      end
      "stall_aw": test_stalls(0);
      "stall_w": test_stalls(1);
      "stall_b": test_stalls(2);
      "races": test_races();
      "sets": test_sets();
      "ring": test_ring();
      "reset": test_reset();
      "reset_crossings": test_reset_crossings();
      default: fail({"unknown test ", test});
    endcase
    drain(20000);
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: the %s run did not finish in %0d ns", test, watchdog_ns));
    finish_run();
  end

endmodule
