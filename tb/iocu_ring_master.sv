// Register ring around the node: sends frames and checks every forwarded word

module iocu_ring_master
  import iocu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam logic [7:0] NODE = 8'h1C;

  random_source noise;
  ring_frame_t current;
  int phase;
  int wait_cycles;

  // what the node sampled at the previous edge
  logic sampled_valid;
  logic [31:0] sampled_data;
  logic sampled_checked;

  // the node's view of the frame
  logic expect_header;
  logic own_frame;
  logic [31:0] own_header;

  longint edges_since_release;
  longint edges_in_reset;

  initial begin
    noise = null;
    phase = 0;
    wait_cycles = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    sampled_valid = 1'b0;
    sampled_data = '0;
    sampled_checked = 1'b0;
    expect_header = 1'b1;
    own_frame = 1'b0;
    own_header = '0;
    edges_since_release = 0;
    edges_in_reset = 0;
  end

  function automatic logic [31:0] forwarded(logic [31:0] word);
    if (expect_header) begin
      if (word[31:24] == NODE && !word[22])
        return word | 32'h0040_0000;
      return word;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (noise == null)
      noise = new(seed ^ 64'h4444);
    if (!rst_n) begin
      edges_since_release <= 0;
      edges_in_reset <= edges_in_reset + 1;
      phase <= 0;
      expect_header <= 1'b1;
      own_frame <= 1'b0;
      sampled_checked <= 1'b0;

      // closed while in reset, once the synchronizer has seen it
      if (edges_in_reset >= 5 && ring_out_valid)
        fail("ring_out_valid high during ring reset");

      // words sent in reset must be ignored
      if (ring_send_in_reset && noise.chance(50)) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= {NODE, 8'h80, 8'h00, 8'h01};
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= noise.next();
      end
    end else begin
      edges_in_reset <= 0;
      edges_since_release <= edges_since_release + 1;

      // output of the word sampled one edge ago
      if (sampled_checked) begin
        if (ring_out_valid != sampled_valid) begin
          fail($sformatf("ring_out_valid %0d one cycle after ring_in_valid %0d", ring_out_valid, sampled_valid));
        end else if (sampled_valid) begin
          if (expect_header) begin
            if (ring_out_data != forwarded(sampled_data))
              fail($sformatf("ring header %h forwarded as %h", sampled_data, ring_out_data));
            own_frame <= sampled_data[31:24] == NODE && !sampled_data[22];
            own_header <= sampled_data;
            expect_header <= 1'b0;
          end else begin
            if (own_frame && own_header[23]) begin
              if (ring_out_data != sampled_data)
                fail($sformatf("ring write data %h forwarded as %h", sampled_data, ring_out_data));
              golden.register_write(own_header[7:0], sampled_data, now_ns());
              trace($sformatf("ring write register %0d value %h", own_header[7:0], sampled_data));
            end else if (own_frame) begin
              logic known;
              known = (now_ns() - sweep_changed_ns) > 40.0;
              check(golden.register_read(own_header[7:0], ring_out_data, now_ns(), known, sweep_value));
              ring_results.push_back({own_header, ring_out_data});
              trace($sformatf("ring read register %0d value %h", own_header[7:0], ring_out_data));
            end else if (ring_out_data != sampled_data) begin
              fail($sformatf("ring data %h of a passing frame forwarded as %h", sampled_data, ring_out_data));
            end
            if (own_frame)
              ring_frames_done++;
            expect_header <= 1'b1;
          end
        end
      end

      // The node may take a word at the third edge after release, so the
      // first word goes out to be sampled at the fourth.
      sampled_valid <= ring_in_valid;
      sampled_data <= ring_in_data;
      sampled_checked <= edges_since_release >= 3;

      case (phase)
        0: begin
          if (edges_since_release >= 2 && ring_queue.size() > 0) begin
            current = ring_queue.pop_front();
            ring_in_valid <= 1'b1;
            ring_in_data <= current.header;
            wait_cycles <= int'(current.gap);
            phase <= (current.gap == 4'd0) ? 2 : 1;
          end else begin
            ring_in_valid <= 1'b0;
            ring_in_data <= noise.next();
          end
        end
        1: begin
          ring_in_valid <= 1'b0;
          ring_in_data <= noise.next();
          if (wait_cycles <= 1)
            phase <= 2;
          else
            wait_cycles <= wait_cycles - 1;
        end
        default: begin
          ring_in_valid <= 1'b1;
          ring_in_data <= current.data;
          phase <= 0;
        end
      endcase
    end
  end

endmodule
