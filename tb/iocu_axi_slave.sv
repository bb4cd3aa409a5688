// AXI4 write slave and memory, reset with the core domain

module iocu_axi_slave
  import iocu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp
);

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  strobes;
  } line_data_t;

  random_source noise;
  logic [33:0] addresses[$];
  line_data_t beats[$];
  line_data_t partial;
  logic beat_one;
  longint due[$];
  int aw_window;
  int w_window;
  int b_window;
  logic aw_open;
  logic w_open;
  logic b_open;
  longint b_wait;
  longint aw_total;
  longint w_started;
  longint w_complete;

  initial begin
    noise = null;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = 2'd0;
    beat_one = 1'b0;
    partial = '0;
    aw_window = 0;
    w_window = 0;
    b_window = 0;
    aw_open = 1'b1;
    w_open = 1'b1;
    b_open = 1'b1;
    b_wait = 0;
    aw_total = 0;
    w_started = 0;
    w_complete = 0;
  end

  function automatic logic next_ready(int pattern, logic hold, inout int window, inout logic open);
    if (hold)
      return 1'b0;
    case (pattern)
      STALL_RANDOM: return noise.chance(stall_percent);
      STALL_LONG: begin
        if (window <= 0) begin
          open = !open;
          window = open ? noise.range(2, 40) : noise.range(30, 260);
        end
        window--;
        return open;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (noise == null)
      noise = new(seed ^ 64'h2222);
    if (!rst_n) begin
      addresses.delete();
      beats.delete();
      due.delete();
      aw_total = 0;
      w_started = 0;
      w_complete = 0;
      beat_one <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'd0;
    end else begin

      // address and data
      if (axi_awvalid && axi_awready) begin
        addresses.push_back(axi_awaddr[39:6]);
        aw_total++;
      end
      if (axi_wvalid && axi_wready) begin
        if (!beat_one) begin
          w_started++;
          partial.data[255:0] = axi_wdata;
          partial.strobes[31:0] = axi_wstrb;
          beat_one <= 1'b1;
        end else begin
          partial.data[511:256] = axi_wdata;
          partial.strobes[63:32] = axi_wstrb;
          beats.push_back(partial);
          w_complete++;
          beat_one <= 1'b0;
        end
      end
      // A slave may also take a line's data only after its address, or the
      // address only after the data.
      axi_awready <= next_ready(aw_stall, aw_hold, aw_window, aw_open) && (!aw_waits_for_w || w_complete > aw_total);
      axi_wready <= next_ready(w_stall, w_hold, w_window, w_open)
                    && (!w_waits_for_aw || w_started > w_complete || aw_total > w_complete);

      // A response is due once the line has both its address and its last beat
      while (due.size() < addresses.size() && due.size() < beats.size())
        due.push_back(cycle + noise.range(b_latency_min, b_latency_max));

      // response
      if (axi_bvalid && axi_bready) begin
        line_data_t line_data;
        logic [33:0] line;
        line = addresses.pop_front();
        line_data = beats.pop_front();
        void'(due.pop_front());
        commit_line(line, line_data.data, line_data.strobes);
      end
      if (!axi_bvalid || axi_bready) begin
        if (due.size() > 0 && due[0] <= cycle && next_ready(b_stall, b_hold && b_pass == 0, b_window, b_open)) begin
          axi_bvalid <= 1'b1;
          if (b_hold)
            b_pass--;
          if (bresp_errors_pending > 0) begin
            axi_bresp <= 2'd2;
            bresp_errors_pending--;
          end else begin
            axi_bresp <= 2'd0;
          end
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
