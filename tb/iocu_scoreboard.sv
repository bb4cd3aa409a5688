// Port monitor: handshake rules, closed ports, and every transfer against the reference model

module iocu_scoreboard
  import iocu_tb_pkg::*;
  import iocu_ref_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         ig_valid,
  input logic         ig_ready,
  input logic [255:0] ig_data,
  input logic [31:0]  ig_strb,
  input logic [63:0]  ig_hdr,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [39:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic [2:0]   axi_awsize,
  input logic [1:0]   axi_awburst,
  input logic [3:0]   axi_awcache,
  input logic [2:0]   axi_awprot,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [255:0] axi_wdata,
  input logic [31:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [1:0]   axi_bresp,
  input logic [7:0]   cpu_nt_valid,
  input logic [7:0]   cpu_nt_ready,
  input logic [319:0] cpu_nt_data,
  input logic [7:0]   cpu_inv_valid,
  input logic [7:0]   cpu_inv_ready,
  input logic [287:0] cpu_inv_data,
  input logic [7:0]   cpu_ack_valid,
  input logic [7:0]   cpu_ack_ready
);

  // The interface closes the ports by the sixth edge after the reset falls.
  localparam int CLOSE_EDGES = 6;
  localparam int OPEN_LATEST = 300;
  localparam int SWEEP_CYCLES = 256;

  longint edges_low;
  logic was_low;
  logic beat_one;
  logic [63:0] header;
  logic [255:0] data0;
  logic [31:0] strb0;
  logic aw_pending;
  logic [39:0] aw_pending_address;
  logic [19:0] aw_pending_fields;
  logic w_pending;
  logic [288:0] w_pending_payload;
  logic [7:0] inv_pending;
  logic [35:0] inv_pending_payload [8];
  longint ready_low_cycles;

  initial begin
    edges_low = 0;
    was_low = 1'b0;
    beat_one = 1'b0;
    header = '0;
    data0 = '0;
    strb0 = '0;
    aw_pending = 1'b0;
    w_pending = 1'b0;
    inv_pending = 8'd0;
    ready_low_cycles = 0;
  end

  function automatic logic [2:0] slice_of(logic [33:0] line);
    return line[2:0];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!was_low) begin
        reset_peers();
        golden.core_reset_start(now_ns());
        sweep_value = 1'b0;
        sweep_changed_ns = now_ns();
      end
      was_low <= 1'b1;
      edges_low <= edges_low + 1;
      beat_one <= 1'b0;
      ports_open <= 1'b0;
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      inv_pending <= 8'd0;
      if (edges_low + 1 > CLOSE_EDGES) begin
        if (ig_ready || cpu_nt_ready != 0 || cpu_ack_ready != 0 || axi_bready)
          fail("a ready is high while the core reset is held");
        if (axi_awvalid || axi_wvalid || cpu_inv_valid != 0)
          fail("a valid is high while the core reset is held");
      end
    end else begin
      if (was_low) begin
        golden.core_reset_end(now_ns());
        reset_release_cycle = cycle;
        if (edges_low < CLOSE_EDGES)
          fail($sformatf("bench error: core reset of %0d edges is too short to judge", edges_low));
      end
      was_low <= 1'b0;
      edges_low <= 0;

      if (!ports_open) begin
        // closed until one edge opens ig_ready, cpu_ack_ready and axi_bready together
        if (ig_ready || axi_bready || cpu_ack_ready != 0) begin
          if (!(ig_ready && axi_bready && cpu_ack_ready == 8'hFF))
            fail($sformatf("ports open apart: ig_ready %0d axi_bready %0d cpu_ack_ready %h", ig_ready, axi_bready, cpu_ack_ready));
          if (cycle - reset_release_cycle < SWEEP_CYCLES)
            fail($sformatf("ports open %0d cycles after the reset, before the sweep can end", cycle - reset_release_cycle));
          ports_open <= 1'b1;
          ports_open_cycle = cycle;
          first_accept_cycle = -1;
          sweep_value = 1'b1;
          sweep_changed_ns = now_ns();
        end else if (cycle - reset_release_cycle > OPEN_LATEST) begin
          if (cycle - reset_release_cycle == OPEN_LATEST + 1)
            fail($sformatf("ports still closed %0d cycles after the reset", OPEN_LATEST));
        end
        if (cpu_nt_ready != 0 || axi_awvalid || axi_wvalid || cpu_inv_valid != 0)
          fail("a closed port shows a ready or a valid");
      end else begin
        if (!axi_bready || cpu_ack_ready != 8'hFF)
          fail($sformatf("axi_bready %0d cpu_ack_ready %h while the ports are open", axi_bready, cpu_ack_ready));
      end

      // acknowledgments, before the invalidates of the same edge
      for (int core = 0; core < 8; core++) begin
        if (cpu_ack_valid[core] && cpu_ack_ready[core]) begin
          invalidate_t answered;
          check(golden.answer(core, answered));
          trace($sformatf("core %0d answers %h cause %0d", core, {answered.line, 6'd0}, answered.cause));
        end
      end

      // invalidates
      for (int core = 0; core < 8; core++) begin
        logic [35:0] payload;
        payload = cpu_inv_data[36*core +: 36];
        if (inv_pending[core] && (!cpu_inv_valid[core] || payload != inv_pending_payload[core]))
          fail($sformatf("invalidate to core %0d changed or withdrawn before its transfer", core));
        if (cpu_inv_valid[core] && cpu_inv_ready[core]) begin
          trace($sformatf("invalidate core %0d line %h cause %0d", core, {payload[33:0], 6'd0}, payload[35:34]));
          check(golden.invalidate(core, payload));
          causes_seen[payload[35:34]]++;
          if (filter_slice >= 0 && payload[2:0] == filter_slice[2:0] && payload[35:34] == 2'd0) begin
            filter_marks.push_back(cycle);
            filter_mark_notice.push_back(1'b0);
          end
        end
        inv_pending[core] <= cpu_inv_valid[core] && !cpu_inv_ready[core];
        inv_pending_payload[core] <= payload;
      end

      // notices
      for (int core = 0; core < 8; core++) begin
        logic [39:0] notice;
        notice = cpu_nt_data[40*core +: 40];
        if (cpu_nt_ready[core] && !cpu_nt_valid[core])
          fail($sformatf("cpu_nt_ready[%0d] high with no notice", core));
        if (cpu_nt_valid[core] && cpu_nt_ready[core]) begin
          trace($sformatf("notice done core %0d line %h evict %0d", core, {notice[39:6], 6'd0}, notice[0]));
          check(golden.notice_done(core, notice, now_ns()));
          if (filter_slice >= 0 && notice[8:6] == filter_slice[2:0]) begin
            filter_marks.push_back(cycle);
            filter_mark_notice.push_back(1'b1);
          end
        end
      end

      // ingress
      if (ig_valid && ig_ready) begin
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
        if (!beat_one) begin
          header <= ig_hdr;
          data0 <= ig_data;
          strb0 <= ig_strb;
          ingress_accept_cycle.push_back(cycle);
          slice_outstanding[ig_hdr[8:6]]++;
          beat_one <= 1'b1;
        end else begin
          trace($sformatf("ingress line %h", header[39:0]));
          golden.line_in(header, data0, strb0, ig_data, ig_strb, now_ns());
          ingress_lines_accepted++;
          beat_one <= 1'b0;
        end
      end

      // ingress back-pressure only for a full slice
      if (ports_open && ig_valid && !ig_ready) begin
        logic full;
        full = 1'b0;
        for (int slice = 0; slice < 8; slice++)
          if (slice_outstanding[slice] >= 20)
            full = 1'b1;
        ready_low_cycles <= ready_low_cycles + 1;
        if (!full && ready_low_cycles == ingress_stall_limit)
          fail("ig_ready held low while every slice has free post slots");
      end else begin
        ready_low_cycles <= 0;
      end

      // AW
      if (aw_pending && (!axi_awvalid || axi_awaddr != aw_pending_address
                         || {axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot} != aw_pending_fields))
        fail("AW changed or withdrawn before its transfer");
      if (axi_awvalid && axi_awready) begin
        trace($sformatf("AW %h", axi_awaddr));
        check(golden.aw(axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot));
      end
      aw_pending <= axi_awvalid && !axi_awready;
      aw_pending_address <= axi_awaddr;
      aw_pending_fields <= {axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot};

      // W
      if (w_pending && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_pending_payload))
        fail("W changed or withdrawn before its transfer");
      if (axi_wvalid && axi_wready) begin
        logic [33:0] line;
        logic first_beat;
        check(golden.w(axi_wdata, axi_wstrb, axi_wlast, now_ns(), line, first_beat));
        w_beats++;
        if (w_beat_first < 0) begin
          w_beat_first = cycle;
          w_beat_first_ns = now_ns();
        end
        w_beat_last = cycle;
        w_beat_last_ns = now_ns();
        if (!first_beat) begin
          lines_written++;
          slice_outstanding[slice_of(line)]--;
        end
      end
      w_pending <= axi_wvalid && !axi_wready;
      w_pending_payload <= {axi_wdata, axi_wstrb, axi_wlast};

      // B
      if (axi_bvalid && axi_bready) begin
        logic [33:0] line;
        check(golden.b(axi_bresp, now_ns(), line));
        response_cycle = cycle;
        if (in_flight.exists(line)) begin
          in_flight[line]--;
          if (in_flight[line] <= 0)
            in_flight.delete(line);
        end
        trace($sformatf("B %h resp %0d", {line, 6'd0}, axi_bresp));
        responses++;
      end
    end
  end

endmodule
