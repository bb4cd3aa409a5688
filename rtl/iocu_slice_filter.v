// Snoop filter pipeline with the address-match table and the notice table
//
// An operation starts in a cycle in which the filter is idle: we compare the registered
// write and notice candidates with every AMT entry and the parked notices, pick one, and
// present its set to the four ways. In the next cycle the lookup unit decides hit, victim
// and the new words, which are written back at the following edge together with the new
// AMT entry, so one operation completes every two cycles. Write entries leave the AMT in
// order at their write responses, victim entries when their last acknowledgment returns.
module iocu_slice_filter #(
  parameter AMT_DEPTH   = 16,
  parameter INDEX_WIDTH = 4,
  parameter COUNT_WIDTH = 5
) (
  input  wire                     clk_core,
  input  wire                     rst_core_n,

  input  wire                     line_valid,
  input  wire [30:0]              line_addr,
  output wire                     line_start,

  input  wire                     nt_valid,
  input  wire [2:0]               nt_core,
  input  wire                     nt_evict,
  input  wire [30:0]              nt_addr,
  output reg                      ntd_valid,
  output reg  [2:0]               ntd_core,

  input  wire                     snd_valid,
  input  wire                     bd_valid,
  input  wire                     cfg_broadcast,
  output wire                     done_first,
  output wire                     done_second,

  output reg                      request_valid,
  output reg  [1:0]               request_kind,
  output reg  [INDEX_WIDTH-1:0]   request_index,
  output wire [AMT_DEPTH*8-1:0]   amt_pending_flat,
  output wire [AMT_DEPTH*31-1:0]  amt_addr_flat,
  input  wire [AMT_DEPTH*8-1:0]   ack_clear,

  output reg                      err_parity,
  output reg  [7:0]               err_set,
  output reg  [1:0]               err_way,
  output reg                      sweep_done,
  output wire                     work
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

  integer k;
  integer step;

  // Operation in its lookup cycle
  reg                    op_valid;
  reg                    op_write;
  reg                    op_evict;
  reg  [2:0]             op_core;
  reg  [30:0]            op_addr;
  reg  [INDEX_WIDTH-1:0] op_alloc;
  reg                    op_broadcast;
  reg                    op_install_parity;
  wire                   op_fill = op_valid & ~op_write & ~op_evict;

  // Notice candidate
  reg                    ncand_valid;
  reg  [2:0]             ncand_core;
  reg                    ncand_evict;
  reg  [30:0]            ncand_addr;
  reg                    ncand_proceed;

  // Sweep
  reg                    sweep_active;
  reg  [7:0]             sweep_set;

  wire [AMT_DEPTH-1:0]   amt_valid;
  wire [AMT_DEPTH-1:0]   notice_match;
  wire [AMT_DEPTH-1:0]   line_victim_match;
  wire [AMT_DEPTH-1:0]   free_vector;
  wire [AMT_DEPTH-1:0]   pending_clear_done;

  wire [7:0]             tab_valid;
  wire [7:0]             tab_evict;
  wire [7:0]             tab_parked;
  wire [7:0]             tab_eligible;
  wire [7:0]             tab_line_match;
  wire [8*31-1:0]        tab_addr_flat;

  // Free AMT entry, lowest index first
  reg  [INDEX_WIDTH-1:0] alloc_index;
  reg                    free_any;

  always @(*) begin
    alloc_index = {INDEX_WIDTH{1'b0}};
    free_any = 1'b0;
    for (k = AMT_DEPTH - 1; k >= 0; k = k - 1) begin
      if (!amt_valid[k]) begin
        alloc_index = k[INDEX_WIDTH-1:0];
        free_any = 1'b1;
      end
    end
  end

  // Start decision
  wire can_start = sweep_done & ~op_valid;
  wire notice_blocked = ~ncand_proceed & (|notice_match);
  wire notice_ok = ncand_valid & ~notice_blocked & (ncand_evict | free_any);
  wire write_ok = line_valid & free_any & ~(|line_victim_match) & ~(|tab_line_match);
  reg  turn_notice;

  wire park_now = can_start & ncand_valid & notice_blocked;
  wire start_notice = can_start & notice_ok & (~write_ok | turn_notice);
  wire start_write = can_start & write_ok & ~start_notice;
  wire start = start_notice | start_write;

  assign line_start = start_write;

  // A write to the notice's own line that takes the slot in the parking cycle joins its
  // wait mask, or the notice could be applied before that write reaches memory.
  wire same_line = (line_addr == ncand_addr);
  wire [AMT_DEPTH-1:0] alloc_onehot = {{(AMT_DEPTH-1){1'b0}}, 1'b1} << alloc_index;
  wire [AMT_DEPTH-1:0] park_mask = notice_match | ({AMT_DEPTH{start_write & same_line}} & alloc_onehot);

  always @(posedge clk_core) begin
    if (!rst_core_n)
      turn_notice <= 1'b0;
    else if (start)
      turn_notice <= start_write;
  end

  // Operation register
  always @(posedge clk_core) begin
    if (!rst_core_n)
      op_valid <= 1'b0;
    else
      op_valid <= start;
  end

  // The fields load in every idle cycle and are read only with op_valid, so the
  // start decision reaches their D pins and no clock gate.
  always @(posedge clk_core) begin
    if (can_start) begin
      op_write <= start_write;
      op_evict <= start_notice & ncand_evict;
      op_core <= ncand_core;
      op_addr <= start_write ? line_addr : ncand_addr;
      op_alloc <= alloc_index;
      op_broadcast <= cfg_broadcast;
      op_install_parity <= start_write ? ~(^line_addr[30:8]) : ~(^ncand_addr[30:8]);
    end
  end

  // Lookup
  wire [135:0] way_words;
  wire [135:0] way_new_words;
  wire [3:0]   way_write;
  wire         hit;
  wire [7:0]   hit_presence;
  wire         poison;
  wire [1:0]   poison_way;
  wire         victim;
  wire [22:0]  victim_tag;
  wire [7:0]   victim_presence;
  wire [7:0]   core_bit = 8'd1 << op_core;

  iocu_slice_lookup u_lookup (
    .way_words       (way_words),
    .op_tag          (op_addr[30:8]),
    .core_bit        (core_bit),
    .op_write        (op_write),
    .op_fill         (op_fill),
    .op_evict        (op_evict),
    .install_parity  (op_install_parity),
    .way_write       (way_write),
    .way_new_words   (way_new_words),
    .hit             (hit),
    .hit_presence    (hit_presence),
    .poison          (poison),
    .poison_way      (poison_way),
    .victim          (victim),
    .victim_tag      (victim_tag),
    .victim_presence (victim_presence)
  );

  // Write results
  wire        write_all = op_broadcast | poison;
  wire [7:0]  write_pending = write_all ? 8'hff : hit_presence;
  wire        alloc_write = op_valid & op_write;
  wire        alloc_victim = op_valid & victim;
  wire        alloc = alloc_write | alloc_victim;
  wire        alloc_reserved = op_valid & ~op_evict;
  wire [30:0] alloc_addr = alloc_write ? op_addr : {victim_tag, op_addr[7:0]};
  wire [7:0]  alloc_pending = alloc_write ? write_pending : victim_presence;
  wire        write_clean = alloc_write & ~write_all & ~hit;

  // Invalidate request, registered at the write-back so that the lookup does not reach
  // the request queue pointers
  always @(posedge clk_core) begin
    if (!rst_core_n)
      request_valid <= 1'b0;
    else
      request_valid <= alloc_write ? (write_all | hit) : alloc_victim;
  end

  always @(posedge clk_core) begin
    if (op_valid) begin
      request_kind <= op_write ? (write_all ? 2'd2 : 2'd0) : 2'd1;
      request_index <= op_alloc;
    end
  end

  // Filter ways. They are read in every idle cycle that has a candidate, so only the
  // address waits for the start decision.
  wire [7:0] start_set = (start_notice | ~line_valid) ? ncand_addr[7:0] : line_addr[7:0];
  wire [7:0] way_addr = sweep_active ? sweep_set : (op_valid ? op_addr[7:0] : start_set);
  wire       way_enable = sweep_active | op_valid | (can_start & (line_valid | ncand_valid));

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : way
      wire        write = sweep_active | (op_valid & way_write[w]);
      wire [33:0] wdata = way_new_words[34*w +: 34] & {34{op_valid}};

      iocu_sram_filter u_sram (
        .clk    (clk_core),
        .enable (way_enable),
        .write  (write),
        .addr   (way_addr),
        .wdata  (wdata),
        .rdata  (way_words[34*w +: 34])
      );
    end
  endgenerate

  // Reset sweep
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      sweep_active <= 1'b0;
      sweep_done <= 1'b0;
    end else if (sweep_active) begin
      if (sweep_set == 8'hff) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
      end
    end else if (!sweep_done) begin
      sweep_active <= 1'b1;
    end
  end

  // Zero outside the sweep, so the counter needs no enable and the reset pin no clock gate
  always @(posedge clk_core) begin
    if (!rst_core_n)
      sweep_set <= 8'd0;
    else
      sweep_set <= sweep_active ? sweep_set + 8'd1 : 8'd0;
  end

  // Parity errors
  always @(posedge clk_core) begin
    if (!rst_core_n)
      err_parity <= 1'b0;
    else
      err_parity <= op_valid & poison;
  end

  // Set and way count only with err_parity, so they load with every operation and
  // the parity trees reach no clock gate.
  always @(posedge clk_core) begin
    if (op_valid) begin
      err_set <= op_addr[7:0];
      err_way <= poison_way;
    end
  end

  // Notice done, one edge after the write-back
  reg       ntd_stage;
  reg [2:0] ntd_stage_core;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ntd_stage <= 1'b0;
      ntd_valid <= 1'b0;
    end else begin
      ntd_stage <= op_valid & ~op_write;
      ntd_valid <= ntd_stage;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ntd_stage_core <= 3'd0;
      ntd_core <= 3'd0;
    end else begin
      if (op_valid & ~op_write)
        ntd_stage_core <= op_core;
      if (ntd_stage)
        ntd_core <= ntd_stage_core;
    end
  end

  // Write order, for head-ready and write responses
  reg [INDEX_WIDTH-1:0] order_slot [0:AMT_DEPTH-1];
  reg [INDEX_WIDTH-1:0] order_tail;
  reg [INDEX_WIDTH-1:0] order_send;
  reg [INDEX_WIDTH-1:0] order_second;
  reg [INDEX_WIDTH-1:0] order_free;
  reg [COUNT_WIDTH-1:0] unsent_looked;

  always @(posedge clk_core) begin
    if (alloc_write)
      order_slot[order_tail] <= op_alloc;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      order_tail <= {INDEX_WIDTH{1'b0}};
      order_send <= {INDEX_WIDTH{1'b0}};
      order_second <= {{(INDEX_WIDTH-1){1'b0}}, 1'b1};
      order_free <= {INDEX_WIDTH{1'b0}};
      unsent_looked <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (alloc_write)
        order_tail <= next_index(order_tail);
      if (snd_valid)
        order_send <= order_second;
      // Rebuilt from order_send when idle, so that only the five bits of order_send
      // keep snd_valid as an enable, too few for a clock gate
      order_second <= next_index(snd_valid ? order_second : order_send);
      if (bd_valid)
        order_free <= next_index(order_free);
      if (alloc_write & ~snd_valid)
        unsent_looked <= unsent_looked + 1'b1;
      else if (~alloc_write & snd_valid)
        unsent_looked <= unsent_looked - 1'b1;
    end
  end

  wire [INDEX_WIDTH-1:0] head_first = order_slot[order_send];
  wire [INDEX_WIDTH-1:0] head_second = order_slot[order_second];
  wire [INDEX_WIDTH-1:0] response_index = order_slot[order_free];

  // The acknowledgments applied at this edge already count, so head-ready rises at the
  // same edge and needs no further clock edge from busy.
  assign done_first = (unsent_looked != 0) ? pending_clear_done[head_first] : write_clean;
  assign done_second = (unsent_looked > 1) ? pending_clear_done[head_second] : ((unsent_looked == 1) & write_clean);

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

  // AMT entries
  genvar i;
  generate
    for (i = 0; i < AMT_DEPTH; i = i + 1) begin : amt
      reg        valid;
      reg        victim_entry;
      reg [30:0] addr;
      reg [7:0]  pending;

      wire [7:0] clear = ack_clear[8*i +: 8];
      wire [7:0] pending_left = pending & ~clear;
      wire       reserved_here = alloc_reserved & (op_alloc == i);
      wire       alloc_here = alloc & (op_alloc == i);
      wire       response_here = bd_valid & (response_index == i);

      assign pending_clear_done[i] = (pending_left == 8'd0);
      assign free_vector[i] = valid & (response_here | (victim_entry & pending_clear_done[i]));
      assign amt_valid[i] = valid;
      assign amt_addr_flat[31*i +: 31] = addr;
      assign amt_pending_flat[8*i +: 8] = pending;
      assign notice_match[i] = valid & (addr == ncand_addr);
      assign line_victim_match[i] = valid & victim_entry & (addr == line_addr);

      always @(posedge clk_core) begin
        if (!rst_core_n)
          valid <= 1'b0;
        else if (alloc_here)
          valid <= 1'b1;
        else if (free_vector[i])
          valid <= 1'b0;
      end

      // The fields of the reserved entry are written whether or not a fill finds a victim,
      // so only the valid bit waits for the lookup. The entry is free, so nothing reads them.
      always @(posedge clk_core) begin
        if (reserved_here) begin
          victim_entry <= ~op_write;
          addr <= alloc_addr;
        end
      end

      // No enable, because the acknowledgment clears come from deep in the
      // invalidate unit and would otherwise end on a clock gate
      always @(posedge clk_core) begin
        if (reserved_here)
          pending <= alloc_pending;
        else
          pending <= pending_left;
      end

      always @(posedge clk_core) begin
        if (rst_core_n && checks_live && alloc_here)
          assert (!valid);
      end
    end
  endgenerate

  // Notice pin register
  // The table takes a notice one edge after the pins, so that nt_valid and nt_core
  // reach no clock gate. The fields load in every cycle and count only with notice_valid.
  reg        notice_valid;
  reg [2:0]  notice_core;
  reg        notice_evict;
  reg [30:0] notice_addr;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      notice_valid <= 1'b0;
    else
      notice_valid <= nt_valid;
  end

  always @(posedge clk_core) begin
    notice_core <= nt_core;
    notice_evict <= nt_evict;
    notice_addr <= nt_addr;
  end

  // Notice table, one entry for each core
  reg  [2:0] rr_pointer;
  reg  [2:0] pick_core;
  reg        pick_found;
  reg  [2:0] pick_slot;
  wire       ncand_consumed = start_notice | park_now;
  wire       ncand_load = (~ncand_valid | ncand_consumed) & pick_found;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : notice
      reg                 valid;
      reg                 evict;
      reg                 parked;
      reg                 taken;
      reg [30:0]          addr;
      reg [AMT_DEPTH-1:0] wait_mask;

      wire capture = notice_valid & (notice_core == c);
      wire applied = op_valid & ~op_write & (op_core == c);
      wire park = park_now & (ncand_core == c);
      wire load = ncand_load & (pick_core == c);

      assign tab_valid[c] = valid;
      assign tab_evict[c] = evict;
      assign tab_parked[c] = parked;
      assign tab_addr_flat[31*c +: 31] = addr;
      assign tab_eligible[c] = valid & ~taken & ~(parked & (|wait_mask));
      assign tab_line_match[c] = valid & parked & (addr == line_addr);

      always @(posedge clk_core) begin
        if (!rst_core_n) begin
          valid <= 1'b0;
          taken <= 1'b0;
          parked <= 1'b0;
        end else if (capture) begin
          valid <= 1'b1;
          taken <= 1'b0;
          parked <= 1'b0;
        end else begin
          if (applied)
            valid <= 1'b0;
          if (load)
            taken <= 1'b1;
          else if (park)
            taken <= 1'b0;
          if (park)
            parked <= 1'b1;
        end
      end

      always @(posedge clk_core) begin
        if (capture) begin
          evict <= notice_evict;
          addr <= notice_addr;
        end
      end

      // The mask has no enable, because the frees come from deep in the AMT and
      // the invalidate unit. A notice parks only while it is the candidate, and
      // a candidate's own mask is empty, so parking can OR its mask in.
      wire [AMT_DEPTH-1:0] wait_next = (wait_mask | ({AMT_DEPTH{park}} & park_mask)) & ~free_vector;

      always @(posedge clk_core) begin
        if (capture)
          wait_mask <= {AMT_DEPTH{1'b0}};
        else
          wait_mask <= wait_next;
      end

      always @(posedge clk_core) begin
        if (rst_core_n && checks_live && capture)
          assert (!valid);
        if (rst_core_n && checks_live && park)
          assert (wait_mask == {AMT_DEPTH{1'b0}});
      end
    end
  endgenerate

  // Round robin over the waiting notices
  always @(*) begin
    pick_found = 1'b0;
    pick_core = 3'd0;
    for (step = 7; step >= 0; step = step - 1) begin
      pick_slot = rr_pointer + step[2:0];
      if (tab_eligible[pick_slot]) begin
        pick_found = 1'b1;
        pick_core = pick_slot;
      end
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rr_pointer <= 3'd0;
      ncand_valid <= 1'b0;
    end else begin
      if (ncand_load)
        rr_pointer <= pick_core + 3'd1;
      ncand_valid <= ncand_load | (ncand_valid & ~ncand_consumed);
    end
  end

  // Written as gates, so that the late load decision reaches the D pins and no clock gate
  wire [35:0] ncand_picked = {pick_core, tab_evict[pick_core], tab_addr_flat[31*pick_core +: 31], tab_parked[pick_core]};
  wire [35:0] ncand_held = {ncand_core, ncand_evict, ncand_addr, ncand_proceed};

  always @(posedge clk_core) begin
    {ncand_core, ncand_evict, ncand_addr, ncand_proceed} <=
      (ncand_picked & {36{ncand_load}}) | (ncand_held & {36{~ncand_load}});
  end

  assign work = ~sweep_done | (|tab_valid) | nt_valid | notice_valid | ncand_valid | op_valid | ntd_stage | request_valid;

  // Checks
  always @(posedge clk_core) begin
    if (rst_core_n && checks_live && start)
      assert (free_any | (start_notice & ncand_evict));
    if (rst_core_n && checks_live && snd_valid)
      assert (unsent_looked != 0);
    if (rst_core_n && checks_live)
      assert (order_second == next_index(order_send));
  end

endmodule
