// Filter lookup of one set: tag compare, parity, victim choice and the new words
//
// The four ways read at the start edge arrive here straight from the RAMs, and the words
// to write back leave for the RAM inputs in the same cycle. We choose the hit, free and
// victim ways as if every way were good, and let the parity check only gate the writes,
// so that the parity trees run beside the choice rather than ahead of it. A notice to a
// set with a failing way therefore writes nothing. A write to such a set still clears any
// good way that matches, and its caller invalidates all eight cores.
module iocu_slice_lookup (
  input  wire [135:0] way_words,
  input  wire [22:0]  op_tag,
  input  wire [7:0]   core_bit,
  input  wire         op_write,
  input  wire         op_fill,
  input  wire         op_evict,
  input  wire         install_parity,
  output wire [3:0]   way_write,
  output wire [135:0] way_new_words,
  output wire         hit,
  output wire [7:0]   hit_presence,
  output wire         poison,
  output wire [1:0]   poison_way,
  output wire         victim,
  output wire [22:0]  victim_tag,
  output wire [7:0]   victim_presence
);

  wire [3:0]  good;
  wire [3:0]  occupied;
  wire [3:0]  match;
  wire [3:0]  has_core;
  wire [11:0] rank_is;
  wire [15:0] rank_below;
  wire [15:0] rank_wins;
  wire [3:0]  match_first;
  wire [3:0]  free_first;
  wire [3:0]  victim_way;
  wire [3:0]  install;
  wire [3:0]  aged;
  wire [2:0]  rank_used;
  wire [1:0]  free_rank;
  wire        free_any;

  // Per way state
  genvar w;
  genvar v;
  generate
    for (w = 0; w < 4; w = w + 1) begin : way
      wire [33:0] word = way_words[34*w +: 34];
      wire [22:0] tag = word[22:0];
      wire [7:0]  presence = word[30:23];
      wire [1:0]  rank = word[32:31];
      wire        parity = word[33];

      assign good[w] = ~(^word);
      assign occupied[w] = |presence;
      assign match[w] = occupied[w] & (tag == op_tag);
      assign has_core[w] = |(presence & core_bit);
      assign rank_is[3*w +: 3] = {rank == 2'd2, rank == 2'd1, rank == 2'd0};

      // Pairwise rank order
      for (v = 0; v < 4; v = v + 1) begin : pair
        wire [1:0] other = way_words[34*v+31 +: 2];
        assign rank_below[4*w+v] = (rank < other);
        if (v < w) begin : older
          assign rank_wins[4*w+v] = (rank > other);
        end else begin : younger
          assign rank_wins[4*w+v] = (rank >= other);
        end
      end

      // Highest rank among occupied ways, lowest index on ties
      wire [3:0] beaten = ~occupied | rank_wins[4*w +: 4];
      assign victim_way[w] = occupied[w] & (&beaten);

      // Ways that move one rank older
      wire below_hit = |(match_first & rank_below[4*w +: 4]);
      wire below_victim = |(victim_way & rank_below[4*w +: 4]);
      wire below_free = (rank < free_rank);
      wire below_touched = hit ? below_hit : (free_any ? below_free : below_victim);
      assign aged[w] = occupied[w] & below_touched;

      assign install[w] = ~hit & (free_any ? free_first[w] : victim_way[w]);

      // New words
      wire [33:0] hit_word = {parity ^ (^rank) ^ ~has_core[w], 2'b00, presence | core_bit, tag};
      wire [33:0] install_word = {install_parity, 2'b00, core_bit, op_tag};
      wire [33:0] aged_word = {parity ^ ~rank[0], rank + 2'd1, presence, tag};
      wire [33:0] evict_word = {~parity, rank, presence & ~core_bit, tag};
      wire [33:0] fill_word = match_first[w] ? hit_word : (install[w] ? install_word : aged_word);
      wire [33:0] new_word = op_write ? 34'd0 : (op_evict ? evict_word : fill_word);

      assign way_new_words[34*w +: 34] = new_word;

      wire write_hit = op_write & match[w] & good[w];
      wire evict_hit = op_evict & match_first[w] & has_core[w];
      wire fill_touch = op_fill & (match_first[w] | install[w] | aged[w]);

      assign way_write[w] = write_hit | ((evict_hit | fill_touch) & ~poison);
    end
  endgenerate

  // First match and first free way
  assign match_first[0] = match[0];
  assign match_first[1] = match[1] & ~match[0];
  assign match_first[2] = match[2] & ~(|match[1:0]);
  assign match_first[3] = match[3] & ~(|match[2:0]);

  assign free_first[0] = ~occupied[0];
  assign free_first[1] = ~occupied[1] & occupied[0];
  assign free_first[2] = ~occupied[2] & (&occupied[1:0]);
  assign free_first[3] = ~occupied[3] & (&occupied[2:0]);

  // A free way counts as holding the lowest rank that no valid way holds, so an install
  // ages only the ways below it and the ranks stay distinct.
  assign rank_used = ({3{occupied[0]}} & rank_is[2:0])
                   | ({3{occupied[1]}} & rank_is[5:3])
                   | ({3{occupied[2]}} & rank_is[8:6])
                   | ({3{occupied[3]}} & rank_is[11:9]);
  assign free_rank = ~rank_used[0] ? 2'd0 : (~rank_used[1] ? 2'd1 : (~rank_used[2] ? 2'd2 : 2'd3));

  assign hit = |match;
  assign free_any = ~(&occupied);

  assign hit_presence = ({8{match_first[0]}} & way_words[30:23])
                      | ({8{match_first[1]}} & way_words[64:57])
                      | ({8{match_first[2]}} & way_words[98:91])
                      | ({8{match_first[3]}} & way_words[132:125]);

  // Victim of a fill into a full set
  assign victim = op_fill & ~hit & ~free_any & ~poison;

  assign victim_tag = ({23{victim_way[0]}} & way_words[22:0])
                    | ({23{victim_way[1]}} & way_words[56:34])
                    | ({23{victim_way[2]}} & way_words[90:68])
                    | ({23{victim_way[3]}} & way_words[124:102]);

  assign victim_presence = ({8{victim_way[0]}} & way_words[30:23])
                         | ({8{victim_way[1]}} & way_words[64:57])
                         | ({8{victim_way[2]}} & way_words[98:91])
                         | ({8{victim_way[3]}} & way_words[132:125]);

  // Parity errors, lowest way first
  assign poison = ~(&good);
  assign poison_way = ~good[0] ? 2'd0 : (~good[1] ? 2'd1 : (~good[2] ? 2'd2 : 2'd3));

endmodule
