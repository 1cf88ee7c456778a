// Elastic buffer unit test
`timescale 1ps/1ps

module lane_elastic_buffer_tb;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_rst = 1'b1;
  logic core_rst = 1'b1;
  logic write_valid = 1'b0;
  logic [70:0] write_word = '0;
  logic block_error = 1'b0;
  logic write_hold;
  logic read_valid;
  logic [70:0] read_word;
  logic read_ready = 1'b0;
  logic block_error_event;
  logic overflow_event;
  logic [6:0] high_water;
  logic scan_en = 1'b0;

  lane_elastic_buffer u_dut (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .write_valid(write_valid),
    .write_word(write_word),
    .block_error(block_error),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .write_hold(write_hold),
    .read_valid(read_valid),
    .read_word(read_word),
    .read_ready(read_ready),
    .block_error_event(block_error_event),
    .overflow_event(overflow_event),
    .high_water(high_water),
    .scan_en(scan_en)
  );

  localparam logic [70:0] ABORT_WORD = {1'b1, 1'b1, 1'b0, 4'd0, 64'd0};

  // Clock periods in ps, drifting apart and back
  int rx_period = 1280;
  int core_period = 678;
  int rx_step = 3;
  int core_step = -2;

  initial begin
    forever begin
      #(rx_period / 2) rx_clk = 1'b1;
      #(rx_period - rx_period / 2) rx_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period - core_period / 2) core_clk = 1'b0;
    end
  end

  always @(posedge rx_clk) begin
    if ($urandom % 8 == 0) begin
      rx_period += rx_step;
      if (rx_period > 1360 || rx_period < 1200) begin
        rx_step = -rx_step;
      end
    end
  end

  always @(posedge core_clk) begin
    if ($urandom % 16 == 0) begin
      core_period += core_step;
      if (core_period > 720 || core_period < 640) begin
        core_step = -core_step;
      end
    end
  end

  // Test controls, read by the writer and the reader
  int write_percent = 70;
  int read_percent = 80;
  bit lossless = 1'b0;
  bit send_block_errors = 1'b0;
  int rx_reset_request = 0;
  int core_reset_request = 0;

  // Offered frames: words in one list, frames as start and length
  logic [70:0] sent_words [$];
  int frame_start [$];
  int frame_length [$];
  bit frame_must_arrive [$];
  bit frame_forbidden [$];

  int errors = 0;
  int block_errors_sent = 0;
  int block_errors_received = 0;
  int overflows_at_rx = 0;
  int overflows_received = 0;
  int frames_whole = 0;
  int frames_cut = 0;
  int frames_lost = 0;
  int must_frames_checked = 0;

  // Make the next word of a frame
  int words_left = 0;

  function automatic logic [70:0] next_word(input bit first);
    logic [70:0] result;
    logic last;
    last = words_left == 1;
    if (last && $urandom % 20 == 0 && !first) begin
      result = ABORT_WORD;
    end else begin
      result = {1'b0, last, first, last ? 4'($urandom % 9) : 4'd8, $urandom, $urandom};
    end
    return result;
  endfunction

  // Offer one word and keep the record
  task automatic offer(input bit start_frame);
    logic [70:0] candidate;
    if (start_frame) begin
      words_left = 1 + $urandom % 20;
      frame_start.push_back(sent_words.size());
      frame_length.push_back(0);
      frame_must_arrive.push_back(lossless);
      frame_forbidden.push_back(1'b0);
    end
    candidate = next_word(start_frame);
    write_valid = 1'b1;
    write_word = candidate;
    sent_words.push_back(candidate);
    frame_length[frame_length.size()-1]++;
    if (!lossless) begin
      frame_must_arrive[frame_must_arrive.size()-1] = 1'b0;
    end
    words_left--;
  endtask

  // Drive the write side and its reset
  initial begin
    forever begin
      @(negedge rx_clk);
      write_valid = 1'b0;
      write_word = 71'($urandom);
      block_error = 1'b0;
      if (rx_reset_request > 0) begin
        rx_rst = 1'b1;
        rx_reset_request--;
        if (words_left > 0 && $urandom % 2 == 0) begin
          offer(1'b0);
        end
      end else if (rx_rst) begin
        // Start a frame in the first cycle after the reset, which the buffer must not take
        rx_rst = 1'b0;
        offer(1'b1);
        frame_forbidden[frame_forbidden.size()-1] = 1'b1;
        frame_must_arrive[frame_must_arrive.size()-1] = 1'b0;
      end else if (($urandom % 100) < write_percent) begin
        offer(words_left == 0);
      end
      if (send_block_errors && $urandom % 7 == 0) begin
        block_error = 1'b1;
        block_errors_sent++;
      end
    end
  end

  // Count the overflows that the write side decides
  always @(negedge rx_clk) begin
    #1;
    if (u_dut.overflow) begin
      overflows_at_rx++;
    end
  end

  // Rebuild frames on the read side
  logic [70:0] assembled [$];
  int next_frame = 0;

  function automatic bit same_words(input int start, input int count);
    for (int i = 0; i < count; i++) begin
      if (assembled[i] !== sent_words[start + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_frame();
    int found;
    int size;
    found = -1;
    for (int j = next_frame; j < frame_start.size(); j++) begin
      if (frame_length[j] > 0 && sent_words[frame_start[j]] === assembled[0]) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      $error("delivered frame of %0d words matches no offered frame", assembled.size());
      errors++;
      return;
    end
    for (int j = next_frame; j < found; j++) begin
      frames_lost++;
      if (frame_must_arrive[j]) begin
        $error("frame %0d was lost", j);
        errors++;
      end
    end
    if (frame_forbidden[found]) begin
      $error("frame %0d, offered in the first cycle after a reset, was delivered", found);
      errors++;
    end
    size = assembled.size();
    if (size == frame_length[found] && same_words(frame_start[found], size)) begin
      frames_whole++;
      if (frame_must_arrive[found]) begin
        must_frames_checked++;
      end
    end else if (size >= 2 && size - 1 <= frame_length[found] && assembled[size-1] === ABORT_WORD
                 && same_words(frame_start[found], size - 1)) begin
      frames_cut++;
      if (frame_must_arrive[found]) begin
        $error("frame %0d was cut after %0d words", found, size - 1);
        errors++;
      end
    end else begin
      $error("frame %0d delivered with wrong words (%0d of %0d)", found, size, frame_length[found]);
      errors++;
    end
    next_frame = found + 1;
  endtask

  task automatic deliver(input logic [70:0] value);
    if (assembled.size() == 0 && !value[68]) begin
      $error("word %h delivered outside a frame", value);
      errors++;
      return;
    end
    if (assembled.size() != 0 && value[68]) begin
      $error("first word delivered inside an open frame");
      errors++;
      assembled.delete();
    end
    assembled.push_back(value);
    if (value[69]) begin
      check_frame();
      assembled.delete();
    end
  endtask

  // Drive the read side and its reset
  bit core_rst_seen = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (core_reset_request > 0) begin
        if (core_rst && read_valid) begin
          $error("read_valid during the core reset");
          errors++;
        end
        core_rst = 1'b1;
        core_reset_request--;
        assembled.delete();
        read_ready = 1'($urandom);
      end else if (core_rst) begin
        // Try a transfer in the first cycle after the reset
        core_rst = 1'b0;
        read_ready = 1'b1;
        if (read_valid) begin
          $error("read_valid in the first cycle after the core reset");
          errors++;
        end
        if (high_water != 0) begin
          $error("high water %0d after the core reset", high_water);
          errors++;
        end
      end else begin
        read_ready = ($urandom % 100) < read_percent;
        if (read_valid && read_ready) begin
          deliver(read_word);
        end
      end
      if (core_rst_seen && $isunknown({read_valid, block_error_event, overflow_event, high_water})) begin
        $error("read side control output unknown after reset");
        errors++;
      end
      core_rst_seen = core_rst_seen || core_rst;
      if (block_error_event) begin
        block_errors_received++;
      end
      if (overflow_event) begin
        overflows_received++;
      end
    end
  end

  task automatic run_rx(input int cycles);
    repeat (cycles) @(negedge rx_clk);
  endtask

  // Stop guaranteeing delivery and let the guaranteed frames drain
  task automatic leave_lossless();
    lossless = 1'b0;
    send_block_errors = 1'b0;
    run_rx(300);
  endtask

  task automatic enter_lossless();
    run_rx(150);
    lossless = 1'b1;
    send_block_errors = 1'b1;
  endtask

  task automatic expect_no_overflow(input string what, input int overflows_before);
    if (overflows_received != overflows_before) begin
      $error("%s: %0d overflow events", what, overflows_received - overflows_before);
      errors++;
    end
  endtask

  task automatic reset_rx(input int cycles);
    int overflows_before;
    overflows_before = overflows_received;
    leave_lossless();
    $display("lane_elastic_buffer_tb: write side reset for %0d cycles", cycles);
    rx_reset_request = cycles;
    run_rx(cycles + 1);
    enter_lossless();
    run_rx(1500);
    expect_no_overflow("write side reset", overflows_before);
  endtask

  task automatic reset_core(input int cycles);
    int overflows_before;
    overflows_before = overflows_received;
    leave_lossless();
    $display("lane_elastic_buffer_tb: read side reset for %0d cycles", cycles);
    @(negedge core_clk);
    core_reset_request = cycles;
    repeat (cycles + 1) @(negedge core_clk);
    enter_lossless();
    run_rx(1500);
    expect_no_overflow("read side reset", overflows_before);
  endtask

  initial begin
    int overflows_before;
    int lost_before;

    $display("lane_elastic_buffer_tb: reset both sides");
    core_reset_request = 30;
    rx_reset_request = 20;
    run_rx(60);
    enter_lossless();

    $display("lane_elastic_buffer_tb: random traffic with drifting clocks");
    overflows_before = overflows_received;
    run_rx(6000);
    write_percent = 100;
    read_percent = 70;
    $display("lane_elastic_buffer_tb: line-rate burst");
    run_rx(1500);
    write_percent = 70;
    read_percent = 80;
    run_rx(500);
    expect_no_overflow("lossless traffic", overflows_before);
    if (high_water == 0 || high_water >= 64) begin
      $error("high water %0d after lossless traffic", high_water);
      errors++;
    end

    $display("lane_elastic_buffer_tb: overflow with the read side stopped");
    leave_lossless();
    overflows_before = overflows_received;
    lost_before = frames_lost + frames_cut;
    write_percent = 100;
    read_percent = 0;
    run_rx(400);
    read_percent = 90;
    run_rx(400);
    $display("lane_elastic_buffer_tb: overflow with a slow read side");
    read_percent = 40;
    run_rx(3000);
    read_percent = 90;
    write_percent = 70;
    run_rx(400);
    if (high_water != 64) begin
      $error("high water %0d after overflow, expected 64", high_water);
      errors++;
    end
    if (overflows_received - overflows_before < frames_lost + frames_cut - lost_before || overflows_received == overflows_before) begin
      $error("%0d overflow events for %0d frames cut or lost", overflows_received - overflows_before,
             frames_lost + frames_cut - lost_before);
      errors++;
    end
    enter_lossless();
    run_rx(2000);

    reset_rx(3);
    reset_rx(1);
    reset_rx(60);
    reset_core(5);
    reset_core(1);
    reset_core(120);

    $display("lane_elastic_buffer_tb: overlapping resets");
    leave_lossless();
    rx_reset_request = 30;
    run_rx(10);
    @(negedge core_clk);
    core_reset_request = 80;
    run_rx(100);
    enter_lossless();
    run_rx(2000);

    $display("lane_elastic_buffer_tb: drain");
    lossless = 1'b0;
    send_block_errors = 1'b0;
    wait (words_left == 0);
    write_percent = 0;
    run_rx(600);

    for (int j = next_frame; j < frame_start.size(); j++) begin
      if (frame_must_arrive[j]) begin
        $error("frame %0d never delivered", j);
        errors++;
      end
    end
    if (overflows_received != overflows_at_rx) begin
      $error("%0d overflow events received, %0d decided on the write side", overflows_received, overflows_at_rx);
      errors++;
    end
    if (block_errors_received != block_errors_sent) begin
      $error("%0d block error events received, %0d sent", block_errors_received, block_errors_sent);
      errors++;
    end
    if (frames_cut == 0 || must_frames_checked < 1000) begin
      $error("weak run: %0d frames cut, %0d guaranteed frames checked", frames_cut, must_frames_checked);
      errors++;
    end

    $display("lane_elastic_buffer_tb: %0d frames whole, %0d cut, %0d lost, %0d overflow events, %0d block errors",
             frames_whole, frames_cut, frames_lost, overflows_received, block_errors_received);
    if (errors == 0) begin
      $display("lane_elastic_buffer_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "lane_elastic_buffer_tb: FAIL, %0d errors", errors);
    end
  end

  // Stop a run that hangs
  initial begin
    #10ms;
    $fatal(1, "lane_elastic_buffer_tb: FAIL, time-out");
  end

endmodule
