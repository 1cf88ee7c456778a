// Symbol timer unit test
`timescale 1ps/1ps

module gc_symbol_timer_tb;

  localparam int HALF_PERIOD = 339;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             sym_strobe = 1'b0;
  logic [4:0]       sym_index = '0;
  logic             readout_enable = 1'b0;
  logic [3:0]       fft_size_log2 = 4'd9;
  logic [15:0]      round_period = 16'd1644;
  logic [1:0][11:0] part_first_bin = '0;
  logic [1:0][8:0]  part_num_prb = '0;
  logic             early_strobe_clear = 1'b0;
  logic             release_count_clear = 1'b0;
  logic [31:0]      early_strobe_count;
  logic [31:0]      release_count;
  logic [1:0]       reg_apply;
  logic             slot_valid;
  logic             slot_read;
  logic [8:0]       slot_round;
  logic [6:0]       slot_index;
  logic [4:0]       slot_antenna;
  logic             slot_numerology;
  logic [9:0]       slot_grid_word;
  logic [4:0]       slot_symbol;
  logic             slot_first;
  logic             slot_last;
  logic             round_soon;
  logic             period_start;
  logic             early_strobe;
  logic             period_open;
  logic             active_30k;
  logic [4:0]       symbol_30k;
  logic             active_15k;
  logic [3:0]       symbol_15k;
  logic             half_15k;
  logic [11:0]      first_bin_30k;
  logic [8:0]       num_prb_30k;
  logic [11:0]      first_bin_15k;
  logic [8:0]       num_prb_15k;
  logic [3:0]       fft_log2;

  // Run the core clock at 678 ps
  always #HALF_PERIOD clk = !clk;

  gc_symbol_timer dut (.*);

  // Expected slot, keyed by cycle
  typedef struct {
    int round;
    int index;
    int numerology;
    int grid_word;
    int symbol;
    bit read;
    bit first;
    bit last;
  } slot_t;

  slot_t slots [longint];

  // Model state
  longint cycle = 0;
  int     errors = 0;
  int     slots_checked = 0;
  int     releases_seen = 0;
  int     early_seen = 0;
  int     working_fft = 12;
  int     working_period = 0;
  int     active_first_bin [2] = '{0, 0};
  int     active_num_prb [2] = '{0, 0};
  longint period_first = -1;
  longint period_last = -2;
  bit     model_active_30k = 0;
  int     model_symbol_30k = 0;
  bit     model_active_15k = 0;
  int     model_symbol_15k = 0;
  bit     model_half_15k = 0;
  bit     pending_15k = 0;
  int     pending_symbol_15k = 0;
  longint model_release_count = 0;
  longint model_early_count = 0;
  int     release_pending = 0;
  int     early_pending = 0;
  bit     expect_period_start = 0;
  bit     expect_early = 0;
  logic [1:0] expect_apply = 2'b00;
  int     applies [4] = '{0, 0, 0, 0};
  longint strobe_cycle = 0;
  longint worst_release = 0;
  int     rounds_announced = 0;
  int     clears_with_release = 0;

  // Inputs as they were one and two cycles back
  bit          strobe_1 = 0;
  bit          strobe_2 = 0;
  int          index_1 = 0;
  int          index_2 = 0;
  bit          enable_1 = 0;
  int          fft_register_1 = 9;
  int          period_register_1 = 1644;
  int          first_bin_1 [2] = '{0, 0};
  int          num_prb_1 [2] = '{0, 0};
  bit          early_clear_1 = 0;
  bit          release_clear_1 = 0;
  bit          idle_1 = 1;
  bit          reset_1 = 1;

  task automatic fail(string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit model_open(longint at);
    return at >= period_first && at <= period_last;
  endfunction

  // Lay out every slot of a released period
  task automatic schedule_period(longint first);
    int rounds;
    int fraction;
    longint start;
    int delay;
    slot_t slot;
    rounds = 1 << (working_fft - 3);
    fraction = 0;
    start = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int index = 0; index < 96; index++) begin
        slot.round = round;
        slot.index = index;
        slot.numerology = (index % 3 == 2) ? 1 : 0;
        case (index % 3)
          0: slot.grid_word = 2 * round;
          1: slot.grid_word = 2 * round + 1;
          default: slot.grid_word = (model_half_15k ? rounds : 0) + round;
        endcase
        slot.symbol = slot.numerology ? model_symbol_15k : model_symbol_30k;
        slot.read = slot.numerology ? model_active_15k : 1'b1;
        slot.first = slot.grid_word == 0;
        slot.last = slot.grid_word == 2 * rounds - 1;
        slots[first + start + index] = slot;
      end
      if (round == rounds - 1) begin
        period_last = first + start + 95;
      end
      delay = (fraction + working_period) / 16;
      if (delay < 96) begin
        delay = 96;
      end
      start += delay;
      fraction = (fraction + working_period) % 16;
    end
    period_first = first;
  endtask

  // Apply a strobe that the timer saw in the last cycle
  task automatic model_strobe();
    bit cut;
    longint cut_slots [$];
    expect_period_start = 0;
    expect_early = 0;
    expect_apply = 2'b00;
    if (!strobe_2 || index_2 > 27) begin
      return;
    end

    // Stage the map at symbol 14 and activate it at symbol 0, or both at once while idle
    expect_apply = {index_2 == 0 || idle_1, index_2 == 14 || idle_1};
    applies[expect_apply]++;
    if (!enable_1) begin
      pending_15k = 0;
      return;
    end
    cut = model_open(cycle - 1) && period_last >= cycle;
    foreach (slots[at]) begin
      if (at >= cycle) begin
        cut_slots.push_back(at);
      end
    end
    foreach (cut_slots[i]) begin
      slots.delete(cut_slots[i]);
    end
    expect_period_start = 1;
    expect_early = cut;
    releases_seen++;
    if (cut) begin
      early_seen++;
    end
    model_active_30k = 1;
    model_symbol_30k = index_2;
    if (index_2 % 2 == 1) begin
      model_active_15k = 1;
      model_symbol_15k = ((index_2 + 1) / 2) % 14;
      model_half_15k = 0;
    end else begin
      model_active_15k = pending_15k && pending_symbol_15k == index_2 / 2;
      model_symbol_15k = index_2 / 2;
      model_half_15k = 1;
    end
    pending_15k = index_2 % 2 == 1;
    pending_symbol_15k = ((index_2 + 1) / 2) % 14;
    if (index_2 == 0) begin
      active_first_bin[0] = first_bin_1[0];
      active_num_prb[0] = num_prb_1[0];
    end
    if (index_2 == 27) begin
      active_first_bin[1] = first_bin_1[1];
      active_num_prb[1] = num_prb_1[1];
    end
    schedule_period(cycle);
  endtask

  task automatic expect_equal(string name, longint got, longint expected);
    if (got != expected) begin
      fail($sformatf("%s is %0d, expected %0d", name, got, expected));
    end
  endtask

  // Step the model and compare every cycle
  always @(negedge clk) begin
    slot_t slot;
    bit    open;
    bit    announce;
    cycle++;
    if (rst || reset_1) begin
      slots.delete();
      period_first = -1;
      period_last = -2;
      model_active_30k = 0;
      model_active_15k = 0;
      model_symbol_30k = 0;
      model_symbol_15k = 0;
      model_half_15k = 0;
      pending_15k = 0;
      model_release_count = 0;
      model_early_count = 0;
      release_pending = 0;
      early_pending = 0;
      working_fft = 12;
      working_period = 0;
      active_first_bin = '{0, 0};
      active_num_prb = '{0, 0};
      expect_period_start = 0;
      expect_early = 0;
      expect_apply = 2'b00;
      idle_1 = !readout_enable;
    end else begin
      if (early_clear_1) begin
        model_early_count = 0;
      end
      if (release_clear_1) begin
        model_release_count = 0;
      end
      if (release_clear_1 && release_pending != 0) begin
        clears_with_release++;
      end
      model_release_count += release_pending;
      model_early_count += early_pending;
      model_strobe();
      release_pending = expect_period_start;
      early_pending = expect_early;
      if (idle_1) begin
        working_period = period_register_1;
        working_fft = fft_register_1 < 9 ? 9 : fft_register_1 > 12 ? 12 : fft_register_1;
        active_first_bin = first_bin_1;
        active_num_prb = num_prb_1;
      end
      open = model_open(cycle);

      // Compare the slot
      if (slots.exists(cycle)) begin
        slot = slots[cycle];
        slots_checked++;
        expect_equal("slot_valid", slot_valid, 1);
        expect_equal("slot_round", slot_round, slot.round);
        expect_equal("slot_index", slot_index, slot.index);
        expect_equal("slot_antenna", slot_antenna, 8 * (slot.index / 3 % 4) + slot.index / 12);
        expect_equal("slot_numerology", slot_numerology, slot.numerology);
        expect_equal("slot_grid_word", slot_grid_word, slot.grid_word);
        expect_equal("slot_read", slot_read, slot.read);
        expect_equal("slot_first", slot_first, slot.first);
        expect_equal("slot_last", slot_last, slot.last);
        if (slot.read) begin
          expect_equal("slot_symbol", slot_symbol, slot.symbol);
        end
        slots.delete(cycle);
      end else begin
        expect_equal("slot_valid", slot_valid, 0);
        expect_equal("slot_read", slot_read, 0);
      end

      // Announce each later round four cycles ahead
      announce = 0;
      if (slots.exists(cycle + 4)) begin
        slot = slots[cycle + 4];
        announce = slot.index == 0 && slot.round > 0;
      end
      expect_equal("round_soon", round_soon, announce);
      if (announce) begin
        rounds_announced++;
      end

      // Measure the release from the strobe at the pin
      if (period_start && cycle - strobe_cycle > worst_release) begin
        worst_release = cycle - strobe_cycle;
      end

      // Compare the period state
      expect_equal("period_start", period_start, expect_period_start);
      expect_equal("early_strobe", early_strobe, expect_early);
      expect_equal("reg_apply", reg_apply, expect_apply);
      expect_equal("period_open", period_open, open);
      expect_equal("active_30k", active_30k, model_active_30k);
      expect_equal("active_15k", active_15k, model_active_15k);
      if (model_active_30k) begin
        expect_equal("symbol_30k", symbol_30k, model_symbol_30k);
      end
      if (model_active_15k) begin
        expect_equal("symbol_15k", symbol_15k, model_symbol_15k);
        expect_equal("half_15k", half_15k, model_half_15k);
      end
      expect_equal("first_bin_30k", first_bin_30k, active_first_bin[0]);
      expect_equal("num_prb_30k", num_prb_30k, active_num_prb[0]);
      expect_equal("first_bin_15k", first_bin_15k, active_first_bin[1]);
      expect_equal("num_prb_15k", num_prb_15k, active_num_prb[1]);
      expect_equal("fft_log2", fft_log2, working_fft);
      expect_equal("release_count", release_count, model_release_count);
      expect_equal("early_strobe_count", early_strobe_count, model_early_count);
      idle_1 = !readout_enable && !open;
    end

    // Age the inputs
    reset_1 = rst;
    strobe_2 = strobe_1;
    index_2 = index_1;
    strobe_1 = sym_strobe;
    index_1 = sym_index;
    enable_1 = readout_enable;
    fft_register_1 = fft_size_log2;
    period_register_1 = round_period;
    first_bin_1 = '{part_first_bin[0], part_first_bin[1]};
    num_prb_1 = '{part_num_prb[0], part_num_prb[1]};
    early_clear_1 = early_strobe_clear;
    release_clear_1 = release_count_clear;
  end

  // Drive inputs just after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #100;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic strobe(int index);
    next_cycle();
    sym_strobe = 1'b1;
    sym_index = 5'(index);
    strobe_cycle = cycle + 1;
    next_cycle();
    sym_strobe = 1'b0;
    sym_index = 5'($urandom_range(0, 31));
  endtask

  // Strobe a run of symbols at a fixed spacing
  task automatic strobe_run(int first, int count, int spacing);
    for (int i = 0; i < count; i++) begin
      strobe((first + i) % 28);
      idle_cycles(spacing - 2);
    end
  endtask

  function automatic int period_cycles();
    int rounds;
    int total;
    int fraction;
    int delay;
    rounds = 1 << (working_fft - 3);
    total = 0;
    fraction = 0;
    for (int round = 0; round < rounds - 1; round++) begin
      delay = (fraction + working_period) / 16;
      total += delay < 96 ? 96 : delay;
      fraction = (fraction + working_period) % 16;
    end
    return total + 96;
  endfunction

  // Wait until the open period has issued its last slot
  task automatic wait_period_end();
    while (model_open(cycle) || model_open(cycle + 1)) begin
      next_cycle();
    end
    idle_cycles(3);
  endtask

  initial begin
    #(678 * 64'd3000000);
    $display("FAIL gc_symbol_timer_tb: timeout");
    $fatal(1);
  end

  initial begin
    int length;
    logic [15:0] pacings [5];
    pacings = '{16'd1536, 16'd1000, 16'd1551, 16'd2000, 16'd65535};
    idle_cycles(5);
    rst = 1'b0;
    idle_cycles(20);

    // Program the parts and a 512-point grid, then enable
    part_first_bin = '{12'd7, 12'd410};
    part_num_prb = '{9'd11, 9'd273};
    fft_size_log2 = 4'd9;
    round_period = 16'd1644;
    idle_cycles(10);
    readout_enable = 1'b1;
    idle_cycles(10);
    length = period_cycles();
    $display("period of %0d cycles at N = 512 and a round of 102.75 cycles", length);

    // Run a whole subframe and more at the full spacing
    strobe_run(20, 40, length + 7);
    $display("phase 1: %0d releases, %0d slots checked", releases_seen, slots_checked);

    // Change the parts while enabled: each takes effect at its own symbol 0
    part_first_bin = '{12'd3, 12'd1};
    part_num_prb = '{9'd5, 9'd2};
    fft_size_log2 = 4'd10;
    round_period = 16'd1545;
    strobe_run(24, 8, length + 3);

    // Strobe early, at the edge and just after it
    strobe_run(4, 3, 3000);
    wait_period_end();
    strobe(7);
    idle_cycles(3);
    while (cycle < period_last - 3) begin
      next_cycle();
    end
    strobe(8);
    wait_period_end();
    strobe(9);
    idle_cycles(3);
    while (cycle < period_last - 4) begin
      next_cycle();
    end
    strobe(10);
    wait_period_end();
    strobe(11);
    strobe(12);
    idle_cycles(50);
    $display("phase 2: %0d releases, %0d early, %0d slots checked", releases_seen, early_seen, slots_checked);

    // Skip symbols, send bad indices and strobe while disabled
    strobe_run(13, 2, length);
    strobe(17);
    idle_cycles(100);
    strobe(30);
    idle_cycles(100);
    strobe(18);
    idle_cycles(length);
    strobe(19);
    idle_cycles(200);
    readout_enable = 1'b0;
    strobe(20);
    idle_cycles(300);
    readout_enable = 1'b1;
    strobe(21);
    idle_cycles(100);
    readout_enable = 1'b0;
    strobe(0);
    wait_period_end();
    strobe(9);
    idle_cycles(10);
    strobe(31);
    idle_cycles(10);

    // Take the held grid size and round period while disabled
    idle_cycles(10);
    length = period_cycles();
    $display("period of %0d cycles at N = %0d", length, 1 << working_fft);
    readout_enable = 1'b1;
    idle_cycles(10);
    strobe_run(25, 6, length + 1);
    readout_enable = 1'b0;
    wait_period_end();

    // Try each round pacing
    foreach (pacings[i]) begin
      round_period = pacings[i];
      fft_size_log2 = i == 4 ? 4'd9 : 4'(9 + i % 3);
      idle_cycles(10);
      length = period_cycles();
      readout_enable = 1'b1;
      idle_cycles(10);
      strobe_run(26, 3, length + 11);
      readout_enable = 1'b0;
      wait_period_end();
    end

    // Clamp odd grid sizes, then run two 4096-point symbols
    fft_size_log2 = 4'd3;
    idle_cycles(10);
    fft_size_log2 = 4'd15;
    round_period = 16'd1644;
    idle_cycles(10);
    length = period_cycles();
    $display("period of %0d cycles at N = %0d", length, 1 << working_fft);
    readout_enable = 1'b1;
    idle_cycles(10);
    strobe_run(27, 2, 52608);
    readout_enable = 1'b0;
    wait_period_end();

    // Clear the counters, once together with a release
    fft_size_log2 = 4'd9;
    idle_cycles(10);
    readout_enable = 1'b1;
    idle_cycles(10);
    strobe(1);
    idle_cycles(5);
    early_strobe_clear = 1'b1;
    release_count_clear = 1'b1;
    next_cycle();
    early_strobe_clear = 1'b0;
    release_count_clear = 1'b0;
    strobe(2);
    next_cycle();
    early_strobe_clear = 1'b1;
    release_count_clear = 1'b1;
    next_cycle();
    early_strobe_clear = 1'b0;
    release_count_clear = 1'b0;
    idle_cycles(100);

    // Reset in mid-period with the registers, then strobe in the first cycle after it
    rst = 1'b1;
    readout_enable = 1'b0;
    fft_size_log2 = 4'd12;
    round_period = 16'd1644;
    part_first_bin = '0;
    part_num_prb = '0;
    idle_cycles(4);
    rst = 1'b0;
    sym_strobe = 1'b1;
    sym_index = 5'd0;
    next_cycle();
    sym_strobe = 1'b0;
    idle_cycles(20);
    fft_size_log2 = 4'd9;
    idle_cycles(10);
    readout_enable = 1'b1;
    idle_cycles(10);
    strobe_run(3, 2, 7000);

    $display("checked %0d slots over %0d releases, %0d early", slots_checked, releases_seen, early_seen);
    $display("period start at most %0d cycles after the strobe at the pin, %0d rounds announced", worst_release,
             rounds_announced);
    $display("checked %0d counter clears in the cycle of a count", clears_with_release);
    $display("checked %0d map stages, %0d activates and %0d of both at once", applies[1], applies[2], applies[3]);
    if (errors == 0 && slots_checked > 300000 && early_seen >= 5 && worst_release == 2 && clears_with_release > 0
        && applies[1] > 0 && applies[2] > 0 && applies[3] > 0) begin
      $display("PASS gc_symbol_timer_tb");
    end else begin
      $display("FAIL gc_symbol_timer_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
