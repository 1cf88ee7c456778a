// Lane testbench: link blocks in, bank words out

`timescale 1ps/1ps

module gc_lane_tb;

  import gc_model_pkg::*;

  parameter int FRAMES = 200;
  parameter int BURST_FRAMES = 60;
  parameter int STAGE_FIRST_OFFSET = 64;
  parameter int STAGE_LAST_OFFSET = 104;
  parameter int SEED = 1;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;

  always #339 core_clk = !core_clk;
  int rx_half_ps = 640;

  always #(rx_half_ps) rx_clk = !rx_clk;

  // Device under test
  logic core_rst;
  logic rx_rst_n;
  logic [65:0] rx_data;
  logic reg_valid;
  logic reg_write;
  logic [7:0] reg_address;
  logic [31:0] reg_write_data;
  logic [1:0] reg_apply;
  logic [31:0] reg_read_data;
  logic reg_ready;
  logic phs_valid;
  logic [5:0] phs_index;
  logic [31:0] phs_data;
  logic phs_commit;
  logic phs_pending;
  logic wr_valid;
  logic [2:0] wr_antenna;
  logic wr_numerology;
  logic [4:0] wr_symbol;
  logic [9:0] wr_word;
  logic [127:0] wr_data;
  logic wr_credit;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  gc_lane dut (.*);

  int errors = 0;

  // Stop a run that hangs
  initial begin
    #20_000_000_000;
    $display("FAIL watchdog: the bench ran past 20 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // Send scrambled blocks, idles when nothing is queued
  block_q_t block_queue;
  logic [57:0] scrambler;

  always @(posedge rx_clk) begin
    logic [65:0] block;
    block = block_queue.size() > 0 ? block_queue.pop_front() : idle_block();
    rx_data <= {scramble(scrambler, block[65:2]), block[1:0]};
  end

  // Return each landing credit a few cycles later, or keep them while credit_hold is set
  logic [7:0] credit_pipe;
  int owed_credits = 0;
  bit credit_hold = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      credit_pipe <= '0;
      wr_credit <= 1'b0;
      owed_credits = 0;
    end else begin
      credit_pipe <= {credit_pipe[6:0], wr_valid === 1'b1};
      if (credit_pipe[7]) begin
        owed_credits++;
      end
      wr_credit <= !credit_hold && owed_credits > 0;
      if (!credit_hold && owed_credits > 0) begin
        owed_credits--;
      end
    end
  end

  // Tables as the lane should use them
  logic [31:0] tables [2][42];
  int active [2];
  int pending_copy;
  bit pending;
  bit seen [2];
  int last_subframe [2];

  // Expected writes, rotated when they are queued
  typedef struct packed {
    logic [2:0] antenna;
    logic numerology;
    logic [4:0] symbol;
    logic [9:0] word;
    logic [127:0] data;
  } write_t;

  write_t expected [$];
  int words_seen = 0;
  bit checking = 0;

  always @(posedge core_clk) begin
    if (wr_valid && checking) begin
      if (expected.size() == 0) begin
        $display("FAIL unexpected write");
        errors++;
      end else begin
        write_t write;
        write = expected.pop_front();
        if ({wr_antenna, wr_numerology, wr_symbol, wr_word, wr_data} != write) begin
          if (errors < 10) begin
            $display("FAIL write %0d: got w%0d %h, expected w%0d %h", words_seen, wr_word, wr_data, write.word,
                     write.data);
          end
          errors++;
        end
      end
      words_seen++;
    end
  end

  // Collect writes apart from the model's queue, for runs whose outcome is one of several
  bit collecting = 0;
  write_t collected [$];

  always @(posedge core_clk) begin
    if (wr_valid === 1'b1 && collecting) begin
      collected.push_back({wr_antenna, wr_numerology, wr_symbol, wr_word, wr_data});
    end
  end

  // Compare collected writes with modelled ones, all fields but the rotated data
  function automatic bit same_writes(input write_t seen [$], input lane_write_q_t writes);
    if (seen.size() != writes.size()) begin
      return 0;
    end
    foreach (writes[w]) begin
      if ({seen[w].antenna, seen[w].numerology, seen[w].symbol, seen[w].word}
          != {writes[w].antenna, writes[w].numerology, writes[w].symbol, writes[w].word}) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Register access, answered exactly three cycles after the request
  task automatic access(input bit write, input int address, input logic [31:0] data, output logic [31:0] result);
    @(negedge core_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = 8'(address);
    reg_write_data = data;
    @(negedge core_clk);
    reg_valid = 1'b0;
    for (int c = 1; c < 3; c++) begin
      if (reg_ready) begin
        $display("FAIL answer after %0d cycles", c);
        errors++;
      end
      @(negedge core_clk);
    end
    if (!reg_ready) begin
      $display("FAIL no answer three cycles after the request");
      errors++;
    end
    result = reg_read_data;
  endtask

  // Fill the free copy and commit it
  task automatic fill_table();
    int copy;
    copy = 1 - active[0];
    for (int e = 0; e < 42; e++) begin
      @(negedge core_clk);
      phs_valid = 1'b1;
      phs_index = 6'(e);
      phs_data = $urandom();
      tables[copy][e] = phs_data;
    end
    @(negedge core_clk);
    phs_valid = 1'b0;
    phs_commit = 1'b1;
    @(negedge core_clk);
    phs_commit = 1'b0;
    pending = 1;
    pending_copy = copy;
  endtask

  // Maps as the lane should hold them: shadow, staged and active
  logic [31:0] shadow_map [16];
  logic [31:0] staged_map [16];
  logic [31:0] map [16];
  bit second_half;
  lane_counts_t counts;

  // Write the shadow map
  task automatic write_map(input logic [31:0] entries [16]);
    logic [31:0] result;
    for (int k = 0; k < 16; k++) begin
      access(1'b1, k, entries[k], result);
    end
    shadow_map = entries;
  endtask

  // Pulse the stage and activate bits once no frame is in the lane
  task automatic apply(input logic [1:0] bits);
    while (block_queue.size() > 0) begin
      @(negedge core_clk);
    end
    repeat (100) @(negedge core_clk);
    reg_apply = bits;
    @(negedge core_clk);
    reg_apply = 2'b00;
    if (bits[1]) begin
      map = bits[0] ? shadow_map : staged_map;
      second_half = 0;
    end else if (bits[0]) begin
      second_half = 1;
    end
    if (bits[0]) begin
      staged_map = shadow_map;
    end
    repeat (4) @(negedge core_clk);
  endtask

  // Model a frame, rotate its words, and queue its blocks
  task automatic send_frame(input byte_q_t bytes, input int idles);
    lane_write_q_t writes;
    block_q_t blocks;
    write_t write;
    int copy;
    int n;
    parse_frame_staged(bytes, 1'b0, map, staged_map, second_half, counts, writes);
    foreach (writes[w]) begin
      n = writes[w].numerology;
      if (pending && (!seen[n] || last_subframe[n] != int'(writes[w].subframe)) && active[n] != pending_copy) begin
        active[n] = pending_copy;
        if (active[0] == pending_copy && active[1] == pending_copy) begin
          pending = 0;
        end
      end
      seen[n] = 1;
      last_subframe[n] = int'(writes[w].subframe);
      copy = active[n];
      write.antenna = writes[w].antenna;
      write.numerology = writes[w].numerology;
      write.symbol = writes[w].symbol;
      write.word = writes[w].word;
      write.data = rotate_word(writes[w].data, tables[copy][phasor_index(n, int'(writes[w].symbol))]);
      expected.push_back(write);
    end
    blocks = encode_frame(bytes);
    foreach (blocks[b]) begin
      block_queue.push_back(blocks[b]);
    end
    for (int i = 0; i < idles; i++) begin
      block_queue.push_back(idle_block());
    end
  endtask

  // Build a frame of U-plane sections
  function automatic byte_q_t make_frame(input int sections, input int prbs, input int width, input int subframe,
                                         input logic [15:0] eaxc);
    frame_header_t header;
    byte_q_t body;
    int_q_t exponents;
    int_q_t mantissas;
    header.destination = 48'h0102_0304_0506;
    header.source = 48'h1112_1314_1516;
    header.vlan = 1'($urandom());
    header.vlan_tci = 16'h0005;
    header.ether_type = 16'hAEFE;
    header.ecpri_revision = 8'h10;
    header.ecpri_message = 8'h00;
    header.eaxc = eaxc;
    header.sequence_id = 16'($urandom());
    header.oran_flags = 8'h90;
    header.frame_id = 8'($urandom());
    header.subframe_id = 4'(subframe);
    header.slot_id = 6'($urandom());
    header.symbol_id = 6'($urandom_range(0, 13));
    body = {};
    for (int s = 0; s < sections; s++) begin
      exponents = {};
      mantissas = {};
      for (int p = 0; p < prbs; p++) begin
        exponents.push_back($urandom_range(0, 9));
      end
      for (int v = 0; v < 24 * prbs; v++) begin
        mantissas.push_back($urandom_range(0, (1 << width) - 1));
      end
      body = {body, build_section(s, s * prbs, prbs, width, 1, exponents, mantissas)};
    end
    return build_frame(header, body, 0);
  endfunction

  // Count the map that a frame of the second half takes, from its eAxC, slot and symbol
  int staged_taken = 0;
  int active_kept = 0;
  int refused = 0;

  task automatic count_choice(input byte_q_t bytes);
    int position;
    int active_entry;
    int staged_entry;
    logic [15:0] eaxc;
    logic [5:0] slot;
    logic [5:0] symbol_id;
    position = {bytes[12], bytes[13]} == 16'h8100 ? 22 : 18;
    eaxc = {bytes[position], bytes[position + 1]};
    slot = {bytes[position + 6][3:0], bytes[position + 7][7:6]};
    symbol_id = bytes[position + 7][5:0];
    active_entry = map_lookup(map, eaxc);
    staged_entry = map_lookup(staged_map, eaxc);
    if (active_entry >= 0 && !first_half_target(map[active_entry], slot, symbol_id)) begin
      active_kept++;
    end else if (staged_entry >= 0 && first_half_target(staged_map[staged_entry], slot, symbol_id)) begin
      staged_taken++;
    end else begin
      refused++;
    end
  endtask

  logic [31:0] entries [16];
  logic [31:0] remapped [16];
  logic [31:0] result;
  byte_q_t bytes;
  longint burst_start;
  longint burst_res;
  logic [31:0] sweep_entry;
  logic [31:0] changed_entry;
  logic [31:0] middle_map [16];
  lane_write_q_t kept_writes;
  lane_write_q_t middle_writes;
  lane_counts_t sweep_counts;
  block_q_t blocks;
  int position;
  int outcome;
  int sweep_outcome;
  bit outcomes_seen [4];
  int kept_offsets;

  initial begin
    void'($urandom(SEED));
    core_rst = 1'b1;
    rx_rst_n = 1'b0;
    scrambler = '0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_address = '0;
    reg_write_data = '0;
    reg_apply = 2'b00;
    phs_valid = 1'b0;
    phs_index = '0;
    phs_data = '0;
    phs_commit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    credit_pipe = '0;
    counts = '0;
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < 42; e++) begin
        tables[c][e] = identity_entry();
      end
    end
    active = '{0, 0};
    pending = 0;
    seen = '{0, 0};
    repeat (10) @(negedge core_clk);
    core_rst = 1'b0;
    rx_rst_n = 1'b1;
    repeat (60) @(negedge core_clk);
    checking = 1;
    $display("gc_lane_tb: %0d frames, then a burst of %0d", FRAMES, BURST_FRAMES);

    // Program the eAxC map and take it into both copies at once
    for (int k = 0; k < 16; k++) begin
      entries[k] = {1'b1, 11'd0, 1'(k % 2), 3'(k / 2), 16'h0100 + 16'(k)};
    end
    write_map(entries);
    apply(2'b11);
    access(1'b0, 5, '0, result);
    if (result != map[5]) begin
      $display("FAIL map entry 5 reads %h", result);
      errors++;
    end

    // Mixed frames on the identity table, then on a filled one
    for (int f = 0; f < FRAMES; f++) begin
      if (f == FRAMES / 2) begin
        while (block_queue.size() > 0) begin
          @(negedge core_clk);
        end
        repeat (300) @(negedge core_clk);
        fill_table();
      end
      send_frame(make_frame($urandom_range(1, 3), $urandom_range(1, 4), $urandom_range(1, 16), f / 20,
                            map[$urandom_range(0, 15)][15:0]), $urandom_range(1, 4));
      while (block_queue.size() > 100) begin
        @(negedge core_clk);
      end
    end
    while (block_queue.size() > 0) begin
      @(negedge core_clk);
    end
    repeat (300) @(negedge core_clk);
    if (phs_pending != pending) begin
      $display("FAIL phs_pending %0d, expected %0d", phs_pending, pending);
      errors++;
    end

    // Line-rate burst of 16-PRB sections at 6-bit mantissas
    burst_res = 0;
    for (int f = 0; f < BURST_FRAMES; f++) begin
      send_frame(make_frame(1, 16, 6, 9, map[f % 16][15:0]), 1);
      burst_res += 192;
    end
    burst_start = $time;
    while (block_queue.size() > 0) begin
      @(negedge core_clk);
    end
    $display("FIGURE lane_offered_re_per_cycle %0.3f", real'(burst_res) / (real'($time - burst_start) / 678.0));
    repeat (400) @(negedge core_clk);

    // Buffer use after the burst
    access(1'b0, 23, '0, result);
    $display("FIGURE lane_buffer_high_water %0d", result);
    if (result > 48) begin
      $display("FAIL buffer high water %0d", result);
      errors++;
    end

    // Hold the credits back for 50 cycles in a line-rate burst, so that the write queue fills
    // The burst's words must still come out whole and in order, and the elastic buffer must not overflow.
    for (int f = 0; f < 12; f++) begin
      send_frame(make_frame(1, 16, 6, 9, map[f % 16][15:0]), 1);
    end
    repeat (150) @(negedge core_clk);
    credit_hold = 1;
    repeat (50) @(negedge core_clk);
    credit_hold = 0;
    while (block_queue.size() > 0) begin
      @(negedge core_clk);
    end
    repeat (400) @(negedge core_clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d words missing after the held credits", expected.size());
      errors++;
    end
    $display("credits held for 50 cycles in a burst");

    // Hold them back for 150 cycles in a burst of 16-bit mantissas, which takes a word only every four cycles,
    // so the decompressor stops with its input slots full and then drops two slots at a time
    for (int f = 0; f < 12; f++) begin
      send_frame(make_frame(1, 4, 16, 9, map[f % 16][15:0]), 1);
    end
    repeat (150) @(negedge core_clk);
    credit_hold = 1;
    repeat (150) @(negedge core_clk);
    credit_hold = 0;
    while (block_queue.size() > 0) begin
      @(negedge core_clk);
    end
    repeat (400) @(negedge core_clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d words missing after the held credits with wide mantissas", expected.size());
      errors++;
    end
    $display("credits held for 150 cycles in a burst of wide mantissas");

    // Remap every eAxC to the other antenna of its pair in the other numerology, then stage the new map and
    // send old and new eAxCs to both halves of a subframe before and after the activate
    for (int k = 0; k < 16; k++) begin
      remapped[k] = map[k];
      remapped[k][15:0] = map[k ^ 3][15:0];
    end
    write_map(remapped);
    for (int step = 0; step < 3; step++) begin
      if (step == 1) begin
        apply(2'b01);
      end else if (step == 2) begin
        apply(2'b10);
      end
      // Send each eAxC once, then random ones
      for (int f = 0; f < 76; f++) begin
        bytes = make_frame($urandom_range(1, 2), $urandom_range(1, 3), $urandom_range(1, 16), 10,
                           16'h0100 + 16'(f < 16 ? f : $urandom_range(0, 15)));
        if (second_half) begin
          count_choice(bytes);
        end
        send_frame(bytes, 1);
        while (block_queue.size() > 100) begin
          @(negedge core_clk);
        end
      end
    end
    while (block_queue.size() > 0) begin
      @(negedge core_clk);
    end
    repeat (300) @(negedge core_clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d words missing after the remap", expected.size());
      errors++;
    end
    access(1'b0, 19, '0, result);
    if (result != 32'(counts.unknown_eaxc)) begin
      $display("FAIL UNKNOWN_EAXC %0d after the remap, expected %0d", result, counts.unknown_eaxc);
      errors++;
    end
    $display("second half: %0d frames took the staged map, %0d kept the active map, %0d refused", staged_taken,
             active_kept, refused);
    if (staged_taken == 0 || active_kept == 0 || refused == 0) begin
      $display("FAIL the second half did not see every choice of map");
      errors++;
    end
    // Stage a changed entry at every offset around the lookup of a frame that takes the staged map
    // Staged entry 0 holds the frame's eAxC with antenna 5, and the changed shadow entry 0 another eAxC with
    // antenna 2. A stage before the lookup refuses the frame, one between the lookup and the O-RAN header keeps
    // the hit and takes antenna 2, and a later one leaves antenna 5. At the link's rate the header follows the
    // lookup at once, so the link runs at a tenth of the core clock here, where the header comes a block after
    // the lookup and a stage can fall between them for several cycles.
    checking = 0;
    sweep_entry = {1'b1, 11'd0, 1'b0, 3'd5, 16'h0200};
    changed_entry = {1'b1, 11'd0, 1'b0, 3'd2, 16'h0201};
    do begin
      bytes = make_frame(1, 1, 8, 10, 16'h0200);
    end while ({bytes[12], bytes[13]} == 16'h8100
               || !first_half_target(sweep_entry, {bytes[24][3:0], bytes[25][7:6]}, bytes[25][5:0]));
    rx_half_ps = 5 * 678;
    sweep_outcome = 0;
    kept_offsets = 0;
    for (int offset = STAGE_FIRST_OFFSET; offset <= STAGE_LAST_OFFSET; offset++) begin
      access(1'b1, 0, sweep_entry, result);
      shadow_map[0] = sweep_entry;
      apply(2'b01);
      access(1'b1, 0, changed_entry, result);
      sweep_counts = '0;
      parse_frame_staged(bytes, 1'b0, map, staged_map, 1'b1, sweep_counts, kept_writes);
      middle_map = staged_map;
      middle_map[0][18:16] = changed_entry[18:16];
      parse_frame_staged(bytes, 1'b0, map, middle_map, 1'b1, sweep_counts, middle_writes);

      // Send it and stage the changed entry a number of core cycles after its first block
      @(negedge rx_clk);
      collected = {};
      collecting = 1;
      blocks = encode_frame(bytes);
      foreach (blocks[b]) begin
        block_queue.push_back(blocks[b]);
      end
      block_queue.push_back(idle_block());
      @(negedge core_clk);
      repeat (offset) @(negedge core_clk);
      reg_apply = 2'b01;
      @(negedge core_clk);
      reg_apply = 2'b00;
      shadow_map[0] = changed_entry;
      staged_map = shadow_map;
      while (block_queue.size() > 0) begin
        @(negedge core_clk);
      end
      repeat (200) @(negedge core_clk);
      collecting = 0;

      // Sort the outcome: 1 refused, 2 kept hit with the changed antenna, 3 unchanged
      if (collected.size() == 0) begin
        outcome = 1;
      end else if (same_writes(collected, middle_writes)) begin
        outcome = 2;
        kept_offsets++;
      end else if (same_writes(collected, kept_writes)) begin
        outcome = 3;
      end else begin
        outcome = 0;
        $display("FAIL stage %0d cycles into a frame: %0d writes of none of the allowed outcomes", offset,
                 collected.size());
        errors++;
      end
      if (outcome < sweep_outcome) begin
        $display("FAIL stage %0d cycles into a frame: outcome %0d after outcome %0d", offset, outcome, sweep_outcome);
        errors++;
      end
      if (outcome != sweep_outcome) begin
        $display("stage %0d cycles into a frame: outcome %0d", offset, outcome);
      end
      outcomes_seen[outcome] = 1;
      sweep_outcome = outcome;
    end
    rx_half_ps = 640;
    $display("a stage between the lookup and the O-RAN header kept the hit at %0d offsets", kept_offsets);
    if (!outcomes_seen[1] || !outcomes_seen[3] || kept_offsets < 2) begin
      $display("FAIL the stage sweep saw outcomes %b of refused, kept hit, unchanged, the kept hit at %0d offsets",
               {outcomes_seen[1], outcomes_seen[2], outcomes_seen[3]}, kept_offsets);
      errors++;
    end
    access(1'b1, 0, map[0], result);
    shadow_map[0] = map[0];
    apply(2'b11);
    checking = 1;
    entries = map;

    // Reset each side alone in mid-frame, then check fresh traffic
    for (int side = 0; side < 2; side++) begin
      send_frame(make_frame(3, 4, 9, 11, map[2][15:0]), 1);
      repeat (60) @(negedge core_clk);
      checking = 0;
      if (side == 0) begin
        core_rst = 1'b1;
        repeat (4) @(negedge core_clk);
        core_rst = 1'b0;
        @(negedge core_clk);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_address = 8'd17;
        @(negedge core_clk);
        reg_valid = 1'b0;
        repeat (2) @(negedge core_clk);
        if (!reg_ready || reg_read_data != 32'd0) begin
          $display("FAIL first access after the core reset: ready %0d, FRAMES %0d", reg_ready, reg_read_data);
          errors++;
        end
        staged_map = '{default: '0};
        map = '{default: '0};
        second_half = 0;
        write_map(entries);
        apply(2'b11);
        for (int c = 0; c < 2; c++) begin
          for (int e = 0; e < 42; e++) begin
            tables[c][e] = identity_entry();
          end
        end
        active = '{0, 0};
        pending = 0;
        seen = '{0, 0};
      end else begin
        rx_rst_n = 1'b0;
        repeat (3) @(negedge rx_clk);
        rx_rst_n = 1'b1;
      end
      while (block_queue.size() > 0) begin
        @(negedge core_clk);
      end
      repeat (400) @(negedge core_clk);
      expected = {};
      counts = '0;
      checking = 1;
      access(1'b1, 17, '0, result);
      access(1'b1, 24, '0, result);
      access(1'b1, 21, '0, result);
      access(1'b1, 20, '0, result);

      // Commit a table before the first frames after the core reset, one of each numerology in subframe 0,
      // which must take it at their first RE although the lane's last section before the reset had one of them
      if (side == 0) begin
        fill_table();
        send_frame(make_frame(1, 2, 9, 0, map[2][15:0]), 1);
        send_frame(make_frame(1, 2, 9, 0, map[3][15:0]), 1);
      end
      for (int f = 0; f < 20; f++) begin
        send_frame(make_frame($urandom_range(1, 3), $urandom_range(1, 4), $urandom_range(1, 16), 12,
                              map[$urandom_range(0, 15)][15:0]), 1);
      end
      while (block_queue.size() > 0) begin
        @(negedge core_clk);
      end
      repeat (300) @(negedge core_clk);
      if (expected.size() != 0) begin
        $display("FAIL %0d words missing after the %s reset", expected.size(), side == 0 ? "core" : "link");
        errors++;
      end
    end

    // Counters against the model
    access(1'b0, 17, '0, result);
    if (result != 32'(counts.frames)) begin
      $display("FAIL FRAMES %0d, expected %0d", result, counts.frames);
      errors++;
    end
    access(1'b0, 24, '0, result);
    if (result != 32'(counts.sections)) begin
      $display("FAIL SECTIONS %0d, expected %0d", result, counts.sections);
      errors++;
    end
    for (int a = 18; a <= 22; a++) begin
      access(1'b0, a, '0, result);
      if (result != 0) begin
        $display("FAIL error counter %0d reads %0d", a, result);
        errors++;
      end
    end
    if (expected.size() != 0) begin
      $display("FAIL %0d words never written", expected.size());
      errors++;
    end

    if (errors == 0 && words_seen > 0) begin
      $display("PASS gc_lane_tb (%0d words)", words_seen);
      $display("BENCH PASS");
    end else begin
      $display("FAIL gc_lane_tb with %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
