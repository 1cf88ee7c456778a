// Parser unit testbench, with the FCS check, decompressor and packer behind it

module lane_uplane_parser_tb;

  import gc_model_pkg::*;

  parameter int W = gc_pkg::W;
  parameter int FRAMES = 300;
  parameter int SEED = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // Parser
  logic read_valid;
  logic [70:0] read_word;
  logic read_ready;
  logic [15:0] active_valid;
  logic [15:0][15:0] active_eaxc;
  logic [15:0][2:0] active_antenna;
  logic [15:0] active_numerology;
  logic [15:0] staged_valid;
  logic [15:0][15:0] staged_eaxc;
  logic [15:0][2:0] staged_antenna;
  logic [15:0] staged_numerology;
  logic second_half;
  logic chunk_valid;
  logic chunk_ready;
  logic [63:0] chunk_data;
  logic [3:0] chunk_count;
  logic chunk_start;
  logic chunk_end;
  logic [3:0] chunk_width;
  logic [2:0] chunk_antenna;
  logic chunk_numerology;
  logic [4:0] chunk_symbol;
  logic [9:0] chunk_start_prb;
  logic [3:0] chunk_subframe;
  logic release_valid;
  logic [70:0] release_word;
  logic release_check;
  logic [16:0] release_length;
  logic frame_event;
  logic other_event;
  logic unknown_event;
  logic format_event;
  logic aborted_event;
  logic section_event;

  lane_uplane_parser dut (.*);

  // FCS check
  logic fcs_error_event;
  logic fcs_format_event;

  lane_fcs_check u_fcs_check (
    .clk(clk),
    .rst(rst),
    .word_valid(release_valid),
    .word(release_word),
    .check_enable(release_check),
    .crc_length(release_length),
    .fcs_error_event(fcs_error_event),
    .format_error_event(fcs_format_event)
  );

  // Decompressor, a delay in place of the rotator, and the packer
  logic issue_enable;
  logic expand_valid;
  logic [2:0] expand_count;
  logic expand_start;
  logic [W-1:0][15:0] expand_i;
  logic [W-1:0][15:0] expand_q;
  logic [2:0] expand_antenna;
  logic expand_numerology;
  logic [4:0] expand_symbol;
  logic [9:0] expand_start_prb;
  logic [3:0] expand_subframe;

  lane_bfp_decompress #(.W(W)) u_decompress (
    .clk(clk),
    .rst(rst),
    .in_valid(chunk_valid),
    .in_ready(chunk_ready),
    .in_data(chunk_data),
    .in_count(chunk_count),
    .in_start(chunk_start),
    .in_end(chunk_end),
    .in_width(chunk_width),
    .in_antenna(chunk_antenna),
    .in_numerology(chunk_numerology),
    .in_symbol(chunk_symbol),
    .in_start_prb(chunk_start_prb),
    .in_subframe(chunk_subframe),
    .issue_enable(issue_enable),
    .out_valid(expand_valid),
    .out_count(expand_count),
    .out_start(expand_start),
    .out_i(expand_i),
    .out_q(expand_q),
    .out_antenna(expand_antenna),
    .out_numerology(expand_numerology),
    .out_symbol(expand_symbol),
    .out_start_prb(expand_start_prb),
    .out_subframe(expand_subframe)
  );

  typedef struct packed {
    logic valid;
    logic [2:0] count;
    logic start;
    logic [W-1:0][31:0] res;
    logic [2:0] antenna;
    logic numerology;
    logic [4:0] symbol;
    logic [9:0] start_prb;
  } group_t;

  group_t delay_line [4];
  group_t expanded;

  always_comb begin
    expanded.valid = expand_valid;
    expanded.count = expand_count;
    expanded.start = expand_start;
    for (int k = 0; k < W; k++) begin
      expanded.res[k] = {expand_q[k], expand_i[k]};
    end
    expanded.antenna = expand_antenna;
    expanded.numerology = expand_numerology;
    expanded.symbol = expand_symbol;
    expanded.start_prb = expand_start_prb;
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        delay_line[s] <= '0;
      end
    end else begin
      delay_line[0] <= expanded;
      for (int s = 1; s < 4; s++) begin
        delay_line[s] <= delay_line[s-1];
      end
    end
  end

  logic send;
  logic [2:0] send_antenna;
  logic send_numerology;
  logic [4:0] send_symbol;
  logic [9:0] send_word;
  logic [127:0] send_data;
  logic credit_return;

  lane_word_pack #(.W(W), .PIPELINE_GROUPS(10)) u_word_pack (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(delay_line[3].valid),
    .in_count(delay_line[3].count),
    .in_start(delay_line[3].start),
    .in_re(delay_line[3].res),
    .in_antenna(delay_line[3].antenna),
    .in_numerology(delay_line[3].numerology),
    .in_symbol(delay_line[3].symbol),
    .in_start_word(10'(delay_line[3].start_prb * 10'd3)),
    .issue_enable(issue_enable),
    .send(send),
    .send_antenna(send_antenna),
    .send_numerology(send_numerology),
    .send_symbol(send_symbol),
    .send_word(send_word),
    .send_data(send_data),
    .credit_return(credit_return)
  );

  // Return credits after a short delay
  logic [5:0] credit_pipe;

  always @(posedge clk) begin
    if (rst) begin
      credit_pipe <= '0;
    end else begin
      credit_pipe <= {credit_pipe[4:0], send};
    end
  end

  assign credit_return = credit_pipe[5];

  // Count the events
  lane_counts_t seen;

  always @(posedge clk) begin
    if (!rst) begin
      seen.frames += int'(frame_event);
      seen.other_frames += int'(other_event);
      seen.unknown_eaxc += int'(unknown_event);
      seen.format_errors += int'(format_event) + int'(fcs_format_event);
      seen.aborted_frames += int'(aborted_event);
      seen.sections += int'(section_event);
      seen.fcs_errors += int'(fcs_error_event);
    end
  end

  // Compare the words sent
  lane_write_q_t expected;
  int errors = 0;
  int words_seen = 0;

  always @(posedge clk) begin
    if (!rst && send) begin
      if (expected.size() == 0) begin
        $display("FAIL unexpected word %0d", send_word);
        errors++;
      end else begin
        lane_write_t write;
        write = expected.pop_front();
        if ({send_antenna, send_numerology, send_symbol, send_word, send_data}
            != {write.antenna, write.numerology, write.symbol, write.word, write.data}) begin
          if (errors < 10) begin
            $display("FAIL word %0d: got a%0d n%0d s%0d w%0d %h", words_seen, send_antenna, send_numerology,
                     send_symbol, send_word, send_data);
            $display("            expected a%0d n%0d s%0d w%0d %h", write.antenna, write.numerology,
                     write.symbol, write.word, write.data);
          end
          errors++;
        end
      end
      words_seen++;
    end
  end

  // Feed words with random gaps
  logic [70:0] word_queue [$];
  int gap_percent = 20;

  always @(negedge clk) begin
    if (rst) begin
      read_valid = 1'b0;
    end else if (read_valid && !read_ready) begin
      read_valid = 1'b1;
    end else if (word_queue.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
      read_valid = 1'b1;
      read_word = word_queue.pop_front();
    end else begin
      read_valid = 1'b0;
    end
  end

  // Queue a frame as the elastic buffer delivers it; an aborted frame holds whole words
  task automatic queue_frame(input byte_q_t bytes, input bit aborted);
    int full_words;
    int tail;
    logic [63:0] data;
    full_words = bytes.size() / 8;
    tail = bytes.size() % 8;
    for (int i = 0; i < full_words; i++) begin
      for (int n = 0; n < 8; n++) begin
        data[8*n +: 8] = bytes[8*i + n];
      end
      word_queue.push_back({1'b0, 1'b0, i == 0, 4'd8, data});
    end
    data = '0;
    for (int n = 0; n < tail; n++) begin
      data[8*n +: 8] = bytes[8*full_words + n];
    end
    if (aborted) begin
      word_queue.push_back({1'b1, 1'b1, full_words == 0, 4'd0, 64'd0});
    end else begin
      word_queue.push_back({1'b0, 1'b1, full_words == 0, 4'(tail), data});
    end
  endtask

  // Build a random section
  function automatic byte_q_t random_section(input int width, input int method);
    int_q_t exponents;
    int_q_t mantissas;
    int prbs;
    prbs = $urandom_range(1, 4);
    for (int p = 0; p < prbs; p++) begin
      exponents.push_back($urandom_range(0, 15));
    end
    for (int v = 0; v < 24 * prbs; v++) begin
      mantissas.push_back($urandom_range(0, (1 << width) - 1));
    end
    return build_section($urandom_range(0, 4095), $urandom_range(0, 300), prbs, width, method, exponents, mantissas);
  endfunction

  logic [31:0] map [16];
  logic [31:0] staged_map [16];
  lane_counts_t counts;

  // Model one frame and queue it
  task automatic send_frame(input byte_q_t bytes, input bit aborted);
    lane_write_q_t writes;
    parse_frame_staged(bytes, aborted, map, staged_map, second_half, counts, writes);
    foreach (writes[n]) begin
      expected.push_back(writes[n]);
    end
    queue_frame(bytes, aborted);
  endtask

  // Hand-built frame: one section of one PRB at 4-bit mantissas
  task automatic hand_frame();
    byte_q_t bytes;
    bytes = {8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16,
             8'hAE, 8'hFE, 8'h10, 8'h00, 8'h00, 8'h1B,
             8'h12, 8'h34, 8'h00, 8'h01,
             8'h90, 8'h00, 8'h10, 8'h47,
             8'h00, 8'h10, 8'h05, 8'h01, 8'h41, 8'h00,
             8'h03,
             8'h12, 8'h34, 8'h56, 8'h78, 8'h9A, 8'hBC, 8'hDE, 8'hF0, 8'h01, 8'h23, 8'h45, 8'h67};
    begin
      logic [31:0] fcs;
      fcs = crc32(bytes);
      for (int k = 0; k < 4; k++) begin
        bytes.push_back(fcs[8*k +: 8]);
      end
    end
    send_frame(bytes, 1'b0);
  endtask

  // Count which map the second half gives a frame of a known eAxC
  int staged_taken = 0;
  int active_kept = 0;
  int refused = 0;
  int contested = 0;

  task automatic count_choice(input frame_header_t header);
    int active_entry;
    int staged_entry;
    active_entry = map_lookup(map, header.eaxc);
    staged_entry = map_lookup(staged_map, header.eaxc);
    if (active_entry >= 0 && !first_half_target(map[active_entry], header.slot_id, header.symbol_id)
        && staged_entry >= 0 && first_half_target(staged_map[staged_entry], header.slot_id, header.symbol_id)) begin
      contested++;
    end
    if (active_entry >= 0 && !first_half_target(map[active_entry], header.slot_id, header.symbol_id)) begin
      active_kept++;
    end else if (staged_entry >= 0 && first_half_target(staged_map[staged_entry], header.slot_id, header.symbol_id)) begin
      staged_taken++;
    end else if (active_entry >= 0 || staged_entry >= 0) begin
      refused++;
    end
  endtask

  // Random frame with one of the error cases
  task automatic random_frame();
    frame_header_t header;
    byte_q_t sections;
    byte_q_t bytes;
    int adjust;
    int kind;
    int cut;
    header.destination = {$urandom(), $urandom()};
    header.source = {$urandom(), $urandom()};
    header.vlan = 1'($urandom());
    header.vlan_tci = 16'($urandom());
    header.ether_type = 16'hAEFE;
    header.ecpri_revision = 8'h10;
    header.ecpri_message = 8'h00;
    header.eaxc = $urandom_range(0, 1) ? map[$urandom_range(0, 5)][15:0] : staged_map[$urandom_range(0, 5)][15:0];
    header.sequence_id = 16'($urandom());
    header.oran_flags = 8'h90;
    header.frame_id = 8'($urandom());
    header.subframe_id = 4'($urandom());
    header.slot_id = 6'($urandom());
    header.symbol_id = 6'($urandom_range(0, 13));
    sections = {};
    for (int s = $urandom_range(1, 3); s > 0; s--) begin
      sections = {sections, random_section($urandom_range(1, 16), 1)};
    end
    adjust = 0;
    kind = $urandom_range(0, 19);
    case (kind)
      0: header.ether_type = 16'h0800;
      1: header.ecpri_revision = 8'h20;
      2: header.ecpri_message = 8'h02;
      3: header.oran_flags = 8'h10;
      4: header.symbol_id = 6'($urandom_range(14, 63));
      5: header.eaxc = 16'($urandom());
      6: adjust = -$urandom_range(1, 40);
      7: adjust = $urandom_range(1, 40);
      8: sections = {sections, random_section(9, 2)};
      9: adjust = -int'(sections.size()) - $urandom_range(0, 8);
      default: ;
    endcase
    bytes = build_frame(header, sections, adjust);
    case (kind)
      10: bytes[$urandom_range(0, bytes.size() - 1)] ^= 8'h10;
      11: begin
        cut = $urandom_range(0, bytes.size() - 1);
        while (bytes.size() > cut) begin
          void'(bytes.pop_back());
        end
      end
      12: begin
        cut = 8 * $urandom_range(0, bytes.size() / 8);
        while (bytes.size() > cut) begin
          void'(bytes.pop_back());
        end
      end
      13: begin
        for (int n = $urandom_range(1, 9); n > 0; n--) begin
          bytes.push_back(8'($urandom()));
        end
      end
      default: ;
    endcase
    if (second_half && kind >= 14) begin
      count_choice(header);
    end
    send_frame(bytes, kind == 12);
  endtask

  initial begin
    void'($urandom(SEED));
    read_valid = 1'b0;
    read_word = '0;
    counts = '0;
    seen = '0;
    for (int k = 0; k < 16; k++) begin
      map[k] = {1'($urandom_range(0, 3) != 0), 11'd0, 1'($urandom()), 3'($urandom()), 16'($urandom())};
    end
    map[3][15:0] = map[1][15:0];
    map[6] = {1'b1, 11'd0, 1'b0, 3'd5, 16'h1234};

    // Stage a map that shares most eAxCs with the active one under other antennas and numerologies
    for (int k = 0; k < 16; k++) begin
      staged_map[k] = {1'($urandom_range(0, 3) != 0), 11'd0, 1'($urandom()), 3'($urandom()), 16'($urandom())};
      if (k % 3 != 0) begin
        staged_map[k][15:0] = map[(5 * k) % 6][15:0];
      end
    end
    for (int k = 0; k < 16; k++) begin
      {active_valid[k], active_numerology[k], active_antenna[k], active_eaxc[k]} = {map[k][31], map[k][19:0]};
      {staged_valid[k], staged_numerology[k], staged_antenna[k], staged_eaxc[k]} = {staged_map[k][31], staged_map[k][19:0]};
    end
    second_half = 1'b0;

    // Frames before the reset ends are dropped up to the next start
    word_queue.push_back({1'b0, 1'b0, 1'b0, 4'd8, 64'h0});
    word_queue.push_back({1'b0, 1'b1, 1'b0, 4'd3, 64'h0});
    repeat (5) @(negedge clk);
    rst = 1'b0;

    $display("lane_uplane_parser_tb W=%0d: 2 hand-built and %0d random frames", W, FRAMES);
    hand_frame();
    hand_frame();
    for (int f = 0; f < FRAMES; f++) begin

      // Run the second half of the frames in the second half of a subframe, once the parser is idle
      if (f == FRAMES / 2) begin
        while (word_queue.size() > 0) begin
          @(negedge clk);
        end
        repeat (20) @(negedge clk);
        second_half = 1'b1;
      end
      random_frame();
      while (word_queue.size() > 64) begin
        @(negedge clk);
      end
    end
    while (word_queue.size() > 0) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    $display("second half: %0d frames took the staged map, %0d kept the active map (%0d of them also for the first half under the staged map), %0d refused",
             staged_taken, active_kept, contested, refused);
    if (staged_taken == 0 || active_kept == 0 || contested == 0 || refused == 0) begin
      $display("FAIL the second half did not see every choice of map");
      errors++;
    end

    if (expected.size() != 0) begin
      $display("FAIL %0d words never written", expected.size());
      errors++;
    end
    if (seen.frames != counts.frames || seen.other_frames != counts.other_frames
        || seen.unknown_eaxc != counts.unknown_eaxc || seen.format_errors != counts.format_errors
        || seen.aborted_frames != counts.aborted_frames || seen.sections != counts.sections
        || seen.fcs_errors != counts.fcs_errors) begin
      $display("FAIL counters: frames %0d/%0d other %0d/%0d unknown %0d/%0d format %0d/%0d aborted %0d/%0d sections %0d/%0d fcs %0d/%0d",
               seen.frames, counts.frames, seen.other_frames, counts.other_frames, seen.unknown_eaxc,
               counts.unknown_eaxc, seen.format_errors, counts.format_errors, seen.aborted_frames,
               counts.aborted_frames, seen.sections, counts.sections, seen.fcs_errors, counts.fcs_errors);
      errors++;
    end
    if (errors == 0 && words_seen > 0) begin
      $display("PASS lane_uplane_parser_tb W=%0d (%0d frames, %0d words, %0d sections, %0d format, %0d fcs, %0d aborted)",
               W, seen.frames, words_seen, seen.sections, seen.format_errors, seen.fcs_errors, seen.aborted_frames);
    end else begin
      $display("FAIL lane_uplane_parser_tb W=%0d with %0d errors", W, errors);
    end
    $finish;
  end

endmodule
