// Read-out unit testbench

module gc_readout_tb;

  localparam int LANES = gc_pkg::LANES;
  localparam int BANKS = gc_pkg::BANKS;
  localparam int ANTENNAS = 32;
  localparam int FFT_LOG2 = 9;
  localparam int GRID_WORDS = (1 << FFT_LOG2) / 4;
  localparam int ROUNDS = (1 << FFT_LOG2) / 8;
  localparam int SPREAD_ROUND = 100;
  localparam int NUM_PRB = 20;

  // Round length of the setup being run; 96 puts the rounds back to back
  int round_cycles = SPREAD_ROUND;
  int period_cycles;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // Register values
  logic                          readout_enable;
  logic [1:0][11:0]              part_first_bin;
  logic [1:0][8:0]               part_num_prb;

  // Symbol timing
  logic                          sym_strobe;
  logic [4:0]                    sym_index;

  // Lane write ports
  logic [LANES-1:0]              wr_valid;
  logic [LANES-1:0][2:0]         wr_antenna;
  logic [LANES-1:0]              wr_numerology;
  logic [LANES-1:0][4:0]         wr_symbol;
  logic [LANES-1:0][9:0]         wr_word;
  logic [LANES-1:0][127:0]       wr_data;
  logic [LANES-1:0]              wr_credit;

  // Wiring between the units
  logic                          slot_read;
  logic [4:0]                    slot_antenna;
  logic                          slot_numerology;
  logic                          slot_first;
  logic                          round_soon;
  logic                          period_start;
  logic                          active_30k;
  logic [4:0]                    symbol_30k;
  logic                          active_15k;
  logic [3:0]                    symbol_15k;
  logic                          half_15k;
  logic [11:0]                   first_bin_30k;
  logic [8:0]                    num_prb_30k;
  logic [11:0]                   first_bin_15k;
  logic [8:0]                    num_prb_15k;
  logic [3:0]                    fft_log2;
  logic [1:0][31:0]              timer_counter;
  logic [3:0][31:0]              counter_value;
  logic [1:0][4:0]               window_current;
  logic [1:0][4:0]               window_next;
  logic [1:0]                    window_done;
  logic [1:0][10:0]              window_low;
  logic [1:0][11:0]              window_high;
  logic [1:0][6:0]               window_next_limit;
  logic [1:0][10:0]              part_words_current;
  logic [1:0][10:0]              part_words_next;
  logic [1:0][10:0]              window_low_after;
  logic [1:0][11:0]              window_high_after;
  logic [1:0]                    window_done_after;
  logic [31:0]                   window_low_moved;
  logic [31:0]                   window_high_moved;
  logic [BANKS-1:0]              read_busy;
  logic [2:0]                    drop_out_of_part;
  logic [2:0]                    drop_outside_window;
  logic                          strobe_captured;
  logic [LANES-1:0]              write_valid;
  logic [LANES-1:0][3:0]         write_bank;
  logic [LANES-1:0][7:0]         write_address;
  logic [LANES-1:0][127:0]       write_data_west;
  logic [LANES-1:0][127:0]       write_data_east;
  logic [BANKS-1:0]              read_hi_select;
  logic [BANKS-1:0]              read_lo_select;
  logic [7:0]                    read_hi_address;
  logic [7:0]                    read_lo_address;
  logic                          read_hi_last;
  logic [1:0]                    clear_apply;
  logic [1:0][63:0]              clear_mask;
  logic [63:0]                   clear_mask_moved;
  logic [31:0]                   clear_block_moved;
  logic                          discard_hit_hi;
  logic                          discard_hit_lo;
  logic [BANKS-1:0][127:0]       gather_hi;
  logic [BANKS-1:0][127:0]       gather_lo;
  logic [BANKS-1:0]              gather_hi_present;
  logic [BANKS-1:0]              gather_lo_present;
  logic [BANKS-1:0]              drop_slot_full;
  logic                          ifft_valid;
  logic [127:0]                  ifft_data;
  logic [4:0]                    ifft_antenna;
  logic                          ifft_numerology;
  logic                          ifft_first;

  gc_symbol_timer u_timer (
    .clk                 (clk),
    .rst                 (rst),
    .sym_strobe          (sym_strobe),
    .sym_index           (sym_index),
    .readout_enable      (readout_enable),
    .fft_size_log2       (4'(FFT_LOG2)),
    .round_period        (16'(round_cycles * 16)),
    .part_first_bin      (part_first_bin),
    .part_num_prb        (part_num_prb),
    .early_strobe_clear  (1'b0),
    .release_count_clear (1'b0),
    .early_strobe_count  (timer_counter[0]),
    .release_count       (timer_counter[1]),
    .reg_apply           (),
    .slot_valid          (),
    .slot_read           (slot_read),
    .slot_round          (),
    .slot_index          (),
    .slot_antenna        (slot_antenna),
    .slot_numerology     (slot_numerology),
    .slot_grid_word      (),
    .slot_symbol         (),
    .slot_first          (slot_first),
    .slot_last           (),
    .round_soon          (round_soon),
    .period_start        (period_start),
    .early_strobe        (),
    .period_open         (),
    .active_30k          (active_30k),
    .symbol_30k          (symbol_30k),
    .active_15k          (active_15k),
    .symbol_15k          (symbol_15k),
    .half_15k            (half_15k),
    .first_bin_30k       (first_bin_30k),
    .num_prb_30k         (num_prb_30k),
    .first_bin_15k       (first_bin_15k),
    .num_prb_15k         (num_prb_15k),
    .fft_log2            (fft_log2)
  );

  gc_write_xbar u_write_xbar (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .wr_valid            (wr_valid),
    .wr_antenna          (wr_antenna),
    .wr_numerology       (wr_numerology),
    .wr_symbol           (wr_symbol),
    .wr_word             (wr_word),
    .wr_data             (wr_data),
    .wr_credit           (wr_credit),
    .window_current      (window_current),
    .window_next         (window_next),
    .window_done         (window_done),
    .window_low          (window_low),
    .window_high         (window_high),
    .window_next_limit   (window_next_limit),
    .part_words_current  (part_words_current),
    .part_words_next     (part_words_next),
    .window_low_after    (window_low_after),
    .window_high_after   (window_high_after),
    .window_done_after   (window_done_after),
    .window_low_moved    (window_low_moved),
    .window_high_moved   (window_high_moved),
    .read_busy           (read_busy),
    .strobe_captured     (strobe_captured),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .write_address       (write_address),
    .write_data_west     (write_data_west),
    .write_data_east     (write_data_east),
    .drop_out_of_part    (drop_out_of_part),
    .drop_outside_window (drop_outside_window)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    gc_bank #(
      .BANK_INDEX (b)
    ) u_bank (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (1'b0),
      .read_hi_select    (read_hi_select[b]),
      .read_lo_select    (read_lo_select[b]),
      .read_hi_address   (read_hi_address),
      .read_lo_address   (read_lo_address),
      .read_hi_last      (read_hi_last),
      .discard_hit_hi    (discard_hit_hi),
      .discard_hit_lo    (discard_hit_lo),
      .write_valid       (write_valid),
      .write_bank        (write_bank),
      .write_address     (write_address),
      .write_data        (b < BANKS / 2 ? write_data_west : write_data_east),
      .clear_apply       (clear_apply),
      .clear_mask        (clear_mask),
      .clear_mask_moved  (clear_mask_moved),
      .clear_block_moved (clear_block_moved),
      .gather_hi         (gather_hi[b]),
      .gather_lo         (gather_lo[b]),
      .gather_hi_present (gather_hi_present[b]),
      .gather_lo_present (gather_lo_present[b]),
      .drop_slot_full    (drop_slot_full[b])
    );
  end

  gc_readout u_readout (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .slot_read           (slot_read),
    .slot_antenna        (slot_antenna),
    .slot_numerology     (slot_numerology),
    .slot_first          (slot_first),
    .round_soon          (round_soon),
    .period_start        (period_start),
    .active_30k          (active_30k),
    .symbol_30k          (symbol_30k),
    .active_15k          (active_15k),
    .symbol_15k          (symbol_15k),
    .half_15k            (half_15k),
    .first_bin_30k       (first_bin_30k),
    .num_prb_30k         (num_prb_30k),
    .first_bin_15k       (first_bin_15k),
    .num_prb_15k         (num_prb_15k),
    .fft_log2            (fft_log2),
    .part_num_prb        (part_num_prb),
    .counter_clear       (4'b0),
    .counter_value       (counter_value),
    .window_current      (window_current),
    .window_next         (window_next),
    .window_done         (window_done),
    .window_low          (window_low),
    .window_high         (window_high),
    .window_next_limit   (window_next_limit),
    .part_words_current  (part_words_current),
    .part_words_next     (part_words_next),
    .window_low_after    (window_low_after),
    .window_high_after   (window_high_after),
    .window_done_after   (window_done_after),
    .window_low_moved    (window_low_moved),
    .window_high_moved   (window_high_moved),
    .read_busy           (read_busy),
    .drop_out_of_part    (drop_out_of_part),
    .drop_outside_window (drop_outside_window),
    .read_hi_select      (read_hi_select),
    .read_lo_select      (read_lo_select),
    .read_hi_address     (read_hi_address),
    .read_lo_address     (read_lo_address),
    .read_hi_last        (read_hi_last),
    .clear_apply         (clear_apply),
    .clear_mask          (clear_mask),
    .clear_mask_moved    (clear_mask_moved),
    .clear_block_moved   (clear_block_moved),
    .discard_hit_hi      (discard_hit_hi),
    .discard_hit_lo      (discard_hit_lo),
    .gather_hi           (gather_hi),
    .gather_lo           (gather_lo),
    .gather_hi_present   (gather_hi_present),
    .gather_lo_present   (gather_lo_present),
    .drop_slot_full      (drop_slot_full),
    .ifft_valid          (ifft_valid),
    .ifft_data           (ifft_data),
    .ifft_antenna        (ifft_antenna),
    .ifft_numerology     (ifft_numerology),
    .ifft_first          (ifft_first)
  );

  // Capture the strobe for the crossbar as the top does
  always_ff @(posedge clk) begin
    strobe_captured <= !rst && sym_strobe;
  end

  // ------------------------------------------------------------------ reference

  int setup_index;
  int first_bin [2];
  int num_prb [2];
  bit written [2][32];
  bit written_word [longint];
  int errors;
  int words_checked;
  longint expected_underruns;

  // Count the part words of a numerology
  function automatic int part_words(int numerology);
    return 3 * num_prb[numerology];
  endfunction

  // Make a recognisable RE of a part
  function automatic logic [31:0] part_re(int numerology, int antenna, int symbol, int index);
    return {1'b1, 2'(setup_index), 1'(numerology), 5'(antenna), 5'(symbol), 6'b0, 12'(index)};
  endfunction

  // Name one part word of one antenna's symbol
  function automatic longint word_key(int numerology, int antenna, int symbol, int word);
    return ((longint'(numerology) * 32 + antenna) * 32 + symbol) * 1024 + word;
  endfunction

  // Tell whether a part word was written, with its whole symbol or alone
  function automatic bit word_written(int numerology, int antenna, int symbol, int word);
    return written[numerology][symbol] || written_word.exists(word_key(numerology, antenna, symbol, word));
  endfunction

  // Block that reads an antenna in a round, and the antenna of a block
  function automatic int antenna_block(int antenna);
    return 4 * (antenna % 8) + antenna / 8;
  endfunction

  function automatic int block_antenna(int block);
    return 8 * (block % 4) + block / 4;
  endfunction

  // Build the grid word the read-out must send, and count its empty reads
  function automatic logic [127:0] grid_word(int numerology, int antenna, int symbol, int grid, output int empty_reads);
    logic [127:0] word;
    int           start;
    int           shift;
    int           upper;
    word = '0;
    empty_reads = 0;
    start = first_bin[numerology];
    shift = start % 4;
    upper = grid - start / 4;
    if (numerology == 0 && grid < 2) begin
      return '0;
    end
    for (int k = 0; k < 4; k++) begin
      int bin;
      bin = 4 * grid + k;
      if (bin >= start && bin < start + 12 * num_prb[numerology]
          && word_written(numerology, antenna, symbol, (bin - start) / 4)) begin
        word[32*k +: 32] = part_re(numerology, antenna, symbol, bin - start);
      end
    end
    if (upper >= 0 && upper < part_words(numerology) && !word_written(numerology, antenna, symbol, upper)) begin
      empty_reads++;
    end
    if (shift != 0 && upper - 1 >= 0 && upper - 1 < part_words(numerology)
        && !word_written(numerology, antenna, symbol, upper - 1)) begin
      empty_reads++;
    end
    return word;
  endfunction

  // ------------------------------------------------------------------ lanes

  typedef struct {
    int          antenna;
    int          numerology;
    int          symbol;
    int          word;
    logic [127:0] data;
  } lane_write_t;

  lane_write_t lane_queue [LANES][$];
  int          lane_credit [LANES];

  // Queue one part word of one window
  task automatic queue_word(int numerology, int antenna, int symbol, int word, logic [127:0] data);
    lane_write_t entry;
    entry.antenna = antenna % 8;
    entry.numerology = numerology;
    entry.symbol = symbol;
    entry.word = word;
    entry.data = data;
    lane_queue[antenna / 8].push_back(entry);
  endtask

  // Queue part words first to last of one numerology for every antenna
  task automatic queue_words(int numerology, int symbol, int first, int last);
    for (int w = first; w <= last; w++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        logic [127:0] data;
        for (int k = 0; k < 4; k++) begin
          data[32*k +: 32] = part_re(numerology, a, symbol, 4 * w + k);
        end
        queue_word(numerology, a, symbol, w, data);
      end
    end
  endtask

  // Queue a whole symbol of one numerology for every antenna
  task automatic queue_symbol(int numerology, int symbol);
    queue_words(numerology, symbol, 0, part_words(numerology) - 1);
    written[numerology][symbol] = 1'b1;
  endtask

  // Send with credits, one word per lane and cycle
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        lane_credit[l] = gc_pkg::LANDING_DEPTH;
        wr_valid[l] <= 1'b0;
      end else begin
        lane_credit[l] += int'(wr_credit[l]);
        if (lane_queue[l].size() != 0 && lane_credit[l] > 0) begin
          lane_write_t entry;
          entry = lane_queue[l].pop_front();
          lane_credit[l]--;
          wr_valid[l] <= 1'b1;
          wr_antenna[l] <= 3'(entry.antenna);
          wr_numerology[l] <= 1'(entry.numerology);
          wr_symbol[l] <= 5'(entry.symbol);
          wr_word[l] <= 10'(entry.word);
          wr_data[l] <= entry.data;
        end else begin
          wr_valid[l] <= 1'b0;
        end
      end
    end
  end

  // Wait until every lane has sent its queue
  task automatic drain_lanes();
    int busy;
    do begin
      @(posedge clk);
      busy = 0;
      for (int l = 0; l < LANES; l++) begin
        busy += lane_queue[l].size();
      end
    end while (busy != 0);
    repeat (40) @(posedge clk);
  endtask

  // ------------------------------------------------------------------ output check

  int   output_symbol [2];
  bit   output_active [2];
  int   output_grid [2][32];
  int   ended_grid [2][32];
  bit   pending_period;
  int   pending_symbol [2];
  bit   pending_active_15k;
  bit   pending_half_15k;
  int   strobe_cycle;
  int   cycle;
  int   release_cycles;
  int   period_words;
  int   previous_valid_cycle;
  int   previous_antenna;
  int   previous_numerology;
  int   order_errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sym_strobe) begin
      strobe_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    if (!rst && ifft_valid) begin
      int           n;
      int           a;
      int           empty_reads;
      logic [127:0] expected;
      n = int'(ifft_numerology);
      a = int'(ifft_antenna);
      if (pending_period && n == 0 && a == 0 && ifft_first) begin
        pending_period = 1'b0;
        release_cycles = cycle - strobe_cycle;
        output_symbol[0] = pending_symbol[0];
        output_symbol[1] = pending_symbol[1];
        output_active[1] = pending_active_15k;
        for (int i = 0; i < ANTENNAS; i++) begin
          ended_grid[0][i] = output_grid[0][i];
          ended_grid[1][i] = output_grid[1][i];
          output_grid[0][i] = 0;
          output_grid[1][i] = pending_half_15k ? GRID_WORDS / 2 : 0;
        end
        period_words = 0;
      end
      // Follow the antenna-major order: a block's words come back to back, then the next block's antenna
      // A period's first word may follow the last word of a cut period.
      if (previous_valid_cycle == cycle - 1 && !(n == 0 && a == 0 && ifft_first)) begin
        if (a != (previous_numerology == 1 ? block_antenna((antenna_block(previous_antenna) + 1) % 32)
                                           : previous_antenna)) begin
          if (order_errors < 5) begin
            $display("FAIL: antenna %0d follows antenna %0d numerology %0d", a, previous_antenna, previous_numerology);
          end
          order_errors++;
          errors++;
        end
      end
      previous_valid_cycle = cycle;
      previous_antenna = a;
      previous_numerology = n;
      if (n == 1 && !output_active[1]) begin
        $display("FAIL: 15 kHz word without a released symbol, antenna %0d", a);
        errors++;
      end
      expected = grid_word(n, a, output_symbol[n], output_grid[n][a], empty_reads);
      expected_underruns += empty_reads;
      if (ifft_data !== expected || ifft_first !== (output_grid[n][a] == 0)) begin
        if (errors < 10) begin
          $display("FAIL: numerology %0d antenna %0d symbol %0d grid %0d: got %h first %b, expected %h",
            n, a, output_symbol[n], output_grid[n][a], ifft_data, ifft_first, expected);
        end
        errors++;
      end
      output_grid[n][a]++;
      period_words++;
      words_checked++;
    end
  end

  // ------------------------------------------------------------------ stimulus

  // Strobe one symbol index and note what it releases
  task automatic strobe(int index);
    @(posedge clk);
    sym_strobe <= 1'b1;
    sym_index <= 5'(index);
    pending_period = 1'b1;
    pending_symbol[0] = index;
    if (index % 2 == 1) begin
      pending_symbol[1] = ((index + 1) / 2) % 14;
      pending_active_15k = 1'b1;
      pending_half_15k = 1'b0;
    end else begin
      pending_symbol[1] = index / 2;
      pending_active_15k = output_active[1] && !pending_half_15k && output_symbol[1] == index / 2;
      pending_half_15k = 1'b1;
    end
    @(posedge clk);
    sym_strobe <= 1'b0;
    repeat (10) @(posedge clk);
  endtask

  // Wait for a numerology's window to finish with a symbol
  task automatic wait_done(int numerology, int symbol);
    do begin
      @(posedge clk);
    end while (!(window_done[numerology] && int'(window_current[numerology]) == symbol));
  endtask

  // Reset the units and program the parts and the round length
  task automatic start_units(int first_bin_30k_value, int first_bin_15k_value, int num_prb_15k_value,
    int round_length, int num_prb_30k_value = NUM_PRB);
    first_bin[0] = first_bin_30k_value;
    first_bin[1] = first_bin_15k_value;
    num_prb[0] = num_prb_30k_value;
    num_prb[1] = num_prb_15k_value;
    for (int n = 0; n < 2; n++) begin
      output_active[n] = 1'b0;
      for (int s = 0; s < 32; s++) begin
        written[n][s] = 1'b0;
      end
    end
    pending_half_15k = 1'b0;
    round_cycles = round_length;
    period_cycles = ROUNDS * round_length + 200;
    rst <= 1'b1;
    readout_enable <= 1'b0;
    sym_strobe <= 1'b0;
    sym_index <= '0;
    part_first_bin <= {12'(first_bin_15k_value), 12'(first_bin_30k_value)};
    part_num_prb <= {9'(num_prb_15k_value), 9'(num_prb_30k_value)};
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);
    readout_enable <= 1'b1;
  endtask

  // Run a few periods with one pair of part offsets
  task automatic run_setup(int first_bin_30k_value, int first_bin_15k_value, bit cut_period, int round_length);
    int index;
    int start;
    int underrun_start;
    start_units(first_bin_30k_value, first_bin_15k_value, NUM_PRB, round_length);
    $display("setup %0d: 30 kHz part at bin %0d, 15 kHz part at bin %0d, cut period %0d, rounds of %0d cycles",
      setup_index, first_bin_30k_value, first_bin_15k_value, int'(cut_period), round_length);

    // Write 15 kHz symbol 0 ahead, then release from index 27
    queue_symbol(1, 0);
    drain_lanes();
    expected_underruns = 0;
    underrun_start = int'(counter_value[3]);
    strobe(27);
    start = cycle;

    // Step through indexes 0 to 4, writing each symbol once the window allows it
    for (int step = 0; step < 5; step++) begin
      index = step;
      if (!(cut_period && step == 3)) begin
        wait_done(0, (index + 27) % 28);
        queue_symbol(0, index);
      end
      if (index % 2 == 1 && !(cut_period && step == 3)) begin
        wait_done(1, (index - 1) / 2);
        queue_symbol(1, (index + 1) / 2);
      end
      if (cut_period && step == 3) begin
        // Cut period 2 halfway; symbols 3 and 2 of 15 kHz stay unwritten, so stale words would show
        while (cycle < start + period_cycles / 2) begin
          @(posedge clk);
        end
      end else begin
        while (cycle < start + period_cycles) begin
          @(posedge clk);
        end
      end
      if (release_cycles != 6) begin
        $display("FAIL: release took %0d cycles", release_cycles);
        errors++;
      end
      strobe(index);
      start = cycle;
    end
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    $display("  FIGURE release_cycles %0d", release_cycles);
    if (timer_counter[0] != 32'(cut_period)) begin
      $display("FAIL: %0d early strobes counted, expected %0d", timer_counter[0], int'(cut_period));
      errors++;
    end
    if (64'(counter_value[3] - 32'(underrun_start)) != 64'(expected_underruns)) begin
      $display("FAIL: underrun count %0d, expected %0d", counter_value[3] - 32'(underrun_start),
        expected_underruns);
      errors++;
    end
    if (counter_value[0] != 0 || counter_value[1] != 0 || counter_value[2] != 0) begin
      $display("FAIL: drops counted in legal traffic: %0d %0d %0d", counter_value[0], counter_value[1],
        counter_value[2]);
      errors++;
    end
    $display("  %0d words checked, %0d underruns, errors so far %0d", words_checked, expected_underruns, errors);
  endtask

  // Count the part words that the first grid words use for the last time
  function automatic int used_words(int numerology, int grid_words);
    int count;
    count = grid_words - first_bin[numerology] / 4 - int'(first_bin[numerology] % 4 != 0);
    return count < 0 ? 0 : count > part_words(numerology) ? part_words(numerology) : count;
  endfunction

  // Wait until the read-out has sent a 15 kHz grid word of the last antenna
  task automatic wait_last_antenna(int grid);
    do begin
      @(posedge clk);
    end while (output_grid[1][ANTENNAS - 1] <= grid);
    repeat (2) @(posedge clk);
  endtask

  // Check the 15 kHz high bound against the grid words read so far
  task automatic check_high(int grid_words);
    if (int'(window_high[1]) != 64 + used_words(1, grid_words)) begin
      $display("FAIL: 15 kHz window ends at word %0d after grid word %0d, expected %0d", window_high[1],
        grid_words - 1, 64 + used_words(1, grid_words));
      errors++;
    end
  endtask

  // Read a 15 kHz part that reaches past the grid, through both halves of its symbol
  // At bin 4 a part of 44 PRBs has 132 words, and words 127 to 131 lie past the 128 grid words. Each becomes legal
  // once a second-half round has used the word 64 places before it, so a copy sent between the halves is dropped.
  task automatic run_half_window();
    int start;
    int count_before [4];
    logic [127:0] data;
    start_units(100, 4, 44, SPREAD_ROUND);
    $display("half window: 15 kHz part of 44 PRBs at bin 4, words 127 to 131 past the grid");
    queue_words(1, 0, 0, 63);
    written[1][0] = 1'b1;
    drain_lanes();
    expected_underruns = 0;
    for (int c = 0; c < 4; c++) begin
      count_before[c] = int'(counter_value[c]);
    end
    strobe(27);
    start = cycle;

    // Send word 127 of one antenna after the first half, then the words the second half reads
    wait_last_antenna(GRID_WORDS / 2 - 1);
    check_high(GRID_WORDS / 2);
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 32] = part_re(1, 5, 0, 4 * 127 + k);
    end
    queue_word(1, 5, 0, 127, data);
    queue_words(1, 0, 64, 126);
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    if (int'(counter_value[1]) - count_before[1] != 1) begin
      $display("FAIL: word 127 sent between the halves: %0d outside-window drops, expected 1",
        int'(counter_value[1]) - count_before[1]);
      errors++;
    end
    strobe(0);
    start = cycle;

    // Send words 127 to 131 as second-half rounds 0 to 4 use words 63 to 67
    for (int r = 0; r < 5; r++) begin
      wait_last_antenna(GRID_WORDS / 2 + r);
      check_high(GRID_WORDS / 2 + r + 1);
      queue_words(1, 0, 127 + r, 127 + r);
    end
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    check_high(GRID_WORDS);
    if (int'(counter_value[0]) != count_before[0] || int'(counter_value[1]) - count_before[1] != 1
        || int'(counter_value[2]) != count_before[2]) begin
      $display("FAIL: drop counts moved by %0d %0d %0d, expected 0 1 0", int'(counter_value[0]) - count_before[0],
        int'(counter_value[1]) - count_before[1], int'(counter_value[2]) - count_before[2]);
      errors++;
    end
    if (int'(counter_value[3]) - count_before[3] != int'(expected_underruns)) begin
      $display("FAIL: underrun count %0d, expected %0d", int'(counter_value[3]) - count_before[3], expected_underruns);
      errors++;
    end
    $display("  %0d words checked, %0d underruns, errors so far %0d", words_checked, expected_underruns, errors);
  endtask

  // Take a word for the round's last antenna after the round's first antenna has read it
  // Lane L antenna a is read in block 4a + L, so lane 3 antenna 7 (antenna 31) reads a round's grid words 93 slots
  // after lane 0 antenna 0. A word that comes in between is too late for antenna 0 and in time for antenna 31.
  task automatic run_block_window();
    int           start;
    int           word;
    int           count_before [4];
    logic [127:0] data;
    start_units(100, 201, NUM_PRB, SPREAD_ROUND);
    $display("block bounds: a word after antenna 0's read of its round and before antenna 31's");
    expected_underruns = 0;
    for (int c = 0; c < 4; c++) begin
      count_before[c] = int'(counter_value[c]);
    end
    strobe(0);
    start = cycle;
    do begin
      @(posedge clk);
    end while (output_grid[0][0] <= 40);
    word = 40 - first_bin[0] / 4;
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 32] = part_re(0, 0, 0, 4 * word + k);
    end
    queue_word(0, 0, 0, word, data);
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 32] = part_re(0, 31, 0, 4 * word + k);
    end
    queue_word(0, 31, 0, word, data);
    written_word[word_key(0, 31, 0, word)] = 1'b1;
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    if (output_grid[0][31] != GRID_WORDS) begin
      $display("FAIL: antenna 31 sent %0d grid words", output_grid[0][31]);
      errors++;
    end
    if (int'(counter_value[0]) != count_before[0] || int'(counter_value[1]) - count_before[1] != 1
        || int'(counter_value[2]) != count_before[2]) begin
      $display("FAIL: drop counts moved by %0d %0d %0d, expected 0 1 0", int'(counter_value[0]) - count_before[0],
        int'(counter_value[1]) - count_before[1], int'(counter_value[2]) - count_before[2]);
      errors++;
    end
    if (int'(counter_value[3]) - count_before[3] != int'(expected_underruns)) begin
      $display("FAIL: underrun count %0d, expected %0d", int'(counter_value[3]) - count_before[3], expected_underruns);
      errors++;
    end
    written_word.delete();
    $display("  %0d words checked, %0d underruns, errors so far %0d", words_checked, expected_underruns, errors);
  endtask

  // Queue one part word of one antenna and note it as written
  task automatic queue_own_word(int numerology, int antenna, int symbol, int word);
    logic [127:0] data;
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 32] = part_re(numerology, antenna, symbol, 4 * word + k);
    end
    queue_word(numerology, antenna, symbol, word, data);
    written_word[word_key(numerology, antenna, symbol, word)] = 1'b1;
  endtask

  // Put a write on a lane's port so that it is sampled in a given cycle
  task automatic send_at(int valid_cycle, int numerology, int antenna, int symbol, int word);
    while (cycle < valid_cycle - 1) begin
      @(posedge clk);
    end
    @(negedge clk);
    queue_own_word(numerology, antenna, symbol, word);
  endtask

  // Note the cycle in which each antenna sends 30 kHz grid word 80, and in which each lane's head is first checked
  int first_word_cycle [32];
  int head_check_cycle [LANES];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst && u_write_xbar.head_valid[l] && !u_write_xbar.checked[l]) begin
        head_check_cycle[l] = cycle;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && ifft_valid && ifft_numerology == 1'b0 && output_grid[0][int'(ifft_antenna)] == 80) begin
      first_word_cycle[int'(ifft_antenna)] = cycle;
    end
  end

  // Check the block's first word two and four cycles before the block's first slot is issued
  // Round 40 of a 30 kHz part at bin 100 reads part word 55 first in the block's slot issued in X. A write that
  // lands in an empty head is checked five cycles after the lane's port samples it. The early block's word is checked
  // in X - 2 and must be dropped, and the late block's in X - 4 and must be stored and read. The blocks must be on
  // different lanes.
  task automatic run_first_word(int round_length, int early_block, int late_block);
    int start;
    int round_start;
    int early_antenna;
    int late_antenna;
    int count_before [4];
    start_units(100, 201, NUM_PRB, round_length);
    early_antenna = block_antenna(early_block);
    late_antenna = block_antenna(late_block);
    $display("first word: rounds of %0d cycles, block %0d checked two cycles before its first slot, block %0d four cycles before",
      round_length, early_block, late_block);
    expected_underruns = 0;
    for (int c = 0; c < 4; c++) begin
      count_before[c] = int'(counter_value[c]);
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      first_word_cycle[a] = -1;
    end
    strobe(0);
    start = cycle;
    round_start = strobe_cycle + 2 + 40 * round_cycles;
    if (early_block < late_block) begin
      send_at(round_start + 3 * early_block - 7, 0, early_antenna, 0, 55);
      send_at(round_start + 3 * late_block - 9, 0, late_antenna, 0, 55);
    end else begin
      send_at(round_start + 3 * late_block - 9, 0, late_antenna, 0, 55);
      send_at(round_start + 3 * early_block - 7, 0, early_antenna, 0, 55);
    end
    written_word.delete(word_key(0, early_antenna, 0, 55));
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    $display("  checks in X - %0d and X - %0d", round_start + 3 * early_block - head_check_cycle[early_antenna / 8],
      round_start + 3 * late_block - head_check_cycle[late_antenna / 8]);
    if (round_start + 3 * early_block - head_check_cycle[early_antenna / 8] != 2
        || round_start + 3 * late_block - head_check_cycle[late_antenna / 8] != 4) begin
      $display("FAIL: the writes were not checked in X - 2 and X - 4");
      errors++;
    end
    if (first_word_cycle[early_antenna] != round_start + 3 * early_block + 4
        || first_word_cycle[late_antenna] != round_start + 3 * late_block + 4) begin
      $display("FAIL: grid word 80 sent in cycles %0d and %0d, expected %0d and %0d", first_word_cycle[early_antenna],
        first_word_cycle[late_antenna], round_start + 3 * early_block + 4, round_start + 3 * late_block + 4);
      errors++;
    end
    if (int'(counter_value[0]) != count_before[0] || int'(counter_value[1]) - count_before[1] != 1
        || int'(counter_value[2]) != count_before[2]) begin
      $display("FAIL: drop counts moved by %0d %0d %0d, expected 0 1 0", int'(counter_value[0]) - count_before[0],
        int'(counter_value[1]) - count_before[1], int'(counter_value[2]) - count_before[2]);
      errors++;
    end
    if (int'(counter_value[3]) - count_before[3] != int'(expected_underruns)) begin
      $display("FAIL: underrun count %0d, expected %0d", int'(counter_value[3]) - count_before[3], expected_underruns);
      errors++;
    end
    written_word.delete();
    $display("  %0d words checked, %0d underruns, errors so far %0d", words_checked, expected_underruns, errors);
  endtask

  // Write into slots that blocks 30 and 31 free at the end of a 96-cycle round
  // Round 40 of a 15 kHz first half at bin 4 uses up part word 39, so word 103 may take its slot. Block 31's last read
  // is issued in X + 2 and the next round starts in X + 3, so a write checked in X + 1 still sees the old bound and is
  // dropped, while block 30's write checked in X + 5, after block 30's move and inside the next round, is stored and
  // then read in the second half.
  task automatic run_freed_slot();
    int start;
    int round_start;
    int count_before [4];
    start_units(100, 4, 44, 96);
    $display("freed slot: rounds of 96 cycles, word 103 for block 31 checked in X + 1 and for block 30 in X + 5");
    expected_underruns = 0;
    for (int c = 0; c < 4; c++) begin
      count_before[c] = int'(counter_value[c]);
    end
    strobe(27);
    start = cycle;
    round_start = strobe_cycle + 2 + 40 * round_cycles;
    send_at(round_start + 3 * 31 + 1 - 5, 1, block_antenna(31), 0, 103);
    written_word.delete(word_key(1, block_antenna(31), 0, 103));
    send_at(round_start + 3 * 30 + 5 - 5, 1, block_antenna(30), 0, 103);
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    $display("  checks in X + %0d and X + %0d", head_check_cycle[3] - (round_start + 3 * 31),
      head_check_cycle[2] - (round_start + 3 * 30));
    if (head_check_cycle[3] - (round_start + 3 * 31) != 1 || head_check_cycle[2] - (round_start + 3 * 30) != 5) begin
      $display("FAIL: the writes were not checked in X + 1 and X + 5");
      errors++;
    end
    strobe(0);
    start = cycle;
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    if (int'(counter_value[0]) != count_before[0] || int'(counter_value[1]) - count_before[1] != 1
        || int'(counter_value[2]) != count_before[2]) begin
      $display("FAIL: drop counts moved by %0d %0d %0d, expected 0 1 0", int'(counter_value[0]) - count_before[0],
        int'(counter_value[1]) - count_before[1], int'(counter_value[2]) - count_before[2]);
      errors++;
    end
    if (int'(counter_value[3]) - count_before[3] != int'(expected_underruns)) begin
      $display("FAIL: underrun count %0d, expected %0d", int'(counter_value[3]) - count_before[3], expected_underruns);
      errors++;
    end
    written_word.delete();
    $display("  %0d words checked, %0d underruns, errors so far %0d", words_checked, expected_underruns, errors);
  endtask

  // Cut a 30 kHz period early with the next symbol, and write the new symbol's word 10 at once
  // Symbol 0's word 10 of antenna 31 (block 31) is still unread when the early strobe releases symbol 1. Symbol 1's
  // word 10 is sampled at the port in the strobe's cycle and checked in cycle 5, the first check against the new
  // window. The discards of cycle 6 must clear the old word first, so the new one is stored and read.
  task automatic run_same_symbol_cut();
    int start;
    int count_before [4];
    start_units(100, 201, NUM_PRB, SPREAD_ROUND);
    $display("same symbol: early strobe with the next symbol in round 10, its word 10 written right after the freeze");
    queue_symbol(0, 0);
    drain_lanes();
    expected_underruns = 0;
    for (int c = 0; c < 4; c++) begin
      count_before[c] = int'(counter_value[c]);
    end
    strobe(0);
    start = cycle;
    while (cycle < start + 10 * round_cycles) begin
      @(posedge clk);
    end
    fork
      strobe(1);
      send_at(cycle + 1, 0, ANTENNAS - 1, 1, 10);
    join
    if (head_check_cycle[3] != strobe_cycle + 5) begin
      $display("FAIL: word 10 checked %0d cycles after the strobe, expected 5", head_check_cycle[3] - strobe_cycle);
      errors++;
    end
    start = cycle;
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    if (int'(timer_counter[0]) != 1) begin
      $display("FAIL: %0d early strobes counted, expected 1", timer_counter[0]);
      errors++;
    end
    if (int'(counter_value[0]) != count_before[0] || int'(counter_value[1]) != count_before[1]
        || int'(counter_value[2]) != count_before[2]) begin
      $display("FAIL: drop counts moved by %0d %0d %0d, expected 0 0 0", int'(counter_value[0]) - count_before[0],
        int'(counter_value[1]) - count_before[1], int'(counter_value[2]) - count_before[2]);
      errors++;
    end
    if (int'(counter_value[3]) - count_before[3] != int'(expected_underruns)) begin
      $display("FAIL: underrun count %0d, expected %0d", int'(counter_value[3]) - count_before[3], expected_underruns);
      errors++;
    end
    written_word.delete();
    $display("  %0d words checked, %0d underruns, errors so far %0d", words_checked, expected_underruns, errors);
  endtask

  // Check the words per antenna of a period cut in its last round
  // The blocks that the cut round had issued end with the whole symbol, at most one block is cut between its slots,
  // and the others end one round short. A block's 15 kHz slot follows its 30 kHz slots.
  task automatic check_cut_words(int grid_30k, int grid_15k);
    int  passed;
    bit  short_seen;
    passed = 0;
    short_seen = 1'b0;
    for (int k = 0; k < 32; k++) begin
      int a;
      int words_30k;
      int words_15k;
      a = block_antenna(k);
      words_30k = ended_grid[0][a];
      words_15k = ended_grid[1][a];
      if (!short_seen && words_30k == grid_30k && words_15k == grid_15k) begin
        passed++;
      end else if (words_30k < grid_30k - 2 || words_30k > grid_30k || words_15k != grid_15k - 1
          || short_seen && words_30k != grid_30k - 2) begin
        $display("FAIL: block %0d ended the cut period with %0d 30 kHz and %0d 15 kHz grid words", k, words_30k,
          words_15k);
        errors++;
      end else begin
        short_seen = 1'b1;
      end
    end
    if (passed == 0 || passed == 32) begin
      $display("FAIL: %0d blocks ended the cut period with the whole symbol", passed);
      errors++;
    end
    $display("  cut period: blocks 0 to %0d sent all %0d 30 kHz and %0d 15 kHz grid words", passed - 1, grid_30k,
      grid_15k);
  endtask

  // Cut a 15 kHz first half in its last round, then take words in the second half's round 0 block by block
  // The part of 44 PRBs at bin 4 reads part word 62 in round 63. Antenna 0 (block 0) has read it before the cut and
  // takes word 126, which only the second half reads, so the second-half release must keep it. After that release
  // block 0 moves its high bound at once and takes word 127, while block 31 still takes word 63 until its own read.
  task automatic run_cut_half();
    int start;
    int count_before [4];
    start_units(100, 4, 44, SPREAD_ROUND);
    $display("cut half: 15 kHz first half cut in round 63, then round 0 of the second half block by block");
    for (int w = 0; w < 64; w++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (!(w == 63 && a == ANTENNAS - 1)) begin
          queue_own_word(1, a, 0, w);
        end
      end
    end
    drain_lanes();
    expected_underruns = 0;
    for (int c = 0; c < 4; c++) begin
      count_before[c] = int'(counter_value[c]);
    end
    strobe(27);
    start = cycle;

    // Send word r + 63 once every antenna has read grid word r
    for (int r = 1; r < 63; r++) begin
      wait_last_antenna(r);
      for (int a = 0; a < ANTENNAS; a++) begin
        queue_own_word(1, a, 0, r + 63);
      end
    end

    // Send word 126 of antenna 0 after its read of round 63, then cut the round well before antenna 31 reads
    do begin
      @(posedge clk);
    end while (output_grid[1][0] <= 63);
    queue_own_word(1, 0, 0, 126);
    repeat (20) @(posedge clk);
    if (output_grid[1][ANTENNAS - 1] > 63) begin
      $display("FAIL: antenna 31 read round 63 before the cut");
      errors++;
    end
    strobe(0);
    start = cycle;

    // Send word 127 of antenna 0 and word 63 of antenna 31 while round 0 of the second half is under way
    queue_word(1, 0, 0, 127, {4{32'h0127_0127}});
    queue_own_word(1, ANTENNAS - 1, 0, 63);
    check_cut_words(GRID_WORDS, GRID_WORDS / 2);
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    if (int'(counter_value[0]) != count_before[0] || int'(counter_value[1]) != count_before[1]
        || int'(counter_value[2]) != count_before[2]) begin
      $display("FAIL: drop counts moved by %0d %0d %0d, expected 0 0 0", int'(counter_value[0]) - count_before[0],
        int'(counter_value[1]) - count_before[1], int'(counter_value[2]) - count_before[2]);
      errors++;
    end
    if (int'(counter_value[3]) - count_before[3] != int'(expected_underruns)) begin
      $display("FAIL: underrun count %0d, expected %0d", int'(counter_value[3]) - count_before[3], expected_underruns);
      errors++;
    end
    written_word.delete();
    $display("  %0d words checked, %0d underruns, errors so far %0d", words_checked, expected_underruns, errors);
  endtask

  // Note the stream word of a given cycle, where a case checks one grid word on its own
  int           capture_cycle [2];
  logic [127:0] capture_data [2];
  bit           capture_seen [2];

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst && ifft_valid && cycle == capture_cycle[c]) begin
        capture_data[c] = ifft_data;
        capture_seen[c] = 1'b1;
      end
    end
  end

  // Clear the captures and aim them at the slots issued in two cycles
  task automatic aim_captures(int first_slot, int second_slot);
    capture_cycle[0] = first_slot + 4;
    capture_cycle[1] = second_slot + 4;
    capture_seen = '{1'b0, 1'b0};
  endtask

  // Check a captured grid word against the reference, and that the reference has data and zeros in the REs the case needs
  task automatic check_capture(int index, string name, int numerology, int antenna, int symbol, int grid,
    logic [3:0] need_data, logic [3:0] need_zero);
    logic [127:0] expected;
    logic [3:0]   present;
    int           empty_reads;
    expected = grid_word(numerology, antenna, symbol, grid, empty_reads);
    for (int k = 0; k < 4; k++) begin
      present[k] = expected[32*k +: 32] != '0;
    end
    if (!capture_seen[index]) begin
      $display("FAIL: %s: grid word %0d of antenna %0d was not sent in cycle %0d", name, grid, antenna,
        capture_cycle[index]);
      errors++;
    end else if (capture_data[index] !== expected) begin
      $display("FAIL: %s: grid word %0d of antenna %0d is %h, expected %h", name, grid, antenna, capture_data[index],
        expected);
      errors++;
    end else if ((present & need_data) != need_data || (present & need_zero) != '0) begin
      $display("FAIL: %s: the reference word %h does not hold the case", name, expected);
      errors++;
    end else begin
      $display("  %s: grid word %0d of antenna %0d checked", name, grid, antenna);
    end
  endtask

  // Check the drop and underrun counts of a case
  task automatic check_counts(int count_before [4], int drops_outside);
    if (int'(counter_value[0]) != count_before[0] || int'(counter_value[1]) - count_before[1] != drops_outside
        || int'(counter_value[2]) != count_before[2]) begin
      $display("FAIL: drop counts moved by %0d %0d %0d, expected 0 %0d 0", int'(counter_value[0]) - count_before[0],
        int'(counter_value[1]) - count_before[1], int'(counter_value[2]) - count_before[2], drops_outside);
      errors++;
    end
    if (int'(counter_value[3]) - count_before[3] != int'(expected_underruns)) begin
      $display("FAIL: underrun count %0d, expected %0d", int'(counter_value[3]) - count_before[3], expected_underruns);
      errors++;
    end
  endtask

  // Take a realigned word's slot right after its odd grid word's upper read, while the line holds the word
  // At bin 103 grid word 35 of round 17 reads part word 10 first, and grid word 36 of round 18 takes the word's last
  // three REs from the line. Antenna 13 (block 21) writes word 74 into the same slot, checked in X + 4 of its block of
  // round 17, the first check against the block's new high bound. Grid word 36 must still carry word 10's REs, and
  // word 74 must be stored and its REs sent by grid words 99 and 100.
  task automatic run_carry_rewrite();
    int start;
    int block_start;
    int antenna;
    int count_before [4];
    antenna = 13;
    start_units(103, 201, NUM_PRB, SPREAD_ROUND, 30);
    $display("carry rewrite: 30 kHz part at bin 103, word 74 of antenna %0d checked in X + 4 of the block that reads word 10 first",
      antenna);
    for (int w = 0; w < 64; w++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        queue_own_word(0, a, 0, w);
      end
    end
    drain_lanes();
    expected_underruns = 0;
    for (int c = 0; c < 4; c++) begin
      count_before[c] = int'(counter_value[c]);
    end
    strobe(0);
    start = cycle;
    block_start = strobe_cycle + 2 + 17 * round_cycles + 3 * antenna_block(antenna);
    aim_captures(block_start + round_cycles, strobe_cycle + 2 + 50 * round_cycles + 3 * antenna_block(antenna));
    send_at(block_start + 4 - 5, 0, antenna, 0, 74);
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    if (head_check_cycle[antenna / 8] != block_start + 4) begin
      $display("FAIL: word 74 checked in X + %0d, expected X + 4", head_check_cycle[antenna / 8] - block_start);
      errors++;
    end
    check_capture(0, "word 10 from the line", 0, antenna, 0, 36, 4'b0111, 4'b0000);
    check_capture(1, "word 74 from the line", 0, antenna, 0, 100, 4'b0111, 4'b1000);
    check_counts(count_before, 0);
    written_word.delete();
    $display("  %0d words checked, %0d underruns, errors so far %0d", words_checked, expected_underruns, errors);
  endtask

  // Cut a realigned 30 kHz period while the line holds words
  // At bin 7 the early strobe for symbol 1 comes so that the cut period's last slot on the stream is block 9's grid
  // word 40, whose gather takes its lower REs from the line after the read-out has taken the release. Round 0 keeps
  // no word for block 0, so block 0's grid word 2 of the new period meets the line's entry from before the release
  // and must send zeros for its lower REs. Part word 0 lies below bin 8 and is never written.
  task automatic run_carry_cut();
    int start;
    int round_start;
    int cut_block;
    int count_before [4];
    cut_block = 9;
    start_units(7, 201, NUM_PRB, SPREAD_ROUND);
    $display("carry cut: 30 kHz part at bin 7, period cut after block %0d's even grid word of round 20", cut_block);
    for (int w = 1; w < part_words(0); w++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        queue_own_word(0, a, 0, w);
      end
    end
    drain_lanes();
    expected_underruns = 0;
    for (int c = 0; c < 4; c++) begin
      count_before[c] = int'(counter_value[c]);
    end
    strobe(0);
    round_start = strobe_cycle + 2 + 20 * round_cycles;

    // Write the next symbol's words 1 to 10 of antenna 0 ahead, then cut
    while (cycle < round_start - round_cycles) begin
      @(posedge clk);
    end
    for (int w = 1; w <= 10; w++) begin
      queue_own_word(0, 0, 1, w);
    end
    aim_captures(round_start + 3 * cut_block, 0);
    while (cycle < round_start + 3 * cut_block - 2) begin
      @(posedge clk);
    end
    strobe(1);
    start = cycle;
    capture_cycle[1] = strobe_cycle + 2 + round_cycles + 4;
    if (strobe_cycle != round_start + 3 * cut_block - 1) begin
      $display("FAIL: the strobe came %0d cycles after block %0d's first slot, expected -1", strobe_cycle
        - (round_start + 3 * cut_block), cut_block);
      errors++;
    end
    while (cycle < start + period_cycles) begin
      @(posedge clk);
    end
    if (ended_grid[0][block_antenna(cut_block)] != 41 || ended_grid[0][block_antenna(cut_block - 1)] != 42) begin
      $display("FAIL: blocks %0d and %0d ended the cut period with 30 kHz grid words %0d and %0d, expected 42 and 41",
        cut_block - 1, cut_block, ended_grid[0][block_antenna(cut_block - 1)], ended_grid[0][block_antenna(cut_block)]);
      errors++;
    end
    check_capture(0, "cut period's last grid word", 0, block_antenna(cut_block), 0, 40, 4'b0111, 4'b0000);
    check_capture(1, "new period's first carried word", 0, 0, 1, 2, 4'b1000, 4'b0111);
    check_counts(count_before, 0);
    written_word.delete();
    $display("  %0d words checked, %0d underruns, errors so far %0d", words_checked, expected_underruns, errors);
  endtask

  // Send illegal writes and check that each is dropped and counted once
  task automatic run_drops();
    logic [127:0] data;
    int           count_before [3];
    data = {4{32'hdead_beef}};
    for (int c = 0; c < 3; c++) begin
      count_before[c] = int'(counter_value[c]);
    end
    $display("drops: out of part, outside the window, slot full");
    queue_word(0, 5, int'(window_next[0]), part_words(0), data);
    queue_word(0, 6, (int'(window_current[0]) + 20) % 28, 3, data);
    queue_word(1, 9, int'(window_next[1]), 7, data);
    queue_word(1, 9, int'(window_next[1]), 7, data);
    drain_lanes();
    if (int'(counter_value[0]) - count_before[0] != 1 || int'(counter_value[1]) - count_before[1] != 1
        || int'(counter_value[2]) - count_before[2] != 1) begin
      $display("FAIL: drop counts moved by %0d %0d %0d, expected 1 1 1", int'(counter_value[0]) - count_before[0],
        int'(counter_value[1]) - count_before[1], int'(counter_value[2]) - count_before[2]);
      errors++;
    end
  endtask

  // Stop a run that waits for a window that never closes
  initial begin
    #2ms;
    $display("FAIL gc_readout_tb: no verdict after 2 ms, %0d words checked", words_checked);
    $finish;
  end

  initial begin
    errors = 0;
    words_checked = 0;
    cycle = 0;
    pending_period = 1'b0;
    previous_valid_cycle = -10;
    order_errors = 0;
    wr_valid = '0;
    setup_index = 0;
    run_setup(100, 201, 1'b0, SPREAD_ROUND);
    setup_index = 1;
    run_setup(101, 202, 1'b0, SPREAD_ROUND);
    setup_index = 2;
    run_setup(102, 203, 1'b1, SPREAD_ROUND);
    setup_index = 3;
    run_setup(103, 200, 1'b0, SPREAD_ROUND);
    setup_index = 0;
    run_setup(100, 201, 1'b0, 96);
    setup_index = 0;
    run_half_window();
    run_block_window();
    setup_index = 2;
    run_setup(102, 203, 1'b1, 96);
    run_drops();
    setup_index = 0;
    run_cut_half();
    run_first_word(SPREAD_ROUND, 5, 6);
    run_first_word(96, 0, 1);
    run_first_word(96, 30, 31);
    run_same_symbol_cut();
    run_freed_slot();
    run_carry_rewrite();
    run_carry_cut();
    if (words_checked == 0) begin
      $display("FAIL: no output word was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS gc_readout_tb: %0d words", words_checked);
    end else begin
      $display("FAIL gc_readout_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
