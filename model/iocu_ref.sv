// Transaction-level reference model of iocu_top, used by the testbench scoreboard

package iocu_ref_pkg;

  typedef struct packed {
    logic [33:0]  line;
    logic [3:0]   cache;
    logic [2:0]   prot;
    logic [255:0] data0;
    logic [31:0]  strb0;
    logic [255:0] data1;
    logic [31:0]  strb1;
    logic         broadcast_definite;
    logic         broadcast_possible;
    logic         poisoned;
    logic [12:0]  parity_location;
  } axi_line_t;

  typedef struct packed {
    logic [33:0] line;
    logic [1:0]  cause;
  } invalidate_t;

  // error bits of the ERROR register
  localparam int ERROR_BRESP = 8;
  localparam int ERROR_HEADER = 9;
  localparam int ERROR_NOTICE = 10;

  localparam logic [31:0] ID_VALUE = 32'h10C0_0001;
  localparam int MAX_UNANSWERED = 16;
  localparam int MAX_W_AHEAD = 4;
  localparam int MAX_AWAITING_RESPONSE = 8 * 24;

  class iocu_ref;

    // Crossing bounds of the ring registers, in ns
    real config_delay_ns = 100.0;
    real error_delay_ns = 200.0;

    // Lines in ingress order. Each entry leaves the queue once its AW, both
    // W beats and its response have been seen.
    axi_line_t lines[$];
    int aw_done;
    int w_done;
    int w_beat;
    int b_done;
    int released;

    // Presence as the interface defines it: from the completion of a fill
    // notice until the evict notice completes or an invalidate is answered.
    logic [7:0] presence [logic [33:0]];
    invalidate_t unanswered [8][$];
    int most_unanswered [8];
    int broadcast_answers [logic [33:0]];
    int broadcast_in_flight [logic [33:0]];
    int awaiting_response [logic [33:0]];

    // Poisoned ways by {set, slice}, one bit for each way, until the next core reset
    logic [3:0] poisoned [logic [10:0]];

    // CONFIG as the core domain may see it
    logic config_now;
    logic config_before;
    real config_settle_ns;

    // ERROR bookkeeping
    real event_ns [11][$];
    real clear_ns [11];
    real parity_ns[$];
    logic [12:0] parity_where[$];
    real parity_clear_ns[$];
    logic [7:0] parity_clear_mask[$];
    real ring_reset_start_ns;
    real ring_reset_end_ns;
    real core_reset_start_ns;
    real core_reset_end_ns;
    logic core_in_reset;

    int lines_in;
    int lines_out;
    int invalidates;
    int answers;

    function new();
      reset_core_state();
      config_now = 1'b0;
      config_before = 1'b0;
      config_settle_ns = 0.0;
      ring_reset_start_ns = -1.0e9;
      ring_reset_end_ns = -1.0e9;
      core_reset_start_ns = -1.0e9;
      core_reset_end_ns = -1.0e9;
      core_in_reset = 1'b0;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        event_ns[bit_index].delete();
        clear_ns[bit_index] = -1.0e9;
      end
      parity_ns.delete();
      parity_where.delete();
      parity_clear_ns.delete();
      parity_clear_mask.delete();
      lines_in = 0;
      lines_out = 0;
      invalidates = 0;
      answers = 0;
    endfunction

    function void reset_core_state();
      lines.delete();
      aw_done = 0;
      w_done = 0;
      w_beat = 0;
      b_done = 0;
      released = 0;
      presence.delete();
      for (int core = 0; core < 8; core++) begin
        unanswered[core].delete();
        most_unanswered[core] = 0;
      end
      broadcast_answers.delete();
      broadcast_in_flight.delete();
      awaiting_response.delete();
      poisoned.delete();
    endfunction

    // Resets

    function void core_reset_start(real now_ns);
      reset_core_state();
      core_reset_start_ns = now_ns;
      core_in_reset = 1'b1;
    endfunction

    function void core_reset_end(real now_ns);
      core_reset_end_ns = now_ns;
      core_in_reset = 1'b0;
    endfunction

    function void ring_reset_start(real now_ns);
      config_before = broadcast_possible(now_ns);
      config_now = 1'b0;
      config_settle_ns = 1.0e12;
      ring_reset_start_ns = now_ns;
      config_changed();
    endfunction

    function void ring_reset_end(real now_ns);
      config_settle_ns = now_ns + config_delay_ns;
      ring_reset_end_ns = now_ns;
    endfunction

    // A line in flight when CONFIG changes may use either value
    function void config_changed();
      for (int index = released; index < lines.size(); index++) begin
        lines[index].broadcast_definite = 1'b0;
        if (!lines[index].broadcast_possible && !lines[index].poisoned && (config_now || config_before)) begin
          lines[index].broadcast_possible = 1'b1;
          if (broadcast_in_flight.exists(lines[index].line))
            broadcast_in_flight[lines[index].line]++;
          else
            broadcast_in_flight[lines[index].line] = 1;
        end
      end
    endfunction

    // CONFIG

    function logic broadcast_possible(real now_ns);
      return config_now | (config_before & (now_ns <= config_settle_ns));
    endfunction

    function logic broadcast_definite(real now_ns);
      return config_now & (now_ns > config_settle_ns);
    endfunction

    function void config_written(logic value, real now_ns);
      config_before = broadcast_possible(now_ns);
      config_now = value;
      config_settle_ns = now_ns + config_delay_ns;
      config_changed();
    endfunction

    // Ingress and AXI

    function void line_in(logic [63:0] header, logic [255:0] data0, logic [31:0] strb0,
                          logic [255:0] data1, logic [31:0] strb1, real accept_ns);
      axi_line_t entry;
      entry.line = header[39:6];
      entry.cache = header[43:40];
      entry.prot = header[46:44];
      entry.data0 = data0;
      entry.strb0 = strb0;
      entry.data1 = data1;
      entry.strb1 = strb1;
      entry.broadcast_definite = broadcast_definite(accept_ns);
      entry.broadcast_possible = broadcast_possible(accept_ns);
      entry.poisoned = poisoned.exists(entry.line[10:0]);
      entry.parity_location = parity_location(entry.line);
      if (entry.broadcast_possible || entry.poisoned) begin
        if (broadcast_in_flight.exists(entry.line))
          broadcast_in_flight[entry.line]++;
        else
          broadcast_in_flight[entry.line] = 1;
      end
      lines.push_back(entry);
      lines_in++;
      if (header[5:0] != 6'd0 || header[63:47] != 17'd0)
        error_event(ERROR_HEADER, accept_ns);
    endfunction

    function logic all_sent();
      return lines.size() > 0 && aw_done == lines.size() && w_done == lines.size();
    endfunction

    function int pending_lines();
      return lines.size();
    endfunction

    function void retire();
      while (lines.size() > 0 && aw_done > 0 && w_done > 0 && b_done > 0) begin
        void'(lines.pop_front());
        aw_done--;
        w_done--;
        b_done--;
        released--;
        lines_out++;
      end
    endfunction

    function string aw(logic [39:0] address, logic [7:0] length, logic [2:0] size,
                       logic [1:0] burst, logic [3:0] cache, logic [2:0] prot);
      axi_line_t entry;
      if (aw_done >= lines.size())
        return $sformatf("AW to %h with no line accepted for it", address);
      entry = lines[aw_done];
      aw_done++;
      if (aw_done - b_done > MAX_AWAITING_RESPONSE)
        return $sformatf("%0d lines await a response", aw_done - b_done);
      if (length != 8'd1 || size != 3'd5 || burst != 2'd1)
        return $sformatf("AW to %h has len %0d size %0d burst %0d", address, length, size, burst);
      if (address != {entry.line, 6'd0})
        return $sformatf("AW address %h, expected %h (line %0d of %0d in flight)", address, {entry.line, 6'd0},
                         aw_done - 1, lines.size());
      if (cache != entry.cache || prot != entry.prot)
        return $sformatf("AW to %h has cache %h prot %h, expected %h %h", address, cache, prot, entry.cache, entry.prot);
      return "";
    endfunction

    // A W beat. Returns the line of the beat in line_out for the caller's bookkeeping.
    function string w(logic [255:0] data, logic [31:0] strb, logic last, real now_ns,
                      output logic [33:0] line_out, output logic first_beat);
      axi_line_t entry;
      string problem;
      line_out = 34'd0;
      first_beat = (w_beat == 0);
      if (w_done >= lines.size())
        return $sformatf("W beat with no line accepted for it");
      entry = lines[w_done];
      line_out = entry.line;
      problem = "";
      if (w_beat == 0) begin
        problem = release_check(entry);
        released++;
        if (entry.poisoned)
          parity_event(entry.parity_location, now_ns);
        if (w_done + 1 - aw_done > MAX_W_AHEAD)
          problem = {problem, $sformatf(" W runs %0d lines ahead of AW", w_done + 1 - aw_done)};
        if (data != entry.data0 || strb != entry.strb0)
          problem = {problem, $sformatf(" beat 0 of line %h differs: strobes %h, expected %h", {entry.line, 6'd0}, strb, entry.strb0)};
        if (last)
          problem = {problem, " wlast on beat 0"};
        w_beat = 1;
      end else begin
        if (data != entry.data1 || strb != entry.strb1)
          problem = {problem, $sformatf(" beat 1 of line %h differs: strobes %h, expected %h", {entry.line, 6'd0}, strb, entry.strb1)};
        if (!last)
          problem = {problem, " wlast missing on beat 1"};
        w_beat = 0;
        w_done++;
      end
      return problem;
    endfunction

    function string release_check(axi_line_t entry);
      string problem;
      problem = "";
      if (presence.exists(entry.line) && presence[entry.line] != 8'd0)
        problem = $sformatf("first W beat of line %h while cores %b are still present", {entry.line, 6'd0}, presence[entry.line]);
      if (entry.broadcast_definite || entry.poisoned) begin
        if (!broadcast_answers.exists(entry.line) || broadcast_answers[entry.line] < 8)
          problem = {problem, $sformatf(" line %h was sent %s before eight cause-2 answers", {entry.line, 6'd0},
                                        entry.poisoned ? "to a poisoned set" : "in broadcast mode")};
        else
          broadcast_answers[entry.line] -= 8;
      end else if (entry.broadcast_possible && broadcast_answers.exists(entry.line)) begin
        broadcast_answers[entry.line] -= (broadcast_answers[entry.line] >= 8) ? 8 : broadcast_answers[entry.line];
      end
      if (entry.broadcast_possible || entry.poisoned)
        broadcast_in_flight[entry.line]--;
      if (awaiting_response.exists(entry.line))
        awaiting_response[entry.line]++;
      else
        awaiting_response[entry.line] = 1;
      return problem;
    endfunction

    // A write response, which belongs to the oldest line with an AW and no response.
    function string b(logic [1:0] response, real now_ns, output logic [33:0] line_out);
      line_out = 34'd0;
      if (b_done >= aw_done)
        return "write response with no AW outstanding";
      line_out = lines[b_done].line;
      if (b_done >= w_done)
        return $sformatf("write response for line %h before its last W beat", {lines[b_done].line, 6'd0});
      b_done++;
      if (awaiting_response.exists(line_out))
        awaiting_response[line_out]--;
      if (response != 2'd0)
        error_event(ERROR_BRESP, now_ns);
      retire();
      return "";
    endfunction

    // Core channels

    function string notice_done(int core, logic [39:0] notice, real now_ns);
      logic [33:0] line;
      line = notice[39:6];
      if (notice[5:1] != 5'd0)
        error_event(ERROR_NOTICE, now_ns);
      if (poisoned.exists(line[10:0]))
        parity_event(parity_location(line), now_ns);
      if (!presence.exists(line))
        presence[line] = 8'd0;
      for (int other = 0; other < 8; other++)
        foreach (unanswered[other][position])
          if (unanswered[other][position].line == line && unanswered[other][position].cause == 2'd1)
            return $sformatf("notice of core %0d for %h completed while its victim invalidate to core %0d is unanswered",
                             core, {line, 6'd0}, other);
      if (notice[0]) begin
        presence[line][core] = 1'b0;
        return "";
      end
      presence[line][core] = 1'b1;
      if (awaiting_response.exists(line) && awaiting_response[line] > 0)
        return $sformatf("fill notice of core %0d for %h completed while a line to it awaits its response", core, {line, 6'd0});
      return "";
    endfunction

    function string invalidate(int core, logic [35:0] payload);
      invalidate_t entry;
      entry.line = payload[33:0];
      entry.cause = payload[35:34];
      invalidates++;
      unanswered[core].push_back(entry);
      if (unanswered[core].size() > most_unanswered[core])
        most_unanswered[core] = unanswered[core].size();
      if (unanswered[core].size() > MAX_UNANSWERED)
        return $sformatf("core %0d has %0d unanswered invalidates", core, unanswered[core].size());
      case (entry.cause)
        2'd0, 2'd1: begin
          if (!presence.exists(entry.line) || !presence[entry.line][core])
            return $sformatf("invalidate cause %0d of %h to core %0d, which is not present", entry.cause, {entry.line, 6'd0}, core);
        end
        2'd2: begin
          if (!broadcast_in_flight.exists(entry.line) || broadcast_in_flight[entry.line] <= 0)
            return $sformatf("invalidate cause 2 of %h to core %0d with no broadcast write or poisoned set in flight",
                             {entry.line, 6'd0}, core);
        end
        default:
          return $sformatf("invalidate cause 3 of %h to core %0d", {entry.line, 6'd0}, core);
      endcase
      return "";
    endfunction

    function string answer(int core, output invalidate_t answered);
      answered = '0;
      if (unanswered[core].size() == 0)
        return $sformatf("core %0d answered with no invalidate outstanding", core);
      answered = unanswered[core].pop_front();
      answers++;
      if (presence.exists(answered.line))
        presence[answered.line][core] = 1'b0;
      if (answered.cause == 2'd2) begin
        if (broadcast_answers.exists(answered.line))
          broadcast_answers[answered.line]++;
        else
          broadcast_answers[answered.line] = 1;
      end
      return "";
    endfunction

    function int unanswered_count(int core);
      return unanswered[core].size();
    endfunction

    // ERROR register

    function void error_event(int bit_index, real now_ns);
      event_ns[bit_index].push_back(now_ns);
      if (event_ns[bit_index].size() > 32)
        void'(event_ns[bit_index].pop_front());
    endfunction

    function void error_cleared(logic [31:0] mask, real now_ns);
      for (int bit_index = 0; bit_index < 11; bit_index++)
        if (mask[bit_index])
          clear_ns[bit_index] = now_ns;
      if (mask[7:0] != 8'd0) begin
        parity_clear_ns.push_back(now_ns);
        parity_clear_mask.push_back(mask[7:0]);
      end
    endfunction

    // Parity

    // A soft error in a filter way, as the bench planted it
    function void poison(logic [33:0] line, int way);
      if (!poisoned.exists(line[10:0]))
        poisoned[line[10:0]] = 4'd0;
      poisoned[line[10:0]][way] = 1'b1;
    endfunction

    // ERROR_INFO's location for a lookup of the line's set: lowest poisoned way
    function logic [12:0] parity_location(logic [33:0] line);
      logic [1:0] way;
      if (!poisoned.exists(line[10:0]))
        return 13'd0;
      way = 2'd3;
      for (int index = 3; index >= 0; index--)
        if (poisoned[line[10:0]][index])
          way = 2'(index);
      return {way, line[10:3], line[2:0]};
    endfunction

    function void parity_event(logic [12:0] location, real now_ns);
      error_event(int'(location[2:0]), now_ns);
      parity_ns.push_back(now_ns);
      parity_where.push_back(location);
    endfunction

    // ERROR_INFO keeps the first parity error seen while ERROR[7:0] was 0. We
    // replay the events and clears in time order. The value is exact only when
    // every event is clear of the crossing delay around the read, each clear
    // and each reset; otherwise any logged location, or 0, is accepted.
    function string info_check(logic [31:0] value, real now_ns);
      logic settled;
      logic [7:0] bits;
      logic [31:0] expected;
      int next_clear;
      settled = 1'b1;
      foreach (parity_ns[index]) begin
        real at;
        at = parity_ns[index];
        if (at + error_delay_ns >= now_ns)
          settled = 1'b0;
        if (at > core_reset_start_ns - error_delay_ns && at <= core_reset_start_ns)
          settled = 1'b0;
        if (at > ring_reset_start_ns - error_delay_ns && at <= ring_reset_end_ns + error_delay_ns)
          settled = 1'b0;
        foreach (parity_clear_ns[position])
          if (at > parity_clear_ns[position] - error_delay_ns && at < parity_clear_ns[position] + error_delay_ns)
            settled = 1'b0;
      end
      bits = 8'd0;
      expected = 32'd0;
      next_clear = 0;
      foreach (parity_ns[index]) begin
        while (next_clear < parity_clear_ns.size() && parity_clear_ns[next_clear] < parity_ns[index]) begin
          bits &= ~parity_clear_mask[next_clear];
          if (bits == 8'd0)
            expected = 32'd0;
          next_clear++;
        end
        if (parity_ns[index] > ring_reset_start_ns) begin
          if (bits == 8'd0)
            expected = {1'b1, 18'd0, parity_where[index]};
          bits[parity_where[index][2:0]] = 1'b1;
        end
      end
      while (next_clear < parity_clear_ns.size()) begin
        bits &= ~parity_clear_mask[next_clear];
        if (bits == 8'd0)
          expected = 32'd0;
        next_clear++;
      end
      if (settled) begin
        if (value != expected)
          return $sformatf("ERROR_INFO reads %h, expected %h", value, expected);
        return "";
      end
      if (value == 32'd0 || value == expected)
        return "";
      foreach (parity_where[index])
        if (value == {1'b1, 18'd0, parity_where[index]})
          return "";
      return $sformatf("ERROR_INFO reads %h, which is no logged parity error", value);
    endfunction

    // Bits that a read at now_ns must and may see
    function void error_bounds(real now_ns, output logic [31:0] must, output logic [31:0] may);
      real start_ns;
      must = 32'd0;
      may = 32'd0;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        foreach (event_ns[bit_index][position]) begin
          real at;
          logic lost;
          at = event_ns[bit_index][position];
          start_ns = (clear_ns[bit_index] > ring_reset_start_ns) ? clear_ns[bit_index] : ring_reset_start_ns;
          if (at + error_delay_ns > start_ns && at <= now_ns)
            may[bit_index] = 1'b1;
          lost = (at > core_reset_start_ns - error_delay_ns) && (at <= core_reset_start_ns);
          if (at > clear_ns[bit_index] && at > ring_reset_end_ns && at + error_delay_ns < now_ns && !lost)
            must[bit_index] = 1'b1;
        end
      end
    endfunction

    // A read through the ring. sweep_done_known is 0 while STATUS may read either way.
    function string register_read(logic [7:0] index, logic [31:0] value, real now_ns,
                                  logic sweep_done_known, logic sweep_done);
      logic [31:0] must;
      logic [31:0] may;
      case (index)
        8'd0: if (value != ID_VALUE) return $sformatf("ID reads %h", value);
        8'd1: if (value != {31'd0, config_now}) return $sformatf("CONFIG reads %h, expected %h", value, {31'd0, config_now});
        8'd2: begin
          error_bounds(now_ns, must, may);
          if ((value & ~may) != 32'd0 || (must & ~value) != 32'd0)
            return $sformatf("ERROR reads %h, must have %h and may have %h", value, must, may);
        end
        8'd3: return info_check(value, now_ns);
        8'd4: begin
          if (value[31:1] != 31'd0)
            return $sformatf("STATUS reads %h", value);
          if (sweep_done_known && value[0] != sweep_done)
            return $sformatf("STATUS.SWEEP_DONE reads %0d, expected %0d", value[0], sweep_done);
        end
        default: if (value != 32'd0) return $sformatf("unknown register %0d reads %h", index, value);
      endcase
      return "";
    endfunction

    function void register_write(logic [7:0] index, logic [31:0] value, real now_ns);
      if (index == 8'd1)
        config_written(value[0], now_ns);
      if (index == 8'd2)
        error_cleared(value, now_ns);
    endfunction

  endclass

endpackage
