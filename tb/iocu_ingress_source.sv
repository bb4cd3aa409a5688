// PCIe bridge side of the ingress port, reset with the core domain

module iocu_ingress_source
  import iocu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ig_ready,
  output logic         ig_valid,
  output logic [255:0] ig_data,
  output logic [31:0]  ig_strb,
  output logic [63:0]  ig_hdr
);

  random_source noise;
  ingress_line_t current;
  int phase;
  int wait_cycles;

  initial begin
    noise = null;
    phase = 0;
    wait_cycles = 0;
    ig_valid = 1'b0;
    ig_data = '0;
    ig_strb = '0;
    ig_hdr = '0;
  end

  task automatic idle_beat();
    ig_valid <= 1'b0;
    ig_data <= noise.wide();
    ig_strb <= noise.next();
    ig_hdr <= {noise.next(), noise.next()};
  endtask

  task automatic start_line();
    if (ingress_queue.size() > 0) begin
      current = ingress_queue.pop_front();
      ig_valid <= 1'b1;
      ig_data <= current.data0;
      ig_strb <= current.strb0;
      ig_hdr <= current.header;
      phase <= 1;
    end else begin
      idle_beat();
      phase <= 0;
    end
  endtask

  task automatic second_beat();
    ig_valid <= 1'b1;
    ig_data <= current.data1;
    ig_strb <= current.strb1;
    ig_hdr <= {noise.next(), noise.next()};
    phase <= 3;
  endtask

  // Idle payload is random so that a beat taken without valid shows up
  always @(posedge clk) begin
    if (noise == null)
      noise = new(seed ^ 64'h1111);
    if (!rst_n) begin
      phase <= 0;
      wait_cycles <= 0;
      idle_beat();
    end else begin
      case (phase)
        0: start_line();
        1: begin
          if (ig_valid && ig_ready) begin
            if (current.beat_gap == 8'd0) begin
              second_beat();
            end else begin
              idle_beat();
              wait_cycles <= int'(current.beat_gap) - 1;
              phase <= 2;
            end
          end
        end
        2: begin
          if (wait_cycles == 0)
            second_beat();
          else
            wait_cycles <= wait_cycles - 1;
        end
        3: begin
          if (ig_valid && ig_ready) begin
            if (current.line_gap == 8'd0) begin
              start_line();
            end else begin
              idle_beat();
              wait_cycles <= int'(current.line_gap) - 1;
              phase <= 4;
            end
          end
        end
        default: begin
          if (wait_cycles == 0)
            start_line();
          else
            wait_cycles <= wait_cycles - 1;
        end
      endcase
    end
    ingress_active = phase != 0 || ig_valid || ingress_queue.size() > 0;
  end

endmodule
