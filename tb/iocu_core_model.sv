// One core of the cluster as the IOCU sees it: notices, invalidates and its own memory traffic

module iocu_core_model
  import iocu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  core_index,
  output logic        nt_valid,
  input  logic        nt_ready,
  output logic [39:0] nt_data,
  input  logic        inv_valid,
  output logic        inv_ready,
  input  logic [35:0] inv_data,
  output logic        ack_valid,
  input  logic        ack_ready
);

  typedef struct packed {
    logic [33:0]  line;
    longint       issue_at;
    longint       return_at;
    logic         store;
    logic [511:0] data;
  } read_t;

  typedef struct packed {
    logic [33:0] line;
    longint      done_at;
    logic        for_invalidate;
  } writeback_t;

  typedef struct packed {
    logic [33:0] line;
    logic [1:0]  cause;
  } received_t;

  random_source noise;
  int core;
  logic [39:0] notice_queue[$];
  logic [33:0] notice_line;
  longint notice_presented;
  read_t reads[$];
  writeback_t writebacks[$];
  received_t received[$];
  logic [511:0] copies [logic [33:0]];
  logic store_wanted [logic [33:0]];
  logic tracked [logic [33:0]];
  longint answer_at;
  logic answer_armed;
  int acks_to_send;
  int inv_window;
  logic inv_open;

  initial begin
    noise = null;
    nt_valid = 1'b0;
    nt_data = '0;
    inv_ready = 1'b0;
    ack_valid = 1'b0;
    acks_to_send = 0;
    answer_armed = 1'b0;
    answer_at = 0;
    inv_window = 0;
    inv_open = 1'b1;
    notice_presented = 0;
    notice_line = '0;
  end

  always_comb core = int'(core_index);

  function automatic void change(logic [33:0] line, logic [2:0] value);
    set_state(core, line, value);
    if (value == LINE_INVALID)
      tracked.delete(line);
    else
      tracked[line] = 1'b1;
  endfunction

  function automatic void send_notice(logic [33:0] line, logic evict, logic [4:0] reserved);
    notice_queue.push_back({line, reserved, evict});
  endfunction

  function automatic void start_fill(logic [33:0] line, logic store, logic [4:0] reserved);
    change(line, LINE_NOTICE);
    store_wanted[line] = store;
    send_notice(line, 1'b0, reserved);
  endfunction

  function automatic void start_writeback(logic [33:0] line, logic for_invalidate);
    writeback_t entry;
    entry.line = line;
    entry.done_at = cycle + noise.range(writeback_latency_min, writeback_latency_max);
    entry.for_invalidate = for_invalidate;
    writebacks.push_back(entry);
    change(line, LINE_WRITEBACK);
  endfunction

  // Drop a line of our own accord. A clean line is dropped at once and a
  // dirty one after its write-back; the evict notice follows either way.
  function automatic void start_evict(logic [33:0] line, logic [4:0] reserved);
    logic [2:0] value;
    value = state_of(core, line);
    if (value == LINE_VALID) begin
      copies.delete(line);
      change(line, LINE_EVICT);
      send_notice(line, 1'b1, reserved);
    end else if (value == LINE_DIRTY) begin
      start_writeback(line, 1'b0);
    end
  endfunction

  function automatic int held();
    return tracked.num();
  endfunction

  function automatic logic next_inv_ready();
    if (inv_hold[core])
      return 1'b0;
    case (inv_stall)
      STALL_RANDOM: return noise.chance(stall_percent);
      STALL_LONG: begin
        if (inv_window <= 0) begin
          inv_open = !inv_open;
          inv_window = inv_open ? noise.range(2, 30) : noise.range(20, 200);
        end
        inv_window--;
        return inv_open;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (noise == null)
      noise = new(seed ^ 64'h3333 ^ {61'd0, core_index});
    if (!rst_n) begin
      notice_queue.delete();
      reads.delete();
      writebacks.delete();
      received.delete();
      copies.delete();
      store_wanted.delete();
      tracked.delete();
      acks_to_send = 0;
      answer_armed = 1'b0;
      nt_valid <= 1'b0;
      nt_data <= {noise.next(), noise.next()};
      inv_ready <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      logic notice_free;

      // notice completion
      notice_free = !nt_valid;
      if (nt_valid && nt_ready) begin
        notices_done++;
        notice_done_cycle[core] = cycle;
        if (cycle - notice_presented > notice_wait_max)
          notice_wait_max = cycle - notice_presented;
        if (nt_data[0]) begin
          if (state_of(core, notice_line) == LINE_EVICT)
            change(notice_line, LINE_INVALID);
        end else begin
          read_t entry;
          entry.line = notice_line;
          entry.issue_at = cycle + 1 + noise.range(0, read_delay_max);
          entry.return_at = entry.issue_at + noise.range(read_latency_min, read_latency_max);
          entry.store = store_wanted.exists(notice_line) ? store_wanted[notice_line] : 1'b0;
          entry.data = '0;
          reads.push_back(entry);
          change(notice_line, LINE_FILL);
        end
        notice_free = 1'b1;
      end

      // own memory reads
      for (int index = 0; index < reads.size(); index++) begin
        if (reads[index].issue_at == cycle)
          reads[index].data = memory_read(reads[index].line);
      end
      // A read of latency 0 returns at its issue edge, one cycle after the notice
      for (int index = reads.size() - 1; index >= 0; index--) begin
        if (reads[index].return_at <= cycle && reads[index].issue_at <= cycle) begin
          logic [511:0] data;
          logic [33:0] line;
          line = reads[index].line;
          data = reads[index].data;
          if (reads[index].store) begin
            data[32*noise.range(0, 15) +: 32] = noise.next();
            change(line, LINE_DIRTY);
          end else begin
            change(line, LINE_VALID);
          end
          copies[line] = data;
          accesses_done[core]++;
          if (publish_fills)
            published.push_back(line);
          reads.delete(index);
        end
      end

      // own write-backs
      for (int index = writebacks.size() - 1; index >= 0; index--) begin
        if (writebacks[index].done_at <= cycle) begin
          logic [33:0] line;
          line = writebacks[index].line;
          memory_write(line, copies[line], {64{1'b1}});
          copies.delete(line);
          if (writebacks[index].for_invalidate) begin
            change(line, LINE_INVALID);
          end else begin
            change(line, LINE_EVICT);
            send_notice(line, 1'b1, 5'd0);
          end
          writebacks.delete(index);
        end
      end

      // accept invalidates
      if (inv_valid && inv_ready) begin
        received_t entry;
        entry.line = inv_data[33:0];
        entry.cause = inv_data[35:34];
        received.push_back(entry);
        invalidates_seen[core]++;
        last_invalidate[core] = inv_data;
      end
      inv_ready <= next_inv_ready();

      // answer the oldest invalidate once the line allows it
      if (received.size() > 0 && !answer_hold[core]) begin
        logic [33:0] line;
        logic [2:0] value;
        logic answerable;
        line = received[0].line;
        value = state_of(core, line);
        answerable = 1'b0;
        case (value)
          LINE_INVALID, LINE_NOTICE, LINE_EVICT: answerable = 1'b1;
          LINE_VALID: begin
            copies.delete(line);
            change(line, LINE_INVALID);
            answerable = 1'b1;
          end
          LINE_DIRTY: start_writeback(line, 1'b1);
          default: answerable = 1'b0;
        endcase
        if (answerable) begin
          if (!answer_armed) begin
            answer_armed = 1'b1;
            answer_at = cycle + noise.range(0, answer_delay_max);
          end
          if (answer_at <= cycle) begin
            void'(received.pop_front());
            acks_to_send++;
            answer_armed = 1'b0;
          end
        end
      end

      // acknowledgment channel
      if (ack_valid && ack_ready) begin
        acks_to_send--;
        answers_sent[core]++;
      end
      ack_valid <= acks_to_send > 0;

      // commands from the test, then traffic of our own
      if (notice_free && notice_queue.size() == 0 && core_commands[core].size() > 0) begin
        core_command_t command;
        logic [2:0] value;
        command = core_commands[core][0];
        value = state_of(core, command.line);
        if (command.raw) begin
          void'(core_commands[core].pop_front());
          send_notice(command.line, command.evict, command.reserved);
        end else if (command.evict) begin
          if (value == LINE_VALID || value == LINE_DIRTY || value == LINE_INVALID) begin
            void'(core_commands[core].pop_front());
            start_evict(command.line, command.reserved);
          end else if (value == LINE_EVICT || value == LINE_WRITEBACK) begin
            void'(core_commands[core].pop_front());
          end
        end else if (value == LINE_INVALID) begin
          void'(core_commands[core].pop_front());
          start_fill(command.line, command.store, command.reserved);
        end else if (value == LINE_VALID || value == LINE_DIRTY) begin
          void'(core_commands[core].pop_front());
        end
      end else if (core_auto && notice_free && notice_queue.size() == 0 && core_pool.size() > 0
                   && noise.chance(core_fill_percent)) begin
        logic [33:0] line;
        logic [2:0] value;
        line = core_pool[noise.range(0, core_pool.size() - 1)];
        value = state_of(core, line);
        if (avoid_in_flight && is_in_flight(line))
          value = LINE_NOTICE;
        if (value == LINE_INVALID && held() < core_held_limit)
          start_fill(line, noise.chance(core_store_percent), 5'd0);
        else if ((value == LINE_VALID || value == LINE_DIRTY) && noise.chance(core_evict_percent * 10))
          start_evict(line, 5'd0);
      end

      // present the next notice
      if (notice_free) begin
        if (notice_queue.size() > 0) begin
          logic [39:0] word;
          word = notice_queue.pop_front();
          nt_valid <= 1'b1;
          nt_data <= word;
          notice_line = word[39:6];
          notice_presented = cycle + 1;
          trace($sformatf("core %0d presents %s %h", core, word[0] ? "evict" : "fill", {word[39:6], 6'd0}));
        end else begin
          nt_valid <= 1'b0;
          nt_data <= {noise.next(), noise.next()};
        end
      end
    end
    core_outstanding[core] = notice_queue.size() + int'(nt_valid) + reads.size() + writebacks.size()
                             + received.size() + acks_to_send + core_commands[core].size();
  end

endmodule
