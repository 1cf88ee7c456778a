// Reference model self-test

module model_selftest;

  import gc_model_pkg::*;
  import gc_tb_pkg::*;

  int passed;
  int failed;
  int inject;

  // Record one check
  function automatic void check(input string name, input bit good);
    if (good ^ (inject == passed + failed + 1)) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Check the CRC against its catalogue value
  task automatic check_crc();
    byte_q_t text;
    string digits;
    digits = "123456789";
    for (int k = 0; k < digits.len(); k++) begin
      text.push_back(digits[k]);
    end
    check("crc32 of 123456789", crc32(text) == 32'hCBF4_3926);
  endtask

  // Check that descrambling undoes scrambling and resynchronizes from any state
  task automatic check_scrambler();
    logic [57:0] send_state;
    logic [57:0] receive_state;
    logic [57:0] late_state;
    logic [63:0] payload;
    logic [63:0] line;
    bit round_trip;
    bit resynchronized;
    send_state = 58'h2AB_CDEF_0123_4567;
    receive_state = send_state;
    late_state = '1;
    round_trip = 1;
    resynchronized = 1;
    for (int n = 0; n < 200; n++) begin
      payload = {$urandom(), $urandom()};
      line = scramble(send_state, payload);
      round_trip &= descramble(receive_state, line) == payload;
      if (n > 0) begin
        resynchronized &= descramble(late_state, line) == payload;
      end else begin
        void'(descramble(late_state, line));
      end
    end
    check("scrambler round trip", round_trip);
    check("descrambler resynchronizes after one block", resynchronized);
    check("scrambled idle is not idle", scramble(send_state, 64'h1E) != 64'h1E);
  endtask

  // Check the CORDIC against the trigonometric formula
  task automatic check_cordic();
    logic [31:0] entry;
    real angle;
    real cosine_error;
    real sine_error;
    real worst;
    bit atan_equal;
    worst = 0.0;
    for (int n = 0; n < 4096; n++) begin
      logic [31:0] turns;
      turns = n < 16 ? 32'(n) << 28 : {$urandom()};
      entry = cordic_phasor(turns);
      angle = 2.0 * PI * real'(turns) / 4294967296.0;
      cosine_error = real'(signed'(entry[15:0])) - 32767.0 * $cos(angle);
      sine_error = real'(signed'(entry[31:16])) - 32767.0 * $sin(angle);
      if (cosine_error < 0.0) cosine_error = -cosine_error;
      if (sine_error < 0.0) sine_error = -sine_error;
      if (cosine_error > worst) worst = cosine_error;
      if (sine_error > worst) worst = sine_error;
    end
    // The iteration keeps one bit below Q1.15, so a few LSB of error are expected
    $display("CORDIC worst error %0.2f LSB over 4096 angles", worst);
    check("CORDIC within 8 LSB of the formula", worst <= 8.0);
    entry = cordic_phasor(32'd0);
    check("CORDIC at zero", entry == {16'd1, 16'd32767});
    check("CORDIC at a quarter turn", cordic_phasor(32'h4000_0000) == {entry[15:0], negate16(entry[31:16])});
    check("CORDIC at a half turn", cordic_phasor(32'h8000_0000) == {negate16(entry[31:16]), negate16(entry[15:0])});
    check("CORDIC at three quarters", cordic_phasor(32'hC000_0000) == {negate16(entry[15:0]), entry[31:16]});
    atan_equal = 1;
    for (int i = 0; i < CORDIC_STEPS; i++) begin
      atan_equal &= cordic_atan(i) == gc_pkg::CORDIC_ATAN[i];
    end
    check("arctangent table matches the design package", atan_equal);
    check("inverse gain matches the design package", CORDIC_X0 == gc_pkg::CORDIC_X0);
    check("symbol start of 30 kHz symbol 1", symbol_start(1) == 88 + 1024 + 72);
    check("symbol start of 15 kHz symbol 8", symbol_start(28 + 8) == 160 + 6 * 144 + 8 * 2048 + 160 + 144);
    check("zero step gives the phasor of angle zero", phasor_entry(32'd0, 17) == entry);
  endtask

  // Check BFP expansion and compression
  task automatic check_bfp();
    re_q_t res;
    int_q_t mantissas;
    int exponent;
    int error;
    int worst;
    check("expand -32 at width 6", bfp_expand(32, 6, 0) == 16'hFFE0);
    check("expand wraps to 16 bits", bfp_expand(31, 6, 15) == 16'h8000);
    check("expand width 16", bfp_expand(32'h8000, 16, 0) == 16'h8000);
    worst = 0;
    for (int trial = 0; trial < 50; trial++) begin
      res = {};
      for (int k = 0; k < 12; k++) begin
        res.push_back({16'($urandom_range(0, 2047) - 1024), 16'($urandom_range(0, 2047) - 1024)});
      end
      bfp_compress(res, 6, exponent, mantissas);
      for (int n = 0; n < 24; n++) begin
        error = int'(signed'(n[0] ? res[n/2][31:16] : res[n/2][15:0])) - int'(signed'(bfp_expand(mantissas[n], 6, exponent)));
        if (error > worst) worst = error;
        if (error < 0) worst = 1 << 20;
      end
    end
    check("compression truncates by less than one step", worst < (1 << 6));
  endtask

  // Check rotation against known products
  task automatic check_rotation();
    check("identity keeps small values", rotate({16'd200, 16'd1000}, identity_entry()) == {16'd200, 16'd1000});
    check("quarter turn", rotate({16'd0, 16'd1000}, {16'd32767, 16'd0}) == {16'd1000, 16'd0});
    check("rotation saturates", rotate({16'h7FFF, 16'h7FFF}, {16'h5A82, 16'h5A82}) == {16'h7FFF, 16'h0000});
  endtask

  // Build, encode, scramble, descramble, decode and parse one frame
  task automatic check_frame_path();
    frame_header_t header;
    byte_q_t sections;
    byte_q_t frame;
    block_q_t blocks;
    block_q_t received;
    decoded_frame_q_t frames;
    int_q_t exponents;
    int_q_t mantissas;
    logic [31:0] map [16];
    lane_counts_t counts;
    lane_write_q_t writes;
    logic [57:0] send_state;
    logic [57:0] receive_state;
    int block_errors;
    bit data_equal;

    // Frame with one 2-PRB section at width 9
    header = '0;
    header.destination = 48'h0011_2233_4455;
    header.source = 48'h6677_8899_AABB;
    header.ether_type = 16'hAEFE;
    header.ecpri_revision = 8'h10;
    header.eaxc = 16'h1234;
    header.oran_flags = 8'h90;
    header.subframe_id = 4'd3;
    header.slot_id = 6'd1;
    header.symbol_id = 6'd5;
    for (int prb = 0; prb < 2; prb++) begin
      exponents.push_back(prb + 2);
      for (int n = 0; n < 24; n++) begin
        mantissas.push_back($urandom_range(0, 511));
      end
    end
    sections = build_section(7, 10, 2, 9, 1, exponents, mantissas);
    frame = build_frame(header, sections, 0);
    check("frame length", frame.size() == 14 + 4 + 8 + 6 + 2 * 28 + 4);

    // Link round trip
    blocks = encode_frame(frame);
    send_state = '0;
    receive_state = '0;
    foreach (blocks[b]) begin
      logic [63:0] payload;
      payload = descramble(receive_state, scramble(send_state, blocks[b][65:2]));
      received.push_back({payload, blocks[b][1:0]});
    end
    decode_blocks(received, frames, block_errors);
    check("one frame decoded", frames.size() == 1 && block_errors == 0 && !frames[0].aborted);
    check("decoded bytes equal", frames.size() == 1 && frames[0].bytes == frame);

    // Parse with a map that knows the eAxC
    map = '{default: 32'd0};
    map[3] = {1'b1, 11'd0, 1'b1, 3'd6, 16'h1234};
    counts = '0;
    parse_frame(frames[0].bytes, 0, map, counts, writes);
    check("six words written", writes.size() == 6);
    check("frame counted, no errors", counts.frames == 1 && counts.sections == 1 && counts.fcs_errors == 0 && counts.format_errors == 0);
    data_equal = writes.size() == 6;
    foreach (writes[w]) begin
      data_equal &= writes[w].antenna == 3'd6 && writes[w].numerology == 1'b1 && writes[w].symbol == 5'd5;
      data_equal &= writes[w].word == 10'(30 + w) && writes[w].subframe == 4'd3;
      for (int n = 0; n < 8; n++) begin
        data_equal &= writes[w].data[16*n +: 16] == bfp_expand(mantissas[8*w + n], 9, exponents[w/3]);
      end
    end
    check("written words hold the expanded values", data_equal);

    // Corrupt a byte: FCS error, words still written
    frame[40] = frame[40] ^ 8'h01;
    counts = '0;
    parse_frame(frame, 0, map, counts, writes);
    check("FCS error counted", counts.fcs_errors == 1 && writes.size() == 6);

    // Bad sync header in the fourth block: abort, following blocks counted
    received[3][1:0] = 2'b11;
    decode_blocks(received, frames, block_errors);
    check("bad sync header aborts the frame", frames.size() == 1 && frames[0].aborted && frames[0].bytes.size() == 16);
    check("blocks after the abort are errors", block_errors == 1 + (received.size() - 4));

    // Frame cut inside its second PRB: words of the first stand, one format error
    counts = '0;
    map[3][31] = 1'b1;
    parse_frame(frame[0 : 32 + 28 + 12], 0, map, counts, writes);
    check("truncated frame keeps whole words", writes.size() == 4);
    check("truncated frame counts one format error", counts.format_errors == 1 && counts.fcs_errors == 0);

    // Frame with no terminate block stays open and is handed on as aborted
    received[3][1:0] = SYNC_DATA;
    void'(received.pop_back());
    decode_blocks(received, frames, block_errors);
    check("frame without terminate is aborted", frames.size() == 1 && frames[0].aborted && block_errors == 0
          && frames[0].bytes.size() == 8 * (received.size() - 1));

    // Unknown eAxC
    map[3][31] = 1'b0;
    counts = '0;
    parse_frame(frame, 0, map, counts, writes);
    check("unknown eAxC counted", counts.unknown_eaxc == 1 && writes.size() == 0);
  endtask

  // Check zero fill and realignment of the grid
  task automatic check_grid();
    word_q_t part;
    bit_q_t valid;
    word_q_t grid;
    int low_word;
    int high_word;
    int half;
    int round;
    int slot;
    int antenna;
    int numerology;
    int grid_word;
    for (int w = 0; w < 3; w++) begin
      part.push_back({32'(4*w + 3), 32'(4*w + 2), 32'(4*w + 1), 32'(4*w)} | {4{32'h1000_0000}});
      valid.push_back(1);
    end
    grid = grid_symbol(part, valid, 6, 1, 512, 1);
    check("grid size", grid.size() == 128);
    check("guard word zero", grid[0] == '0);
    check("first part word straddles", grid[1] == {32'h1000_0001, 32'h1000_0000, 64'd0});
    check("last part word straddles", grid[4] == {64'd0, 32'h1000_000B, 32'h1000_000A});

    // Part below bin 8 at 30 kHz: grid words 0 and 1 stay zero and part word 0 is discarded
    grid = grid_symbol(part, valid, 6, 1, 512, 0);
    check("30 kHz bins 0 to 7 zero", grid[0] == '0 && grid[1] == '0);
    check("30 kHz part word below bin 8 discarded", grid[2] == {32'h1000_0005, 32'h1000_0004, 64'd0});
    grid_word_sources(1, 6, 1, 0, low_word, high_word);
    check("30 kHz grid word 1 reads nothing", low_word == -1 && high_word == -1);
    check("first read and used-up words", first_read_words(2, 6, 1) == 1 && used_up_words(3, 6, 1) == 1
          && discarded_part_words(0, 6, 1) == 1 && discarded_part_words(1, 6, 1) == 0);
    valid[1] = 0;
    grid = grid_symbol(part, valid, 6, 1, 512, 1);
    check("empty part word reads zero", grid[2] == {64'd0, 32'h1000_0003, 32'h1000_0002});
    grid_word_sources(2, 6, 1, 1, low_word, high_word);
    check("grid word sources", low_word == 0 && high_word == 1);
    check("last use", last_use(0, 6) == 2 && first_use(1, 6) == 2);
    check("last bank read", last_bank_read(0, 6, 0) == 1 && last_bank_read(1, 6, 0) == 3 && last_bank_read(0, 6, 1) == 2
          && last_bank_read(1, 8, 0) == 3);
    check("bank striping", bank_of(window_index(1, 0, 1), 5) == 6 && address_of(window_index(1, 0, 1), 20) == 69);
    check("15 kHz release", released_15k(27) == 0 && released_15k(1) == 1 && released_15k(2) == -1);

    // Antenna-major rounds: lane L antenna a is block 4a + L
    check("blocks of antennas", antenna_block(8) == 1 && antenna_block(1) == 4 && antenna_block(31) == 31
          && block_antenna(5) == 9 && block_antenna(3) == 24);
    grid_word_slot(512, 9, 0, 7, half, round, slot);
    check("slot of a 30 kHz word", half == 0 && round == 3 && slot == 16);
    grid_word_slot(512, 24, 1, 70, half, round, slot);
    check("slot of a 15 kHz word", half == 1 && round == 6 && slot == 11);
    readout_slot(512, 3, 16, 0, antenna, numerology, grid_word);
    check("word of a slot", antenna == 9 && numerology == 0 && grid_word == 7);
  endtask

  // Check when the bench may send the words of a 15 kHz part that reaches past the grid
  // Words 127 and up of a 44-PRB part at bin 4 wait for the second half's rounds at FFT 512.
  task automatic check_plan_window();
    tb_plan plan;
    tb_symbol symbol;
    longint first_half_end;
    bit good;
    plan = new();
    plan.round_period = 1540;
    plan.first_bin = '{8, 4};
    plan.num_prb = '{41, 44};
    plan.build_strobes();
    symbol = plan.symbols[1][0];
    first_half_end = plan.strobe_cycle[0] + 2 + round_offset(63, plan.round_period) + SLOTS_PER_ROUND;
    check("15 kHz word 126 waits for the first half's last round", plan.legal_cycle(symbol, 126) == first_half_end);
    good = 1;
    for (int r = 0; r < 5; r++) begin
      if (plan.legal_cycle(symbol, 127 + r)
          != plan.strobe_cycle[1] + 2 + round_offset(r, plan.round_period) + SLOTS_PER_ROUND) begin
        good = 0;
        $display("word %0d legal from cycle %0d", 127 + r, plan.legal_cycle(symbol, 127 + r));
      end
    end
    check("15 kHz words 127 to 131 wait for second-half rounds 0 to 4", good);

    // Each antenna's window moves with its own block, 4a + L, in round 0 too
    check("word 128 of lane 1 antenna 5 waits for its block of round 1", plan.legal_cycle(symbol, 128, 13)
          == plan.strobe_cycle[1] + 2 + round_offset(1, plan.round_period) + 3 * 21 + 3);
    check("word 127 of lane 1 antenna 5 waits for its block of round 0", plan.legal_cycle(symbol, 127, 13)
          == plan.strobe_cycle[1] + 2 + round_offset(0, plan.round_period) + 3 * 21 + 3);
    check("grid word 70 closes at the block of lane 0 antenna 2",
          plan.round_start_cycle(symbol, 70, 2) == plan.strobe_cycle[1] + 2 + round_offset(6, plan.round_period) + 24);

    // A realigned 30 kHz word frees its slot at its last bank read, the odd grid word's upper read
    // Part word 1 at bin 11 is read first by grid word 3 in round 1, and word 2 by grid word 4 and, from its bank,
    // grid word 5 of round 2.
    plan = new();
    plan.round_period = 1540;
    plan.first_bin = '{11, 4};
    plan.num_prb = '{30, 8};
    plan.build_strobes();
    symbol = plan.symbols[0][0];
    check("30 kHz word 65 at bin 11 waits for round 1", plan.legal_cycle(symbol, 65, 13)
          == plan.strobe_cycle[0] + 2 + round_offset(1, plan.round_period) + 3 * 21 + 3);
    check("30 kHz word 66 at bin 11 waits for round 2", plan.legal_cycle(symbol, 66, 13)
          == plan.strobe_cycle[0] + 2 + round_offset(2, plan.round_period) + 3 * 21 + 3);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 0;
    end
    check_crc();
    check_scrambler();
    check_cordic();
    check_bfp();
    check_rotation();
    check_frame_path();
    check_grid();
    check_plan_window();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "SELFTEST FAIL");
    end
    $display("SELFTEST PASS");
    $finish;
  end

endmodule
