// Write windows of both numerologies

module gc_read_window (
  input  logic                 clk,
  input  logic                 rst,

  // Round events from the read schedule
  input  logic                 round_ahead,
  input  logic [1:0]           next_round_reads,
  input  logic [1:0][10:0]     next_round_low,
  input  logic [1:0][10:0]     next_round_used,
  input  logic                 last_slot_ahead,
  input  logic                 read_last_slot,

  // Period start and the fields the symbol timer shows
  input  logic                 release_start,
  input  logic [4:0]           symbol_30k,
  input  logic                 active_15k,
  input  logic [3:0]           symbol_15k,
  input  logic                 half_15k,
  input  logic [1:0][11:0]     first_bin,
  input  logic [1:0][8:0]      num_prb,
  input  logic [3:0]           fft_log2,

  // Part sizes as written to the registers
  input  logic [1:0][8:0]      register_num_prb,

  // Window of each numerology
  output logic [1:0][4:0]      window_current,
  output logic [1:0][4:0]      window_next,
  output logic [1:0]           window_done,
  output logic [1:0][10:0]     window_low,
  output logic [1:0][11:0]     window_high,
  output logic [1:0][6:0]      window_next_limit,
  output logic [1:0][10:0]     part_words_current,
  output logic [1:0][10:0]     part_words_next,

  // Bounds of the blocks that the round in progress has passed, and which blocks those are
  output logic [1:0][10:0]     window_low_after,
  output logic [1:0][11:0]     window_high_after,
  output logic [1:0]           window_done_after,
  output logic [31:0]          window_low_moved,
  output logic [31:0]          window_high_moved,

  // Discards
  output logic [1:0]           clear_apply,
  output logic [1:0][gc_pkg::WINDOW_WORDS-1:0] clear_mask,

  // 15 kHz discards of the blocks that the cut round has passed, and which blocks those are
  output logic [gc_pkg::WINDOW_WORDS-1:0] clear_mask_moved,
  output logic [31:0]          clear_block_moved,

  // Slots of a release's own 15 kHz read that its discards clear, in the cycle of its lookup
  output logic                 discard_hit_hi,
  output logic                 discard_hit_lo
);

  localparam int SLOTS = gc_pkg::WINDOW_WORDS;
  localparam logic [4:0] LAST_BLOCK = 5'd31;
  localparam logic [4:0] LAST_SYMBOL_30K = 5'd27;
  localparam logic [4:0] LAST_SYMBOL_15K = 5'd13;

  logic [1:0][10:0]  used;
  logic [1:0][10:0]  round_used;
  logic              round_started;
  logic [1:0][10:0]  ending_used;
  logic [1:0][10:0]  release_used;
  logic [1:0][10:0]  part_words;
  logic [1:0][10:0]  part_span;
  logic [1:0]        same_symbol;
  logic [1:0][10:0]  release_words;
  logic [1:0][10:0]  release_span;
  logic [1:0][10:0]  release_high;
  logic [1:0][10:0]  release_low;
  logic [1:0]        discard_all;
  logic [1:0][10:0]  release_low_before;
  logic [1:0][11:0]  discard_remaining_after;
  logic [1:0][1:0]   release_discard_below;
  logic [1:0][11:0]  discard_remaining;

  logic [11:0]       eighth;
  logic [10:0]       half_high;
  logic [10:0]       half_low;
  logic [10:0]       half_low_before;
  logic [10:0]       half_used;
  logic [5:0]        half_slot;
  logic [1:0][11:0]  part_remaining;
  logic [11:0]       half_remaining;
  logic [1:0][11:0]  part_remaining_after;
  logic [11:0]       half_remaining_after;
  logic [5:0]        release_slot;
  logic [5:0]        hit_slot;

  logic [1:0]        discard_pending;
  logic [1:0]        discard_every;
  logic [1:0][5:0]   discard_start;
  logic [1:0][6:0]   discard_length;
  logic [1:0][1:0]   discard_below;
  logic              discard_hit_pending;
  logic              discard_every_moved;
  logic [5:0]        discard_start_moved;
  logic [6:0]        discard_length_moved;
  logic [31:0]       discard_moved_next;

  logic              block_running;
  logic [1:0]        block_phase;
  logic [4:0]        block_index;
  logic              low_event;
  logic [1:0]        high_event_pending;
  logic [1:0][4:0]   high_event_index;
  logic [1:0][10:0]  used_after;
  logic [31:0]       high_moved;

  // Round a part up to whole windows
  function automatic logic [10:0] span_of(input logic [10:0] words);
    return words[5:0] == '0 ? words : {words[10:6] + 5'd1, 6'b0};
  endfunction

  // Count the part words that the first grid words read for the last time, or at all
  function automatic logic [10:0] used_by(input logic [11:0] grid_words, input logic [11:0] part_start,
    input logic [10:0] words, input logic last_read);
    logic [12:0] offset;
    offset = {1'b0, grid_words} - {3'b0, part_start[11:2]} - 13'(last_read && part_start[1:0] != 2'd0);
    if (offset[12]) begin
      return '0;
    end else if (offset[11:0] > {1'b0, words}) begin
      return words;
    end else begin
      return offset[10:0];
    end
  endfunction

  // Count the part words that the first grid words read for the last time, or at all
  // Releases use this only for two grid words or fewer, so it reduces to a few gates there.
  function automatic logic [10:0] first_words(input logic [1:0] grid_words, input logic [11:0] part_start,
    input logic [10:0] words, input logic last_read);
    logic [2:0] offset;
    offset = {1'b0, grid_words} - 3'(last_read && part_start[1:0] != 2'd0);
    if (part_start[11:2] > 10'(offset)) begin
      return '0;
    end else if (11'(offset - 3'(part_start[3:2])) > words) begin
      return words;
    end else begin
      return 11'(offset - 3'(part_start[3:2]));
    end
  endfunction

  // Prepare the second half of the 15 kHz symbol being read
  // Its part settings hold until its second half is released, so these follow from flops well before.
  always_ff @(posedge clk) begin
    eighth <= 12'(12'd1 << (fft_log2 - 4'd3));
    half_high <= used_by(eighth, first_bin[1], part_words[1], 1'b1);
    half_low <= used_by(eighth + 12'd1, first_bin[1], part_words[1], 1'b0);
    half_low_before <= used_by(eighth, first_bin[1], part_words[1], 1'b0);
    half_used <= used_by(eighth + 12'd1, first_bin[1], part_words[1], 1'b1);
    half_slot <= 6'(eighth) - first_bin[1][7:2];
  end

  // Keep the words left between the high bound and each discard's end
  // They are taken from the bound as the round's last read leaves it, so that in every cycle they match the bound
  // from which a discard starts.
  always_ff @(posedge clk) begin
    logic [1:0][10:0] bound;
    for (int n = 0; n < 2; n++) begin
      bound[n] = read_last_slot ? ending_used[n] : used[n];
      part_remaining[n] <= {1'b0, part_words[n]} - {1'b0, bound[n]};
    end
    half_remaining <= {1'b0, half_high} - {1'b0, bound[1]};
  end

  // Keep the same for the blocks that have moved their high bound, from that bound as it is moved
  always_ff @(posedge clk) begin
    logic [1:0][10:0] bound_after;
    for (int n = 0; n < 2; n++) begin
      if (read_last_slot) begin
        bound_after[n] = ending_used[n];
      end else if (high_event_pending[1] && high_event_index[1] == '0) begin
        bound_after[n] = round_used[n];
      end else begin
        bound_after[n] = used_after[n];
      end
      part_remaining_after[n] <= {1'b0, part_words[n]} - {1'b0, bound_after[n]};
    end
    half_remaining_after <= {1'b0, half_high} - {1'b0, bound_after[1]};
  end

  // Work out the window each release leaves
  always_comb begin
    logic [10:0] new_words;

    // Move the 30 kHz window to the released symbol
    new_words = {num_prb[0], 1'b0} + {2'b0, num_prb[0]};
    same_symbol[0] = symbol_30k == window_next[0];
    release_words[0] = new_words;
    release_span[0] = span_of(new_words);
    release_low[0] = first_words(2'd2, first_bin[0], new_words, 1'b0);
    release_high[0] = release_low[0];
    release_used[0] = release_high[0];
    release_low_before[0] = release_low[0];
    release_discard_below[0] = release_low[0][1:0];
    discard_remaining[0] = part_remaining[0];
    discard_remaining_after[0] = part_remaining_after[0];
    discard_all[0] = !same_symbol[0];

    // Move the 15 kHz window by the timer's case
    new_words = {num_prb[1], 1'b0} + {2'b0, num_prb[1]};
    release_discard_below[1] = '0;
    release_slot = '0;
    if (active_15k && !half_15k) begin
      same_symbol[1] = {1'b0, symbol_15k} == window_next[1];
      release_words[1] = new_words;
      release_span[1] = span_of(new_words);
      release_high[1] = '0;
      release_low[1] = first_words(2'd1, first_bin[1], new_words, 1'b0);
      release_used[1] = first_words(2'd1, first_bin[1], new_words, 1'b1);
      release_low_before[1] = '0;
      discard_remaining[1] = part_remaining[1];
      discard_remaining_after[1] = part_remaining_after[1];
      discard_all[1] = !same_symbol[1];
    end else if (active_15k) begin
      same_symbol[1] = 1'b1;
      release_words[1] = part_words[1];
      release_span[1] = part_span[1];
      release_high[1] = half_high;
      release_low[1] = half_low;
      release_used[1] = half_used;
      release_low_before[1] = half_low_before;
      discard_remaining[1] = half_remaining;
      discard_remaining_after[1] = half_remaining_after;
      discard_all[1] = 1'b0;
      release_slot = half_slot;
    end else begin
      same_symbol[1] = 1'b1;
      release_words[1] = part_words[1];
      release_span[1] = part_span[1];
      release_high[1] = part_words[1];
      release_low[1] = part_words[1];
      release_used[1] = part_words[1];
      release_low_before[1] = part_words[1];
      discard_remaining[1] = part_remaining[1];
      discard_remaining_after[1] = part_remaining_after[1];
      discard_all[1] = 1'b0;
    end
  end

  // Follow the round start a cycle after its announcement
  // Rounds can follow each other without a gap, and the announcement of the next round then comes before the last
  // slot of this one, which must still end with this round's count.
  always_ff @(posedge clk) begin
    if (rst) begin
      round_started <= 1'b0;
    end else begin
      round_started <= round_ahead;
    end
  end

  // Keep each numerology's symbol, the next one and the bounds
  // The next symbol is kept in flops, so the write checks compare against flops alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_current[0] <= LAST_SYMBOL_30K;
      window_current[1] <= LAST_SYMBOL_15K;
      window_next <= '0;
      used <= '0;
      window_low <= '0;
      window_done <= 2'b11;
      part_words <= '0;
      part_span <= '0;
      round_used <= '0;
      ending_used <= '0;
    end else if (release_start) begin
      window_current[0] <= symbol_30k;
      window_next[0] <= symbol_30k == LAST_SYMBOL_30K ? 5'd0 : symbol_30k + 5'd1;
      if (active_15k && !half_15k) begin
        window_current[1] <= {1'b0, symbol_15k};
        window_next[1] <= {1'b0, symbol_15k} == LAST_SYMBOL_15K ? 5'd0 : {1'b0, symbol_15k} + 5'd1;
      end
      for (int n = 0; n < 2; n++) begin
        used[n] <= release_high[n];
        window_low[n] <= release_low_before[n];
        round_used[n] <= release_used[n];
        window_done[n] <= release_high[n] == release_words[n];
        part_words[n] <= release_words[n];
        part_span[n] <= release_span[n];
      end
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (low_event && block_index == LAST_BLOCK) begin
          window_low[n] <= window_low_after[n];
        end
        if (round_started && next_round_reads[n]) begin
          round_used[n] <= next_round_used[n];
        end
        if (last_slot_ahead) begin
          ending_used[n] <= round_used[n];
        end
        if (read_last_slot) begin
          used[n] <= ending_used[n];
          window_done[n] <= ending_used[n] == part_words[n];
        end
      end
    end
  end

  // Step through the blocks of each round
  // Block k starts 3k cycles after the round's announcement, which is when its first slot is issued, and the banks
  // take its last read five cycles after that. Round 0 has no announcement, so the release starts the steps at
  // block 1's last cycle, and block 2 moves its low bound first.
  always_ff @(posedge clk) begin
    if (rst) begin
      block_running <= 1'b0;
      block_phase <= '0;
      block_index <= '0;
    end else if (release_start) begin
      block_running <= 1'b1;
      block_phase <= 2'd2;
      block_index <= 5'd1;
    end else if (round_ahead) begin
      block_running <= 1'b1;
      block_phase <= 2'd1;
      block_index <= '0;
    end else if (block_running) begin
      block_phase <= block_phase == 2'd2 ? 2'd0 : block_phase + 2'd1;
      if (block_phase == 2'd2) begin
        block_index <= block_index + 5'd1;
        block_running <= block_index != LAST_BLOCK;
      end
    end
  end

  assign low_event = round_ahead || (block_running && block_phase == 2'd0);

  // Move each block's low bound at its start
  // The bounds before and after the round in progress are kept, and a flag for each block picks one. Block 31 takes
  // the new bound into the round's own, so every flag is clear again between rounds.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_low_after <= '0;
      window_low_moved <= '0;
    end else if (release_start) begin
      window_low_after <= release_low;
      window_low_moved <= 32'd3;
    end else if (low_event) begin
      if (round_ahead) begin
        for (int n = 0; n < 2; n++) begin
          if (next_round_reads[n]) begin
            window_low_after[n] <= next_round_low[n];
          end
        end
        window_low_moved <= 32'd1;
      end else if (block_index == LAST_BLOCK) begin
        window_low_moved <= '0;
      end else begin
        window_low_moved[block_index] <= 1'b1;
      end
    end
  end

  // Move each block's high bound in the cycle in which the banks take its last read, as the round's bound moves
  // That is two cycles after the next block starts. Block 31 moves with the round's bound at the round's last read.
  always_ff @(posedge clk) begin
    if (rst || release_start) begin
      high_event_pending <= '0;
      high_event_index <= '0;
    end else begin
      high_event_pending <= {high_event_pending[0], low_event && !round_ahead};
      high_event_index <= {high_event_index[0], block_index - 5'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_after <= '0;
      high_moved <= '0;
    end else if (release_start) begin
      used_after <= release_used;
      high_moved <= 32'd1;
    end else if (read_last_slot) begin
      used_after <= ending_used;
      high_moved <= '0;
    end else if (high_event_pending[1]) begin
      if (high_event_index[1] == '0) begin
        used_after <= round_used;
      end
      high_moved[high_event_index[1]] <= 1'b1;
    end
  end

  // Derive the bounds the write checks use
  always_ff @(posedge clk) begin
    if (rst) begin
      window_high_moved <= '0;
    end else begin
      window_high_moved <= high_moved;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      logic [11:0] ahead;
      ahead = {1'b0, used[n]} + 12'd64 - {1'b0, part_span[n]};
      window_high[n] <= {1'b0, used[n]} + 12'd64;
      window_high_after[n] <= {1'b0, used_after[n]} + 12'd64;
      window_done_after[n] <= used_after[n] == part_words[n];
      if (window_done[n] || (!ahead[11] && ahead > 12'd64)) begin
        window_next_limit[n] <= 7'd64;
      end else if (ahead[11]) begin
        window_next_limit[n] <= '0;
      end else begin
        window_next_limit[n] <= ahead[6:0];
      end
      part_words_current[n] <= {num_prb[n], 1'b0} + {2'b0, num_prb[n]};
      if (window_next[n] == '0) begin
        part_words_next[n] <= {register_num_prb[n], 1'b0} + {2'b0, register_num_prb[n]};
      end else begin
        part_words_next[n] <= {num_prb[n], 1'b0} + {2'b0, num_prb[n]};
      end
    end
  end

  // Describe the slots a release discards
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_pending <= '0;
      discard_every <= '0;
      discard_start <= '0;
      discard_length <= '0;
      discard_below <= '0;
    end else begin
      discard_pending <= release_start ? 2'b11 : 2'b00;
      for (int n = 0; n < 2; n++) begin
        discard_every[n] <= discard_all[n] || (!window_done[n] && !discard_remaining[n][11]
          && discard_remaining[n][10:6] != '0);
        discard_start[n] <= used[n][5:0];
        discard_length[n] <= window_done[n] || discard_remaining[n][11] ? '0 : discard_remaining[n][6:0];
        discard_below[n] <= release_discard_below[n];
      end
    end
  end

  // Describe the 15 kHz discards of the passed blocks, which start at their own high bound
  // Only a second half keeps words beyond its discard, so the round's bound clears the same slots in every other
  // case and at 30 kHz.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_every_moved <= 1'b0;
      discard_start_moved <= '0;
      discard_length_moved <= '0;
      discard_moved_next <= '0;
    end else begin
      logic done_after;
      done_after = used_after[1] == part_words[1];
      discard_every_moved <= discard_all[1] || (!done_after && !discard_remaining_after[1][11]
        && discard_remaining_after[1][10:6] != '0);
      discard_start_moved <= used_after[1][5:0];
      discard_length_moved <= done_after || discard_remaining_after[1][11] ? '0 : discard_remaining_after[1][6:0];
      discard_moved_next <= high_moved;
    end
  end

  // Expand the discards into slot masks
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_apply <= '0;
      clear_mask <= '0;
    end else begin
      clear_apply <= discard_pending;
      for (int n = 0; n < 2; n++) begin
        for (int k = 0; k < SLOTS; k++) begin
          logic [5:0] distance;
          distance = 6'(k) - discard_start[n];
          clear_mask[n][k] <= discard_every[n] || {1'b0, distance} < discard_length[n]
            || 2'(k) < discard_below[n] && k < 4;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_mask_moved <= '0;
      clear_block_moved <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [5:0] distance;
        distance = 6'(k) - discard_start_moved;
        clear_mask_moved[k] <= discard_every_moved || {1'b0, distance} < discard_length_moved
          || 2'(k) < discard_below[1] && k < 4;
      end
      clear_block_moved <= discard_moved_next;
    end
  end

  // Find whether the discards clear the slots of the release's own read
  // The read is part word 0 in a first half, or the first words of a second half, and looks up its slots in the
  // cycle of the discards.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_hit_pending <= 1'b0;
      hit_slot <= '0;
    end else begin
      discard_hit_pending <= release_start;
      hit_slot <= release_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_hit_hi <= 1'b0;
      discard_hit_lo <= 1'b0;
    end else begin
      if (discard_moved_next[0]) begin
        discard_hit_hi <= discard_hit_pending && (discard_every_moved
          || {1'b0, hit_slot - discard_start_moved} < discard_length_moved);
        discard_hit_lo <= discard_hit_pending && (discard_every_moved
          || {1'b0, hit_slot - 6'd1 - discard_start_moved} < discard_length_moved);
      end else begin
        discard_hit_hi <= discard_hit_pending && (discard_every[1]
          || {1'b0, hit_slot - discard_start[1]} < discard_length[1]);
        discard_hit_lo <= discard_hit_pending && (discard_every[1]
          || {1'b0, hit_slot - 6'd1 - discard_start[1]} < discard_length[1]);
      end
    end
  end

endmodule
