// State common to the iocu_top testbench models

package iocu_tb_pkg;

  import iocu_ref_pkg::*;

  // Line states held by the core models
  localparam logic [2:0] LINE_INVALID = 3'd0;
  localparam logic [2:0] LINE_NOTICE = 3'd1;
  localparam logic [2:0] LINE_FILL = 3'd2;
  localparam logic [2:0] LINE_VALID = 3'd3;
  localparam logic [2:0] LINE_DIRTY = 3'd4;
  localparam logic [2:0] LINE_WRITEBACK = 3'd5;
  localparam logic [2:0] LINE_EVICT = 3'd6;

  // Stall patterns of the AXI slave and the invalidate channel
  localparam int STALL_NONE = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_LONG = 2;
  localparam int STALL_HOLD = 3;

  typedef struct packed {
    logic [63:0]  header;
    logic [255:0] data0;
    logic [31:0]  strb0;
    logic [255:0] data1;
    logic [31:0]  strb1;
    logic [7:0]   beat_gap;
    logic [7:0]   line_gap;
  } ingress_line_t;

  typedef struct packed {
    logic [33:0] line;
    logic        evict;
    logic        store;
    logic        raw;
    logic [4:0]  reserved;
  } core_command_t;

  // xorshift generator, one for each model so that the order in which
  // processes run does not change the stimulus
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function logic chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int word = 0; word < 8; word++)
        value[32*word +: 32] = next();
      return value;
    endfunction
  endclass

  // Run state
  int error_count = 0;
  longint cycle = 0;
  logic [63:0] seed = 64'd1;
  iocu_ref golden = null;
  logic verbose = 1'b0;

  function automatic void trace(string message);
    if (verbose)
      $display("%0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(string problem);
    if (problem != "")
      fail(problem);
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  // Memory behind the AXI slave and the cores' own port
  logic [511:0] memory [logic [33:0]];

  function automatic logic [511:0] memory_read(logic [33:0] line);
    if (memory.exists(line))
      return memory[line];
    return {16{line[31:0] ^ 32'hA5C3_0F00}};
  endfunction

  function automatic void memory_write(logic [33:0] line, logic [511:0] data, logic [63:0] strobes);
    logic [511:0] value;
    value = memory_read(line);
    for (int byte_index = 0; byte_index < 64; byte_index++)
      if (strobes[byte_index])
        value[8*byte_index +: 8] = data[8*byte_index +: 8];
    memory[line] = value;
  endfunction

  // Line states of the core models, by {core, line}
  logic [2:0] line_state [logic [36:0]];

  function automatic logic [2:0] state_of(int core, logic [33:0] line);
    logic [36:0] key;
    key = {3'(core), line};
    if (line_state.exists(key))
      return line_state[key];
    return LINE_INVALID;
  endfunction

  function automatic void set_state(int core, logic [33:0] line, logic [2:0] value);
    logic [36:0] key;
    key = {3'(core), line};
    if (value == LINE_INVALID)
      line_state.delete(key);
    else
      line_state[key] = value;
  endfunction

  function automatic logic holds_copy(logic [2:0] value);
    return value == LINE_FILL || value == LINE_VALID || value == LINE_DIRTY || value == LINE_WRITEBACK;
  endfunction

  // An inbound line reaches memory at its write response. A core that still
  // holds the line, or has a fill of it in flight, would keep older data.
  int commits = 0;

  function automatic void commit_line(logic [33:0] line, logic [511:0] data, logic [63:0] strobes);
    for (int core = 0; core < 8; core++)
      if (holds_copy(state_of(core, line)))
        fail($sformatf("line %h reached memory while core %0d holds it in state %0d", {line, 6'd0}, core, state_of(core, line)));
    memory_write(line, data, strobes);
    commits++;
  endfunction

  // Ingress source
  ingress_line_t ingress_queue[$];
  longint ingress_lines_accepted = 0;
  logic ingress_active = 1'b0;

  // AXI slave settings
  int aw_stall = STALL_NONE;
  int w_stall = STALL_NONE;
  int b_stall = STALL_NONE;
  int stall_percent = 50;
  int b_latency_min = 2;
  int b_latency_max = 6;
  int bresp_errors_pending = 0;
  logic aw_hold = 1'b0;
  logic w_hold = 1'b0;
  logic b_hold = 1'b0;
  int b_pass = 0;             // responses let through while b_hold is set
  logic w_waits_for_aw = 1'b0;
  logic aw_waits_for_w = 1'b0;

  // Core model settings
  logic core_auto = 1'b0;
  logic [33:0] core_pool[$];
  int core_fill_percent = 10;
  int core_evict_percent = 5;
  int core_store_percent = 20;
  int core_held_limit = 6;
  int read_latency_min = 10;
  int read_latency_max = 40;
  int read_delay_max = 4;
  int writeback_latency_min = 8;
  int writeback_latency_max = 24;
  int answer_delay_max = 4;
  int inv_stall = STALL_NONE;
  logic [7:0] inv_hold = 8'd0;
  logic [7:0] answer_hold = 8'd0;
  logic publish_fills = 1'b0;
  logic avoid_in_flight = 1'b0;
  int in_flight [logic [33:0]];
  logic [33:0] published[$];
  core_command_t core_commands [8][$];
  longint accesses_done [8];
  longint notice_wait_max = 0;
  longint notices_done = 0;
  longint notice_done_cycle [8];
  longint response_cycle = 0;
  longint invalidates_seen [8];
  longint answers_sent [8];
  logic [35:0] last_invalidate [8];
  int core_outstanding [8];

  // Measurement, written by the scoreboard
  longint w_beats = 0;
  longint w_beat_first = -1;
  longint w_beat_last = -1;
  real w_beat_first_ns = 0.0;
  real w_beat_last_ns = 0.0;
  longint lines_written = 0;
  longint responses = 0;
  longint ports_open_cycle = -1;
  longint first_accept_cycle = -1;
  logic ports_open = 1'b0;
  longint reset_release_cycle = 0;
  longint ingress_accept_cycle[$];
  longint slice_outstanding [8];
  longint causes_seen [4];
  int filter_slice = -1;
  longint filter_marks[$];
  logic filter_mark_notice[$];
  longint ingress_stall_limit = 8;

  function automatic logic is_in_flight(logic [33:0] line);
    return in_flight.exists(line) && in_flight[line] > 0;
  endfunction

  // Lines queued for ingress count as in flight until their response
  function automatic void queue_line(ingress_line_t entry);
    logic [33:0] line;
    line = entry.header[39:6];
    if (in_flight.exists(line))
      in_flight[line]++;
    else
      in_flight[line] = 1;
    ingress_queue.push_back(entry);
  endfunction

  function automatic void clear_counters();
    for (int core = 0; core < 8; core++) begin
      accesses_done[core] = 0;
      invalidates_seen[core] = 0;
      answers_sent[core] = 0;
      core_commands[core].delete();
      slice_outstanding[core] = 0;
    end
    for (int cause = 0; cause < 4; cause++)
      causes_seen[cause] = 0;
    notice_wait_max = 0;
    notices_done = 0;
    filter_marks.delete();
    filter_mark_notice.delete();
  endfunction

  // Everything that shares the core reset starts again
  function automatic void reset_peers();
    ingress_queue.delete();
    in_flight.delete();
    line_state.delete();
    published.delete();
    ingress_accept_cycle.delete();
    for (int core = 0; core < 8; core++) begin
      core_commands[core].delete();
      slice_outstanding[core] = 0;
    end
  endfunction

  // Soft errors in the filter way model
  event ram_fault;
  logic [7:0] ram_fault_set = 8'd0;
  logic [22:0] ram_fault_tag = 23'd0;
  logic [33:0] ram_fault_flip = 34'd0;
  int ram_faults_taken = 0;

  // Ring master
  typedef struct packed {
    logic [31:0] header;
    logic [31:0] data;
    logic [3:0]  gap;
  } ring_frame_t;

  typedef struct packed {
    logic [31:0] header;
    logic [31:0] data;
  } ring_result_t;

  ring_frame_t ring_queue[$];
  ring_result_t ring_results[$];
  logic sweep_value = 1'b0;
  real sweep_changed_ns = 0.0;
  longint ring_frames_done = 0;
  logic ring_send_in_reset = 1'b0;

endpackage
