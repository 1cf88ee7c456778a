// Read-out of the grid banks to the IFFT stream

module gc_readout (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  // Slot stream of the symbol timer
  input  logic                                     slot_read,
  input  logic [4:0]                               slot_antenna,
  input  logic                                     slot_numerology,
  input  logic                                     slot_first,
  input  logic                                     round_soon,

  // Period fields of the symbol timer
  input  logic                                     period_start,
  input  logic                                     active_30k,
  input  logic [4:0]                               symbol_30k,
  input  logic                                     active_15k,
  input  logic [3:0]                               symbol_15k,
  input  logic                                     half_15k,
  input  logic [11:0]                              first_bin_30k,
  input  logic [8:0]                               num_prb_30k,
  input  logic [11:0]                              first_bin_15k,
  input  logic [8:0]                               num_prb_15k,
  input  logic [3:0]                               fft_log2,

  // Registers
  input  logic [1:0][8:0]                          part_num_prb,
  input  logic [3:0]                               counter_clear,
  output logic [3:0][31:0]                         counter_value,

  // Window towards the write crossbar
  output logic [1:0][4:0]                          window_current,
  output logic [1:0][4:0]                          window_next,
  output logic [1:0]                               window_done,
  output logic [1:0][10:0]                         window_low,
  output logic [1:0][11:0]                         window_high,
  output logic [1:0][6:0]                          window_next_limit,
  output logic [1:0][10:0]                         part_words_current,
  output logic [1:0][10:0]                         part_words_next,
  output logic [1:0][10:0]                         window_low_after,
  output logic [1:0][11:0]                         window_high_after,
  output logic [1:0]                               window_done_after,
  output logic [31:0]                              window_low_moved,
  output logic [31:0]                              window_high_moved,
  output logic [gc_pkg::BANKS-1:0]                 read_busy,
  input  logic [2:0]                               drop_out_of_part,
  input  logic [2:0]                               drop_outside_window,

  // Bank reads, a cycle before the banks take them
  output logic [gc_pkg::BANKS-1:0]                 read_hi_select,
  output logic [gc_pkg::BANKS-1:0]                 read_lo_select,
  output logic [7:0]                               read_hi_address,
  output logic [7:0]                               read_lo_address,
  output logic                                     read_hi_last,
  output logic [1:0]                               clear_apply,
  output logic [1:0][63:0]                         clear_mask,
  output logic [63:0]                              clear_mask_moved,
  output logic [31:0]                              clear_block_moved,
  output logic                                     discard_hit_hi,
  output logic                                     discard_hit_lo,
  input  logic [gc_pkg::BANKS-1:0][127:0]          gather_hi,
  input  logic [gc_pkg::BANKS-1:0][127:0]          gather_lo,
  input  logic [gc_pkg::BANKS-1:0]                 gather_hi_present,
  input  logic [gc_pkg::BANKS-1:0]                 gather_lo_present,
  input  logic [gc_pkg::BANKS-1:0]                 drop_slot_full,

  // IFFT stream
  output logic                                     ifft_valid,
  output logic [127:0]                             ifft_data,
  output logic [4:0]                               ifft_antenna,
  output logic                                     ifft_numerology,
  output logic                                     ifft_first
);

  localparam int BANKS = gc_pkg::BANKS;
  localparam int HALF = BANKS / 2;
  localparam int SLOT_BITS = 1 + 5 + 1 + 1;
  localparam int STREAM_STAGES = 3;
  localparam int LOW_BITS = 8;
  localparam int BLOCKS = 32;
  localparam int CARRY_BITS = 96;

  logic                   release_start;
  logic                   round_ahead;
  logic                   field_active_30k;
  logic [4:0]             field_symbol_30k;
  logic                   field_active_15k;
  logic [3:0]             field_symbol_15k;
  logic                   field_half_15k;
  logic [1:0][11:0]       field_first_bin;
  logic [1:0][8:0]        field_num_prb;
  logic [3:0]             field_fft_log2;

  logic [1:0]             next_round_reads;
  logic [1:0][10:0]       next_round_low;
  logic [1:0][10:0]       next_round_used;
  logic                   last_slot_ahead;
  logic                   read_expect_hi;
  logic                   read_expect_lo;
  logic                   read_last_slot;
  logic [1:0]             read_shift;
  logic                   read_carry_keep;
  logic                   read_carry_use;

  logic                   flight_expect_hi;
  logic                   flight_expect_lo;
  logic                   access_expect_hi;
  logic                   access_expect_lo;
  logic [1:0]             flight_shift;
  logic [1:0]             access_shift;
  logic                   gather_expect_hi;
  logic                   gather_expect_lo;
  logic [1:0]             gather_shift;
  logic                   flight_carry_keep;
  logic                   flight_carry_use;
  logic                   access_carry_keep;
  logic                   access_carry_use;
  logic                   gather_carry_keep;
  logic                   gather_carry_use;

  logic [2:0]             carry_clear;
  logic                   carry_clk;
  logic [BLOCKS-1:0][CARRY_BITS-1:0] carry_data;
  logic [BLOCKS-1:0]      carry_present;
  logic [127:0]           word_carry;
  logic                   carry_missing;

  logic [127:0]           west_hi;
  logic [127:0]           west_lo;
  logic [127:0]           east_hi;
  logic [127:0]           east_lo;
  logic [127:0]           gathered_west_hi;
  logic [127:0]           gathered_west_lo;
  logic [127:0]           gathered_east_hi;
  logic [127:0]           gathered_east_lo;
  logic                   found_west_hi;
  logic                   found_west_lo;
  logic                   found_east_hi;
  logic                   found_east_lo;
  logic [127:0]           word_hi;
  logic [127:0]           word_lo;
  logic [127:0]           aligned;

  logic [SLOT_BITS-1:0]   stream_slot;
  logic                   stream_read;
  logic [4:0]             stream_antenna;
  logic                   stream_numerology;
  logic                   stream_first;

  logic [3:0]             slot_full_west;
  logic [3:0]             slot_full_east;
  logic [3:0]             west_sum;
  logic [3:0]             east_sum;
  logic [4:0]             slot_full_count;
  logic [1:0]             underrun_count;
  logic [3:0][4:0]        event_count;
  logic [3:0][LOW_BITS-1:0]    count_low;
  logic [3:0][31-LOW_BITS:0]   count_high;
  logic [3:0][31-LOW_BITS:0]   count_high_next;

  // Bring the period fields to the bank row
  always_ff @(posedge clk) begin
    if (rst) begin
      release_start <= 1'b0;
      round_ahead <= 1'b0;
    end else begin
      release_start <= period_start;
      round_ahead <= round_soon;
    end
  end

  always_ff @(posedge clk) begin
    field_active_30k <= active_30k;
    field_symbol_30k <= symbol_30k;
    field_active_15k <= active_15k;
    field_symbol_15k <= symbol_15k;
    field_half_15k <= half_15k;
    field_first_bin <= {first_bin_15k, first_bin_30k};
    field_num_prb <= {num_prb_15k, num_prb_30k};
    field_fft_log2 <= fft_log2;
  end

  // Schedule the bank reads
  gc_read_schedule u_schedule (
    .clk              (clk),
    .rst              (rst),
    .round_ahead      (round_ahead),
    .release_start    (release_start),
    .active_30k       (field_active_30k),
    .active_15k       (field_active_15k),
    .half_15k         (field_half_15k),
    .first_bin        (field_first_bin),
    .num_prb          (field_num_prb),
    .fft_log2         (field_fft_log2),
    .next_round_reads (next_round_reads),
    .next_round_low   (next_round_low),
    .next_round_used  (next_round_used),
    .last_slot_ahead  (last_slot_ahead),
    .read_hi_select   (read_hi_select),
    .read_lo_select   (read_lo_select),
    .read_hi_address  (read_hi_address),
    .read_lo_address  (read_lo_address),
    .read_hi_last     (read_hi_last),
    .read_expect_hi   (read_expect_hi),
    .read_expect_lo   (read_expect_lo),
    .read_shift       (read_shift),
    .read_last_slot   (read_last_slot),
    .read_carry_keep  (read_carry_keep),
    .read_carry_use   (read_carry_use),
    .read_busy        (read_busy)
  );

  // Keep the write windows
  gc_read_window u_window (
    .clk                (clk),
    .rst                (rst),
    .round_ahead        (round_ahead),
    .next_round_reads   (next_round_reads),
    .next_round_low     (next_round_low),
    .next_round_used    (next_round_used),
    .last_slot_ahead    (last_slot_ahead),
    .read_last_slot     (read_last_slot && !release_start),
    .release_start      (release_start),
    .symbol_30k         (field_symbol_30k),
    .active_15k         (field_active_15k),
    .symbol_15k         (field_symbol_15k),
    .half_15k           (field_half_15k),
    .first_bin          (field_first_bin),
    .num_prb            (field_num_prb),
    .fft_log2           (field_fft_log2),
    .register_num_prb   (part_num_prb),
    .window_current     (window_current),
    .window_next        (window_next),
    .window_done        (window_done),
    .window_low         (window_low),
    .window_high        (window_high),
    .window_next_limit  (window_next_limit),
    .part_words_current (part_words_current),
    .part_words_next    (part_words_next),
    .window_low_after   (window_low_after),
    .window_high_after  (window_high_after),
    .window_done_after  (window_done_after),
    .window_low_moved   (window_low_moved),
    .window_high_moved  (window_high_moved),
    .clear_apply        (clear_apply),
    .clear_mask         (clear_mask),
    .clear_mask_moved   (clear_mask_moved),
    .clear_block_moved  (clear_block_moved),
    .discard_hit_hi     (discard_hit_hi),
    .discard_hit_lo     (discard_hit_lo)
  );

  // Follow each read towards the gather
  // A release cancels the reads already on their way, which belong to the cut period.
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_expect_hi <= 1'b0;
      flight_expect_lo <= 1'b0;
      access_expect_hi <= 1'b0;
      access_expect_lo <= 1'b0;
      gather_expect_hi <= 1'b0;
      gather_expect_lo <= 1'b0;
      flight_carry_keep <= 1'b0;
      flight_carry_use <= 1'b0;
      access_carry_keep <= 1'b0;
      access_carry_use <= 1'b0;
      gather_carry_keep <= 1'b0;
      gather_carry_use <= 1'b0;
    end else begin
      flight_expect_hi <= read_expect_hi && !release_start;
      flight_expect_lo <= read_expect_lo && !release_start;
      access_expect_hi <= flight_expect_hi && !release_start;
      access_expect_lo <= flight_expect_lo && !release_start;
      gather_expect_hi <= access_expect_hi;
      gather_expect_lo <= access_expect_lo;
      flight_carry_keep <= read_carry_keep && !release_start;
      flight_carry_use <= read_carry_use && !release_start;
      access_carry_keep <= flight_carry_keep && !release_start;
      access_carry_use <= flight_carry_use && !release_start;
      gather_carry_keep <= access_carry_keep;
      gather_carry_use <= access_carry_use;
    end
  end

  always_ff @(posedge clk) begin
    flight_shift <= read_shift;
    access_shift <= flight_shift;
    gather_shift <= access_shift;
  end

  // Gather each half of the bank row into flops in its middle
  always_comb begin
    west_hi = '0;
    west_lo = '0;
    east_hi = '0;
    east_lo = '0;
    for (int b = 0; b < HALF; b++) begin
      west_hi |= gather_hi[b];
      west_lo |= gather_lo[b];
      east_hi |= gather_hi[b + HALF];
      east_lo |= gather_lo[b + HALF];
    end
  end

  always_ff @(posedge clk) begin
    gathered_west_hi <= west_hi;
    gathered_west_lo <= west_lo;
    gathered_east_hi <= east_hi;
    gathered_east_lo <= east_lo;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found_west_hi <= 1'b0;
      found_west_lo <= 1'b0;
      found_east_hi <= 1'b0;
      found_east_lo <= 1'b0;
    end else begin
      found_west_hi <= gather_hi_present[HALF-1:0] != '0;
      found_west_lo <= gather_lo_present[HALF-1:0] != '0;
      found_east_hi <= gather_hi_present[BANKS-1:HALF] != '0;
      found_east_lo <= gather_lo_present[BANKS-1:HALF] != '0;
    end
  end

  // Keep the upper word of every odd 30 kHz grid word for a round
  // Each block shifts one word in at its odd grid word, so a word is at the end of the line when its block reads the
  // next even grid word. The line shifts in every issued block, present or not. A release empties it three cycles
  // later, once the cut period's last gathers have used it and before the new period keeps its first word.
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_clear <= '0;
    end else begin
      carry_clear <= {carry_clear[1:0], release_start};
    end
  end

  gc_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (gather_carry_keep),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_data <= {carry_data[BLOCKS-2:0], word_hi[127:128-CARRY_BITS]};
  end

  always_ff @(posedge clk) begin
    if (rst || carry_clear[2]) begin
      carry_present <= '0;
    end else if (gather_carry_keep) begin
      carry_present <= {carry_present[BLOCKS-2:0], gather_expect_hi && (found_west_hi || found_east_hi)};
    end
  end

  // Join the halves and realign the part words to the grid word
  // An even 30 kHz grid word takes its lower word from the end of the line.
  assign word_hi = gather_expect_hi ? gathered_west_hi | gathered_east_hi : '0;
  assign word_carry = gather_carry_use && carry_present[BLOCKS-1] ? {carry_data[BLOCKS-1], 32'b0} : '0;
  assign word_lo = (gather_expect_lo ? gathered_west_lo | gathered_east_lo : '0) | word_carry;
  assign carry_missing = gather_carry_use && !carry_present[BLOCKS-1];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] source;
      source = 3'(k) + 3'd4 - {1'b0, gather_shift};
      if (source[2]) begin
        aligned[32*k +: 32] = word_hi[32*source[1:0] +: 32];
      end else begin
        aligned[32*k +: 32] = word_lo[32*source[1:0] +: 32];
      end
    end
  end

  // Delay the slot stream to the output
  gc_control_pipe #(
    .WIDTH  (SLOT_BITS),
    .STAGES (STREAM_STAGES)
  ) u_stream_pipe (
    .clk (clk),
    .rst (rst),
    .d   ({slot_read, slot_antenna, slot_numerology, slot_first}),
    .q   (stream_slot)
  );

  assign {stream_read, stream_antenna, stream_numerology, stream_first} = stream_slot;

  // Drive the stream from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      ifft_valid <= 1'b0;
      ifft_antenna <= '0;
      ifft_numerology <= 1'b0;
      ifft_first <= 1'b0;
    end else begin
      ifft_valid <= stream_read;
      ifft_antenna <= stream_antenna;
      ifft_numerology <= stream_numerology;
      ifft_first <= stream_read && stream_first;
    end
  end

  always_ff @(posedge clk) begin
    ifft_data <= stream_read ? aligned : '0;
  end

  // Count full slots by halves of the bank row, then together
  always_comb begin
    west_sum = '0;
    east_sum = '0;
    for (int b = 0; b < HALF; b++) begin
      west_sum += 4'(drop_slot_full[b]);
      east_sum += 4'(drop_slot_full[b + HALF]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full_west <= '0;
      slot_full_east <= '0;
      slot_full_count <= '0;
      underrun_count <= '0;
    end else begin
      slot_full_west <= west_sum;
      slot_full_east <= east_sum;
      slot_full_count <= {1'b0, slot_full_west} + {1'b0, slot_full_east};
      underrun_count <= 2'(gather_expect_hi && !(found_west_hi || found_east_hi))
        + 2'(gather_expect_lo && !(found_west_lo || found_east_lo) || carry_missing);
    end
  end

  assign event_count[0] = {2'b0, drop_out_of_part};
  assign event_count[1] = {2'b0, drop_outside_window};
  assign event_count[2] = slot_full_count;
  assign event_count[3] = {3'b0, underrun_count};

  // Keep each counter as a low part and a high part with its successor ready
  // An event adds at most 16, so two carries out of the low part are at least 15 cycles apart, and the successor
  // of the high part is up to date again two cycles after each change.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_low <= '0;
      count_high <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [LOW_BITS:0] sum;
        sum = {1'b0, count_low[c]} + (LOW_BITS + 1)'(event_count[c]);
        if (counter_clear[c]) begin
          count_low[c] <= LOW_BITS'(event_count[c]);
          count_high[c] <= '0;
        end else begin
          count_low[c] <= sum[LOW_BITS-1:0];
          if (sum[LOW_BITS]) begin
            count_high[c] <= count_high_next[c];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      count_high_next[c] <= count_high[c] + 1'b1;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      counter_value[c] = {count_high[c], count_low[c]};
    end
  end

endmodule
