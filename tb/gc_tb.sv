// Grid composer top-level testbench

module gc_tb;

  import gc_model_pkg::*;
  import gc_tb_pkg::*;

  // Register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_FFT_SIZE = 16'h0008;
  localparam logic [15:0] ADDRESS_ROUND_PERIOD = 16'h000C;
  localparam logic [15:0] ADDRESS_PART_FIRST_BIN [2] = '{16'h0010, 16'h0018};
  localparam logic [15:0] ADDRESS_PART_NUM_PRB [2] = '{16'h0014, 16'h001C};
  localparam logic [15:0] ADDRESS_CARRIER_STEP = 16'h0020;
  localparam logic [15:0] ADDRESS_PHASOR_STATUS = 16'h0024;
  localparam logic [15:0] ADDRESS_DROP_OUT_OF_PART = 16'h0030;
  localparam logic [15:0] ADDRESS_DROP_OUTSIDE_WINDOW = 16'h0034;
  localparam logic [15:0] ADDRESS_DROP_SLOT_FULL = 16'h0038;
  localparam logic [15:0] ADDRESS_UNDERRUN = 16'h003C;
  localparam logic [15:0] ADDRESS_EARLY_STROBE = 16'h0040;
  localparam logic [15:0] ADDRESS_RELEASE_COUNT = 16'h0044;
  localparam logic [31:0] DESIGN_ID = 32'h4743_0001;
  localparam int START_TOLERANCE = 4;
  localparam int REALIGNED_BIN = 11;
  localparam int REALIGNED_BIN_15K = 8;
  localparam int REALIGNED_ROUND = 51200;
  localparam int LANE_BLOCK_ERRORS = 16;
  localparam int LANE_FRAMES = 17;
  localparam int LANE_FCS_ERRORS = 18;
  localparam int LANE_UNKNOWN_EAXC = 19;
  localparam int LANE_FORMAT_ERRORS = 20;
  localparam int LANE_ABORTED_FRAMES = 21;
  localparam int LANE_EB_OVERFLOWS = 22;
  localparam int LANE_EB_HIGH_WATER = 23;
  localparam int LANE_SECTIONS = 24;
  localparam int LANE_OTHER_FRAMES = 25;

  // Cycles by which the envelope-break run sends lane 3 later than 2 us of skew allows, unless +late_skew gives another
  localparam int LATE_SKEW = 400;

  // Ports of the design
  logic core_clk;
  logic core_rst_n;
  logic pclk;
  logic presetn;
  logic [3:0] rx_clk;
  logic [3:0] rx_rst_n;
  logic [65:0] rx_data [4];
  logic sym_strobe;
  logic [4:0] sym_index;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic ifft_valid;
  logic [127:0] ifft_data;
  logic [4:0] ifft_antenna;
  logic ifft_numerology;
  logic ifft_first;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  gc_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .rx_clk0         (rx_clk[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_rst_n0       (rx_rst_n[0]),
    .rx_rst_n1       (rx_rst_n[1]),
    .rx_rst_n2       (rx_rst_n[2]),
    .rx_rst_n3       (rx_rst_n[3]),
    .rx_data0        (rx_data[0]),
    .rx_data1        (rx_data[1]),
    .rx_data2        (rx_data[2]),
    .rx_data3        (rx_data[3]),
    .sym_strobe      (sym_strobe),
    .sym_index       (sym_index),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .ifft_valid      (ifft_valid),
    .ifft_data       (ifft_data),
    .ifft_antenna    (ifft_antenna),
    .ifft_numerology (ifft_numerology),
    .ifft_first      (ifft_first),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run state
  string test_name;
  int seed;
  real core_period_ns;
  real lane_ppm [4];
  bit clocks_running;
  longint cycle;
  int errors;
  int error_prints;
  tb_plan plan;
  bit plan_active;
  int strobe_next;
  longint watchdog_cycle;
  int release_worst;
  real burst_figure;

  // Report a failed check
  function automatic void fail(input string message);
    errors++;
    if (error_prints < 30) begin
      $display("[%0d] ERROR %s", cycle, message);
      error_prints++;
    end
  endfunction

  // Clocks
  initial begin : core_clock
    core_clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    wait (clocks_running);
    #1.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : rx_clock
    initial begin
      real next_edge;
      rx_clk[lane] = 1'b0;
      wait (clocks_running);

      // Keep each edge on its exact schedule so the ppm offset does not round away
      next_edge = $realtime + 0.17 * real'(lane + 1);
      forever begin
        #(next_edge - $realtime);
        rx_clk[lane] = ~rx_clk[lane];
        next_edge += RX_PERIOD_NS / (1.0 + lane_ppm[lane] * 1.0e-6) / 2.0;
      end
    end
  end

  // Count core cycles
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    bench_cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycle) begin
      $display("[%0d] ERROR watchdog: the run did not finish in time", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Lane register address
  function automatic logic [15:0] lane_address(input int lane, input int register);
    return 16'h1000 + 16'(lane * 16'h100) + 16'(4 * register);
  endfunction

  // APB transfer
  realtime apb_done_time;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit slave_error);
    int waited;

    // Start in the cycle that ends the previous transfer, or at the next edge
    if ($realtime != apb_done_time) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 2000 && presetn === 1'b1);
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_done_time = $realtime;
    if (waited >= 2000) begin
      fail($sformatf("APB transfer to %h got no pready", address));
    end
  endtask

  // Write a register
  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    apb_transfer(1'b1, address, data, unused, slave_error);
    if (slave_error !== 1'b0) begin
      fail($sformatf("APB write to %h answered with pslverr", address));
    end
  endtask

  // Settings as the bench last wrote them, starting from the reset values
  logic [31:0] setting_value [logic [15:0]];

  function automatic void forget_settings();
    setting_value.delete();
    setting_value[ADDRESS_CONTROL] = 32'd0;
    setting_value[ADDRESS_FFT_SIZE] = 32'd12;
    setting_value[ADDRESS_ROUND_PERIOD] = 32'd1644;
    for (int n = 0; n < 2; n++) begin
      setting_value[ADDRESS_PART_FIRST_BIN[n]] = 32'd0;
      setting_value[ADDRESS_PART_NUM_PRB[n]] = 32'd0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 16; k++) begin
        setting_value[lane_address(lane, k)] = 32'd0;
      end
    end
  endfunction

  // Write a setting unless the register already holds the value
  task automatic apb_setting(input logic [15:0] address, input logic [31:0] data);
    if (setting_value.exists(address) && setting_value[address] === data) begin
      return;
    end
    apb_write(address, data);
    setting_value[address] = data;
  endtask

  // Read a register
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit slave_error;
    apb_transfer(1'b0, address, 32'd0, data, slave_error);
    if (slave_error !== 1'b0) begin
      fail($sformatf("APB read of %h answered with pslverr", address));
    end
  endtask

  // Read a register and compare; a negative expectation is not checked
  logic [31:0] last_read;

  task automatic apb_expect(input string name, input logic [15:0] address, input longint expected_value);
    logic [31:0] data;
    apb_read(address, data);
    last_read = data;
    $display("[%0d] %s = %0d", cycle, name, data);
    if (expected_value >= 0 && data !== 32'(expected_value)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, data, expected_value));
    end
  endtask

  // Symbol strobes and the expected stream of each released period
  expected_q_t expected;
  longint output_latency;
  int last_period_seen;
  longint last_word_cycle [int];

  bit manual_strobe;
  logic [4:0] manual_index;

  always @(posedge core_clk) begin : strobe_driver
    expected_q_t period_words;
    sym_strobe <= 1'b0;
    if (manual_strobe) begin
      manual_strobe = 1'b0;
      sym_strobe <= 1'b1;
      sym_index <= manual_index;
    end else if (plan_active && strobe_next < plan.strobe_cycle.size() && plan.strobe_cycle[strobe_next] == cycle + 1) begin
      sym_strobe <= 1'b1;
      sym_index <= 5'(plan.strobe_index[strobe_next]);
      plan.expected_period(strobe_next, period_words);
      expected = {expected, period_words};
      strobe_next++;
    end
  end

  // Check every output word against the expected stream
  // A word of a late sender that may have missed its window is taken as data or as zeros, and the zeros are counted.
  bit monitor_quiet;
  int either_zero [4];

  bit watch_keys [longint];
  logic [127:0] watch_seen [longint];
  logic [127:0] watch_expected [longint];

  always @(posedge core_clk) begin : monitor
    longint observed;
    longint watch_key;
    expected_word_t head;
    observed = cycle;
    if (!monitor_quiet) begin

      // Pass over optional words whose time has gone, and report missing ones
      while (expected.size() > 0 && output_latency >= 0 && expected[0].base_cycle + output_latency < observed) begin
        if (!expected[0].optional) begin
          fail($sformatf("missing word: antenna %0d numerology %0d of period %0d", expected[0].antenna,
                         expected[0].numerology, expected[0].period));
        end
        void'(expected.pop_front());
      end

      // Compare a valid word
      if (ifft_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected word: antenna %0d numerology %0d", ifft_antenna, ifft_numerology));
        end else begin
          if (output_latency < 0) begin
            output_latency = observed - expected[0].base_cycle;
            $display("[%0d] output latency after the slot: %0d cycles", cycle, output_latency);
          end
          head = expected[0];
          if (head.base_cycle + output_latency > observed) begin
            fail($sformatf("word early or unexpected: antenna %0d numerology %0d, next expected antenna %0d numerology %0d in %0d cycles",
                           ifft_antenna, ifft_numerology, head.antenna, head.numerology, head.base_cycle + output_latency - observed));
          end else begin
            void'(expected.pop_front());
            watch_key = tb_watch::key_of(head.period, int'(head.antenna), int'(head.numerology), head.grid_word);
            if (watch_keys.exists(watch_key)) begin
              watch_seen[watch_key] = ifft_data;
              watch_expected[watch_key] = head.data;
            end
            if (ifft_antenna !== head.antenna || ifft_numerology !== head.numerology || ifft_first !== head.first) begin
              fail($sformatf("word fields: antenna %0d numerology %0d first %0d, expected %0d %0d %0d (period %0d)",
                             ifft_antenna, ifft_numerology, ifft_first, head.antenna, head.numerology, head.first, head.period));
            end else if (head.either && ifft_data === '0) begin
              either_zero[int'(head.antenna) / 8]++;
              $display("[%0d] undecided word of antenna %0d numerology %0d grid word %0d, %0d cycles of margin: zeros",
                       cycle, head.antenna, head.numerology, head.grid_word, head.late_margin);
            end else if (head.either && ifft_data === head.data) begin
              $display("[%0d] undecided word of antenna %0d numerology %0d grid word %0d, %0d cycles of margin: data",
                       cycle, head.antenna, head.numerology, head.grid_word, head.late_margin);
            end else if (head.data_care && ifft_data !== head.data) begin
              fail($sformatf("data of antenna %0d numerology %0d period %0d: %h, expected %h",
                             head.antenna, head.numerology, head.period, ifft_data, head.data));
            end
            if (head.period != last_period_seen) begin
              last_period_seen = head.period;
              if (observed - plan.strobe_cycle[head.period] > release_worst) begin
                release_worst = int'(observed - plan.strobe_cycle[head.period]);
              end
            end
            if (head.last) begin
              last_word_cycle[head.period * 2 + int'(head.numerology)] = observed;
            end
          end
        end
      end else if (ifft_valid !== 1'b0 && core_rst_n === 1'b1 && cycle > 100) begin
        fail("ifft_valid is unknown");
      end
    end
  end

  // Lane senders
  block_q_t sending [4];
  logic [57:0] scrambler [4];
  int frame_next [4];
  bit force_next [4];
  event frame_started [4];
  event frame_idle [4];
  tb_frame current_frame [4];
  bit frame_open [4];
  longint burst_res [4];
  longint burst_edges [4];
  longint run_res [4];
  longint run_start_edge [4];
  int run_frames [4];
  longint rx_edge [4];
  longint previous_end_edge [4];
  int late_starts;
  bit trace_frames;
  transit_word_t frame_words [4][$];
  int frame_block [4];
  int frame_block_of [4][$];

  for (genvar lane = 0; lane < 4; lane++) begin : sender
    always @(posedge rx_clk[lane]) begin
      logic [65:0] block;
      logic [57:0] state;
      tb_frame frame;
      rx_edge[lane]++;

      // Start the next frame when its time has come
      if (sending[lane].size() == 0 && plan_active && frame_next[lane] < plan.frames[lane].size()) begin
        frame = plan.frames[lane][frame_next[lane]];
        if (frame.start_cycle <= cycle + START_TOLERANCE || force_next[lane]) begin
          frame_next[lane]++;
          current_frame[lane] = frame;
          frame_open[lane] = 1'b1;
          if (trace_frames) begin
            $display("[%0d] lane %0d sends frame %0d (antenna %0d numerology %0d symbol %0d PRB %0d, planned %0d%s)",
                     cycle, lane, frame_next[lane] - 1, frame.antenna, frame.target.numerology, frame.target.index,
                     frame.start_prb, frame.start_cycle, force_next[lane] ? ", forced" : "");
          end
          sending[lane] = frame.blocks;
          sending[lane].push_back(idle_block());
          note_frame_words(lane, frame);
          if (cycle > frame.start_cycle + 60 && !frame.timed) begin
            late_starts++;
          end

          // Collect line-rate bursts for the throughput figure
          if (previous_end_edge[lane] == rx_edge[lane]) begin
            run_res[lane] += frame.res;
            run_frames[lane]++;
          end else begin
            if (run_frames[lane] > 1) begin
              burst_res[lane] += run_res[lane];
              burst_edges[lane] += previous_end_edge[lane] - run_start_edge[lane];
            end
            run_res[lane] = frame.res;
            run_frames[lane] = 1;
            run_start_edge[lane] = rx_edge[lane];
          end
          previous_end_edge[lane] = rx_edge[lane] + sending[lane].size();
          force_next[lane] = 1'b0;
          -> frame_started[lane];
        end
      end

      // Send one scrambled block
      block = sending[lane].size() > 0 ? sending[lane].pop_front() : idle_block();
      if (sending[lane].size() == 0 && frame_open[lane]) begin
        frame_open[lane] = 1'b0;
        -> frame_idle[lane];
      end
      state = scrambler[lane];
      rx_data[lane] <= {scramble(state, block[65:2]), block[1:0]};
      scrambler[lane] = state;

      // Note the words whose last byte this block carries
      while (frame_words[lane].size() > 0 && frame_block_of[lane][0] == frame_block[lane]) begin
        transit_word_t entry;
        entry = frame_words[lane].pop_front();
        void'(frame_block_of[lane].pop_front());
        entry.arrival = cycle;
        transit_arrived[lane].push_back(entry);
      end
      frame_block[lane]++;
    end
  end

  // List the words of a frame that starts on a lane, with the block that carries each word's last byte
  // Block 0 holds the preamble, so byte k of the frame is in block 1 + k / 8.
  function automatic void note_frame_words(input int lane, input tb_frame frame);
    transit_word_t entry;
    int width;
    int last_byte;
    frame_words[lane] = {};
    frame_block_of[lane] = {};
    frame_block[lane] = 0;
    if (!transit_active) begin
      return;
    end
    width = plan.lane_width(lane, frame.target.numerology);
    for (int prb = 0; prb < frame.res / 12; prb++) begin
      for (int k = 0; k < 3; k++) begin
        last_byte = (plan.vlan ? 36 : 32) + prb * (1 + 3 * width) + (k + 1) * width;
        entry.antenna = frame.antenna;
        entry.numerology = frame.target.numerology;
        entry.symbol = frame.target.index;
        entry.word = 3 * (frame.start_prb + prb) + k;
        frame_words[lane].push_back(entry);
        frame_block_of[lane].push_back(1 + last_byte / 8);
      end
    end
  endfunction

  // Close the throughput figure
  task automatic close_bursts();
    real lowest;
    real figure;
    bit any;
    any = 0;
    lowest = 1.0e9;
    for (int lane = 0; lane < 4; lane++) begin
      if (run_frames[lane] > 1) begin
        burst_res[lane] += run_res[lane];
        burst_edges[lane] += previous_end_edge[lane] - run_start_edge[lane];
        run_frames[lane] = 0;
      end
      if (burst_edges[lane] > 0) begin
        figure = real'(burst_res[lane]) / (real'(burst_edges[lane]) * RX_PERIOD_NS / (1.0 + lane_ppm[lane] * 1.0e-6) / core_period_ns);
        $display("lane %0d: %0d REs in bursts over %0d blocks, %0.3f REs per core cycle", lane, burst_res[lane], burst_edges[lane], figure);
        if (figure < lowest) begin
          lowest = figure;
        end
        any = 1;
      end
    end
    burst_figure = any ? lowest : 0.0;
  endtask

  // Reset everything at the start
  task automatic reset_all();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    rx_rst_n = 4'b0000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    sym_strobe = 1'b0;
    sym_index = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_data[lane] = idle_block();
      scrambler[lane] = 58'h0;
    end
    clocks_running = 1'b1;
    #40.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    rx_rst_n = 4'b1111;
    forget_settings();
    repeat (16) @(posedge core_clk);
  endtask

  // Program the read-out and the lane maps of a plan, read-out disabled; registers that hold the value are skipped
  task automatic program_plan(tb_plan p);
    apb_setting(ADDRESS_CONTROL, 32'd0);
    apb_setting(ADDRESS_FFT_SIZE, 32'(p.fft_log2));
    apb_setting(ADDRESS_ROUND_PERIOD, 32'(p.round_period));
    for (int n = 0; n < 2; n++) begin
      apb_setting(ADDRESS_PART_FIRST_BIN[n], 32'(p.first_bin[n]));
      apb_setting(ADDRESS_PART_NUM_PRB[n], 32'(p.num_prb[n]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 16; k++) begin
        apb_setting(lane_address(lane, k), p.map[lane][k]);
      end
    end
  endtask

  // Wait until a core cycle
  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  // Take the map with a strobe of sym_index 0 while the read-out is stopped, then start it
  task automatic apply_and_enable();
    manual_index = 5'd0;
    manual_strobe = 1'b1;
    repeat (12) @(posedge core_clk);
    apb_setting(ADDRESS_CONTROL, 32'd1);
  endtask

  // Program a plan, start the read-out, and lay out its strobes and frames from now on
  task automatic prepare_plan(tb_plan p);
    p.limit_map();
    program_plan(p);
    apply_and_enable();
    p.origin = cycle + 20;
    p.build_strobes();
    p.build_frames(core_period_ns);
  endtask

  // Schedule the frames, run the lane model and start driving the plan
  task automatic launch_plan(tb_plan p, input longint skew_budget);
    p.schedule(skew_budget);
    p.check_schedule(skew_budget);
    p.retag_for_map_changes();
    p.run_model(core_period_ns);
    if (p.failure != "") begin
      fail({"plan: ", p.failure});
    end
    if ($test$plusargs("show_plan")) begin
      foreach (p.strobe_cycle[k]) begin
        $display("strobe %0d at %0d, sym_index %0d", k, p.strobe_cycle[k], p.strobe_index[k]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        foreach (p.frames[lane][f]) begin
          $display("lane %0d frame %0d: antenna %0d numerology %0d symbol %0d PRB %0d, window %0d..%0d, start %0d, %0d cycles%s",
                   lane, f, p.frames[lane][f].antenna, p.frames[lane][f].target.numerology, p.frames[lane][f].target.index,
                   p.frames[lane][f].start_prb, p.frames[lane][f].release_cycle, p.frames[lane][f].deadline_cycle,
                   p.frames[lane][f].start_cycle, p.frames[lane][f].duration, p.frames[lane][f].timed ? ", timed" : "");
        end
      end
    end
    watch_keys.delete();
    watch_seen.delete();
    watch_expected.delete();
    foreach (p.watches[w]) begin
      watch_keys[tb_watch::key_of(p.watches[w].period, p.watches[w].antenna, p.watches[w].numerology, p.watches[w].grid_word)] = 1;
    end
    plan = p;
    strobe_next = 0;
    for (int lane = 0; lane < 4; lane++) begin
      frame_next[lane] = 0;
    end
    last_period_seen = -1;
    output_latency = -1;
    either_zero = '{0, 0, 0, 0};
    watchdog_cycle = p.check_end() + 3 * p.strobe_gap(1) + 20000;
    monitor_quiet = 1'b0;
    plan_active = 1'b1;
  endtask

  // Wait until every frame of the plan has been sent and its words have reached the banks
  task automatic settle_traffic(tb_plan p);
    wait_cycle(p.traffic_end());
  endtask

  // Wait until the last checked read, then stop checking the stream
  task automatic finish_plan(tb_plan p);
    longint end_cycle;
    end_cycle = p.check_end() + 60;
    if (end_cycle < p.traffic_end() - TRANSIT_SETTLE + 20) begin
      end_cycle = p.traffic_end() - TRANSIT_SETTLE + 20;
    end
    wait_cycle(end_cycle);
    monitor_quiet = 1'b1;
    plan_active = 1'b0;
    while (expected.size() > 0 && expected[0].base_cycle + output_latency < cycle - 2) begin
      if (!expected[0].optional) begin
        fail($sformatf("word never came: antenna %0d numerology %0d of period %0d", expected[0].antenna,
                       expected[0].numerology, expected[0].period));
      end
      void'(expected.pop_front());
    end
    expected = {};
    if (output_latency < 0) begin
      fail("the read-out sent no word");
    end
    $display("[%0d] stream checked up to the last written part word", cycle);
  endtask

  // Check the drop and strobe counters against the model; they are final once the traffic has settled
  logic [31:0] read_out_of_part;
  logic [31:0] read_outside;
  logic [31:0] read_slot_full;

  task automatic check_drops(tb_plan p, input longint early_strobes, input bit check_outside);
    check_window_drops(p, check_outside);
    check_strobes(p, early_strobes);
  endtask

  // Check the three drop counters
  task automatic check_window_drops(tb_plan p, input bit check_outside);
    apb_expect("DROP_OUT_OF_PART", ADDRESS_DROP_OUT_OF_PART, p.drop_out_of_part);
    read_out_of_part = last_read;
    apb_expect("DROP_OUTSIDE_WINDOW", ADDRESS_DROP_OUTSIDE_WINDOW, check_outside ? p.drop_outside : -1);
    read_outside = last_read;
    apb_expect("DROP_SLOT_FULL", ADDRESS_DROP_SLOT_FULL, p.drop_slot_full);
    read_slot_full = last_read;
  endtask

  // Check the strobe counters once the last strobe has come
  task automatic check_strobes(tb_plan p, input longint early_strobes);
    wait_cycle(p.strobe_cycle[p.strobe_cycle.size() - 1] + 20);
    apb_expect("EARLY_STROBE", ADDRESS_EARLY_STROBE, early_strobes);
    apb_expect("RELEASE_COUNT", ADDRESS_RELEASE_COUNT, p.strobe_cycle.size());
  endtask

  // Check the underrun count; reads that go on during the access widen the expected range
  task automatic check_underrun(tb_plan p);
    logic [31:0] data;
    longint start;
    int low;
    int high;
    start = cycle;
    apb_read(ADDRESS_UNDERRUN, data);
    low = p.underruns_until(start - UNDERRUN_LAG, 0);
    high = p.underruns_until(cycle, 1);
    if (low == high) begin
      $display("[%0d] UNDERRUN = %0d", cycle, data);
    end else begin
      $display("[%0d] UNDERRUN = %0d, the model gives %0d to %0d during the read", cycle, data, low, high);
    end
    if (data < 32'(low) || data > 32'(high)) begin
      fail($sformatf("UNDERRUN reads %0d, expected %0d to %0d", data, low, high));
    end
  endtask

  // Check a lane's frame count and its elastic buffer
  task automatic check_lane_summary(tb_plan p, input int lane);
    logic [31:0] high_water;
    apb_expect($sformatf("lane %0d FRAMES", lane), lane_address(lane, LANE_FRAMES), p.counts[lane].frames);
    apb_expect($sformatf("lane %0d EB_OVERFLOWS", lane), lane_address(lane, LANE_EB_OVERFLOWS), 0);
    apb_read(lane_address(lane, LANE_EB_HIGH_WATER), high_water);
    $display("[%0d] lane %0d EB_HIGH_WATER = %0d", cycle, lane, high_water);
    if (high_water >= 32'(gc_pkg::EB_DEPTH) || high_water == 0) begin
      fail($sformatf("lane %0d elastic buffer high-water mark %0d is out of range", lane, high_water));
    end
  endtask

  // Print one lane's line of the acceptance report and check its counters
  // Words are those the lane writes, and drops those the model loses plus the late words read as zeros. The least
  // margin is the shortest time from a word's last block on the link to its antenna's block, which the envelope holds
  // to 100 cycles or more.
  task automatic lane_report(tb_plan p, input int lane);
    logic [31:0] sections;
    logic [31:0] overflows;
    logic [31:0] high_water;
    string fill_low;
    apb_read(lane_address(lane, LANE_SECTIONS), sections);
    apb_read(lane_address(lane, LANE_EB_OVERFLOWS), overflows);
    apb_read(lane_address(lane, LANE_EB_HIGH_WATER), high_water);
    fill_low = "(low end not probed)";
    if (probe_seen[lane]) begin
      fill_low = $sformatf("%0d", probe_fill_min[lane]);
      if (32'(probe_fill_max[lane]) != high_water) begin
        fail($sformatf("lane %0d EB_HIGH_WATER reads %0d, the fill probe saw %0d", lane, high_water,
                       probe_fill_max[lane]));
      end
    end
    $display("SUMMARY lane %0d: ppm %0.0f, skew %0d cycles (%0.0f ns), sections %0d, words %0d, drops %0d, overflows %0d, elastic buffer fill %s to %0d, least margin %0d cycles",
             lane, p.ppm[lane], p.skew[lane], real'(p.skew[lane]) * core_period_ns, sections, p.lane_words[lane],
             p.lane_drops[lane] + either_zero[lane], overflows, fill_low, high_water, p.lane_margin[lane]);
    if (sections != 32'(p.counts[lane].sections)) begin
      fail($sformatf("lane %0d SECTIONS reads %0d, the model gives %0d", lane, sections, p.counts[lane].sections));
    end
    if (overflows != 0) begin
      fail($sformatf("lane %0d elastic buffer overflowed %0d times", lane, overflows));
    end
    if (high_water >= 32'(gc_pkg::EB_DEPTH) || high_water == 0) begin
      fail($sformatf("lane %0d elastic buffer high-water mark %0d is out of range", lane, high_water));
    end
  endtask

  // Check one lane counter against the model
  task automatic check_lane_counter(input int lane, input int register, input string name, input longint expected_value);
    apb_expect($sformatf("lane %0d %s", lane, name), lane_address(lane, register), expected_value);
  endtask

  // Report a directed case: its watched grid words against the model, and what the test checked besides
  task automatic report_case(input string name, input string text, input bit other_checks);
    bit good;
    longint key;
    int words;
    good = other_checks;
    words = 0;
    foreach (plan.watches[w]) begin
      if (plan.watches[w].name != name) begin
        continue;
      end
      key = tb_watch::key_of(plan.watches[w].period, plan.watches[w].antenna, plan.watches[w].numerology, plan.watches[w].grid_word);
      words++;
      if (!watch_seen.exists(key)) begin
        fail($sformatf("case %s: grid word %0d of antenna %0d numerology %0d in period %0d was not sent", name,
                       plan.watches[w].grid_word, plan.watches[w].antenna, plan.watches[w].numerology, plan.watches[w].period));
        good = 0;
      end else begin
        if (watch_seen[key] !== watch_expected[key]) begin
          good = 0;
        end
        if (plan.watches[w].content == WATCH_ZERO && watch_expected[key] != '0) begin
          fail($sformatf("case %s: the model holds data in grid word %0d of antenna %0d, so the case did not arise", name,
                         plan.watches[w].grid_word, plan.watches[w].antenna));
          good = 0;
        end
        if (plan.watches[w].content == WATCH_DATA && watch_expected[key] == '0) begin
          fail($sformatf("case %s: the model holds no data in grid word %0d of antenna %0d, so the case did not arise", name,
                         plan.watches[w].grid_word, plan.watches[w].antenna));
          good = 0;
        end
      end
    end
    if (!good && errors == 0) begin
      fail($sformatf("case %s failed", name));
    end
    if (words > 0) begin
      $display("case %s: %s (%0d grid words watched) %s", name, text, words, good ? "checked" : "FAILED");
    end else begin
      $display("case %s: %s %s", name, text, good ? "checked" : "FAILED");
    end
  endtask

  // Plan of a light load on a few lanes and antennas, at a fast round pace
  function automatic tb_plan light_plan(input logic [3:0] lanes, input logic [7:0] antennas);
    tb_plan p;
    p = new();
    p.lane_mask = lanes;
    p.antenna_mask = antennas;
    p.num_prb = '{8, 4};
    p.first_bin = '{32, 8};
    p.section_prbs = '{4, 4};
    p.iq_width = '{9, 8};
    p.preroll = 400;
    p.round_period = 1540;
    return p;
  endfunction

  // Workload: four aligned lanes in line-rate bursts of 16-PRB sections at 6-bit mantissas
  task automatic test_workload();
    tb_plan p;
    p = new();
    p.strobe_count = 1;
    p.num_prb = '{32, 32};
    p.first_bin = '{120, 4};
    p.section_prbs = '{16, 16};
    p.iq_width = '{6, 6};
    p.compress = 1;
    p.preroll = 800;

    // Where the lane keeps up with the link, lane 0 sends its 15 kHz sections with 4-bit mantissas, so its decompressor
    // runs near W REs a cycle in their bursts and its write queue backs up behind the landing FIFO's credits while a
    // bank is read; the other lanes' 6-bit mantissas set the throughput figure, the lowest lane's
    if (LANE_WAIT == 0) begin
      p.lane_width_override[1] = 4;
    end

    // A lane slower than the line rate takes sections of 8 PRBs, which fit their windows behind
    // the other antennas' sections, and the 15 kHz part is sent ahead for longer
    if (LANE_WAIT > 0) begin
      p.section_prbs = '{8, 8};
      p.preroll = 800 + LANE_WAIT;
    end
    prepare_plan(p);
    launch_plan(p, 0);
    settle_traffic(p);
    check_drops(p, 0, 1);
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_summary(p, lane);
    end
    finish_plan(p);
    check_underrun(p);
    close_bursts();
    $display("FIGURE burst_re_per_cycle %0.3f", burst_figure);

    // Hold the throughput goal where the lane keeps up with the line rate
    if (LANE_WAIT == 0 && burst_figure < 2.2) begin
      fail($sformatf("line-rate bursts offer %0.3f REs per core cycle, below 2.2", burst_figure));
    end
  endtask

  // Acceptance: lanes at -100, -40, +40 and +100 ppm and 2 us of skew, inside the arrival envelope
  // Every lane sends 1-PRB 30 kHz sections of all eight antennas and 8-PRB 15 kHz sections, in groups of eight
  // antennas in antenna order, groups earliest first. Lane 3 gets late_skew cycles more than the envelope allows.
  // The 30 kHz part has 90 words, so words 64 and up wait for their antenna's block to free the slot, as in a
  // long symbol, and FFT 1,024 holds it.
  task automatic run_acceptance(input longint late_skew, output tb_plan p, input int first_bin_30k = 264,
                                input int round_period = 1644, input int first_bin_15k = 104);
    longint skew_budget;
    p = new();
    p.strobe_count = 1;
    p.fft_log2 = 10;
    p.round_period = round_period;
    p.num_prb = '{30, 8};
    p.first_bin = '{first_bin_30k, first_bin_15k};
    p.section_prbs = '{1, 8};
    p.iq_width = '{6, 12};
    p.preroll = 3900;
    p.ppm = lane_ppm;
    skew_budget = longint'(2000.0 / core_period_ns);
    for (int lane = 0; lane < 4; lane++) begin
      p.skew[lane] = skew_budget * lane / 3;
    end
    p.skew[3] += late_skew;
    $display("lane skews %0d %0d %0d %0d core cycles", p.skew[0], p.skew[1], p.skew[2], p.skew[3]);
    prepare_plan(p);
    if (late_skew > 0) begin
      foreach (p.frames[3][f]) begin
        p.frames[3][f].late = 1;
      end
    end
    clear_fill();
    clear_transit();
    transit_active = late_skew == 0;
    launch_plan(p, skew_budget);
    probe_active = 1'b1;
    settle_traffic(p);
    finish_plan(p);
    probe_active = 1'b0;
    transit_active = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_report(p, lane);
    end
  endtask

  // Longest transit of each lane over the acceptance phases
  int transit_longest [4];
  int transit_count [4];

  // Take the transits of a phase, where every word that a lane sent must have been checked in order
  task automatic take_transits(input string phase);
    int transit;
    int phase_longest [4];
    if (!transit_bound) begin
      $display("%s: transit not measured, the bench has no landing FIFO probe", phase);
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      phase_longest[lane] = -1;
      if (transit_arrived[lane].size() != 0 || transit_checked[lane].size() == 0) begin
        fail($sformatf("%s: lane %0d has %0d words checked and %0d arrived but never checked", phase, lane,
                       transit_checked[lane].size(), transit_arrived[lane].size()));
      end
      foreach (transit_checked[lane][k]) begin
        transit = int'(transit_checked[lane][k].check - transit_checked[lane][k].arrival);
        if (transit > phase_longest[lane]) begin
          phase_longest[lane] = transit;
        end
      end
      if (phase_longest[lane] > transit_longest[lane]) begin
        transit_longest[lane] = phase_longest[lane];
      end
      transit_count[lane] += transit_checked[lane].size();
    end
    if (transit_mismatches != 0) begin
      fail($sformatf("%s: %0d landing FIFO checks do not match the words in the order the lanes sent them", phase,
                     transit_mismatches));
    end
    $display("%s: longest transit from a word's last block to its landing FIFO check: %0d %0d %0d %0d cycles on lanes 0 to 3",
             phase, phase_longest[0], phase_longest[1], phase_longest[2], phase_longest[3]);
  endtask

  // Print the longest transits against the allowance and check them
  task automatic report_transits();
    int limit;
    int longest;
    if (!$value$plusargs("transit_limit=%d", limit)) begin
      limit = LATENCY_MARGIN;
    end
    if (!transit_bound) begin
      $display("transit not measured, the bench has no landing FIFO probe");
      return;
    end
    longest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      $display("FIGURE transit_lane%0d_cycles %0d", lane, transit_longest[lane]);
      if (transit_longest[lane] > longest) begin
        longest = transit_longest[lane];
      end
    end
    $display("longest transit %0d cycles over %0d words, %0d below the %0d-cycle allowance", longest,
             transit_count[0] + transit_count[1] + transit_count[2] + transit_count[3], limit - longest, limit);
    if (longest > limit) begin
      fail($sformatf("a word took %0d cycles from its last block to its landing FIFO check, above %0d", longest, limit));
    end
  endtask

  task automatic test_acceptance();
    tb_plan p;
    int start_errors;
    start_errors = errors;
    transit_longest = '{-1, -1, -1, -1};
    transit_count = '{0, 0, 0, 0};
    run_acceptance(0, p);
    take_transits("aligned part");
    for (int lane = 0; lane < 4; lane++) begin
      if (p.lane_margin[lane] < LATENCY_MARGIN) begin
        fail($sformatf("lane %0d sends a word %0d cycles before its block, inside the transit allowance", lane,
                       p.lane_margin[lane]));
      end
    end
    check_drops(p, 0, 1);
    check_underrun(p);
    report_case("SR2", "1-PRB 30 kHz sections of a 30-PRB part and 8-PRB 15 kHz sections, all eight antennas of every lane under 2 us of skew, bit-exact with no drop",
                errors == start_errors && p.drop_outside == 0 && p.drop_slot_full == 0 && p.drop_out_of_part == 0);

    // Move the 30 kHz part off a multiple of four bins, from a fresh reset
    reset_all();
    test_realigned();
    report_transits();

    // Break the envelope in the same run, from a fresh reset
    reset_all();
    test_envelope_break();
  endtask

  // Realigned part: the acceptance traffic with the 30 kHz part at bin 11 (q = 2, m = 3), in rounds of 3,200 cycles
  // At m = 3 each part word puts three of its REs into the next grid word, so every even grid word takes all three
  // REs that the line keeps. A word that an odd grid word reads first is read from its bank once, and its slot
  // is free a round earlier than before. The last word of each odd PRB from 21 on takes such a slot, so the plan
  // sends those sections right after the odd grid word's read. A round is longer than 2 us of skew and a group, so
  // every lane's such words are checked before the next round's even read, which freed the slot before.
  // The stream check ends with the part's last read, so the part sits as low as the silent grid words allow and the
  // 15 kHz part at bin 8 is read out before it. The two parts go to separate grids, so their bins may overlap.
  // The round is held to 3,200 cycles by two bounds. Lane 3 checks its last such word 171 cycles before the next
  // round's even read, and at 3,100 cycles the lanes can no longer send part word 0 to 2 of every antenna between
  // the release and round 1 with 2 us of skew.
  task automatic test_realigned();
    tb_plan p;
    tb_symbol symbol;
    int start_errors;
    int round_period;
    int early [4];
    longint closest [4];
    int antenna;
    int previous;
    longint old_open;
    longint new_open;
    transit_word_t entry;
    start_errors = errors;
    if (!$value$plusargs("realigned_round=%d", round_period)) begin
      round_period = REALIGNED_ROUND;
    end
    run_acceptance(0, p, REALIGNED_BIN, round_period, REALIGNED_BIN_15K);
    take_transits("realigned part");
    for (int lane = 0; lane < 4; lane++) begin
      if (p.lane_margin[lane] < LATENCY_MARGIN) begin
        fail($sformatf("lane %0d sends a word %0d cycles before its block, inside the transit allowance", lane,
                       p.lane_margin[lane]));
      end
    end
    check_drops(p, 0, 1);
    check_underrun(p);

    // Count the words checked where the window was closed before, and none before the window opens now
    symbol = p.symbols[0][0];
    for (int lane = 0; lane < 4; lane++) begin
      early[lane] = 0;
      closest[lane] = FAR_CYCLES;
      foreach (transit_checked[lane][k]) begin
        entry = transit_checked[lane][k];
        if (entry.numerology != 0 || entry.word < WINDOW_WORDS) begin
          continue;
        end
        antenna = 8 * lane + entry.antenna;
        previous = entry.word - WINDOW_WORDS;
        old_open = p.round_start_cycle(symbol, last_use(previous, symbol.first_bin), antenna) + 2;
        new_open = p.round_start_cycle(symbol, last_bank_read(previous, symbol.first_bin, 0), antenna) + 4;
        if (entry.check < new_open) begin
          fail($sformatf("lane %0d antenna %0d word %0d checked in cycle %0d, before its window opens in %0d", lane,
                         entry.antenna, entry.word, entry.check, new_open));
        end
        if (entry.check < old_open) begin
          early[lane]++;
          if (old_open - entry.check < closest[lane]) begin
            closest[lane] = old_open - entry.check;
          end
        end
      end
    end
    $display("words checked after the odd grid word's read and before the next round's even read: %0d %0d %0d %0d on lanes 0 to 3",
             early[0], early[1], early[2], early[3]);
    $display("least lead of such a check over the next round's even read: %0d %0d %0d %0d cycles on lanes 0 to 3",
             closest[0], closest[1], closest[2], closest[3]);
    if (transit_bound && (early[0] == 0 || early[1] == 0 || early[2] == 0 || early[3] == 0)) begin
      fail("a lane sent no word where the window of a part word read twice from its bank was closed");
    end
    report_case("SR2r", "the same traffic with the 30 kHz part at bin 11, words sent right after the odd grid word's read, bit-exact with no drop",
                errors == start_errors && p.drop_outside == 0 && p.drop_slot_full == 0 && p.drop_out_of_part == 0);
  endtask

  // Envelope break: lane 3 sends the acceptance traffic 400 cycles later than 2 us of skew, which leaves its least
  // margin 344 cycles short of the envelope's 100. The model loses each word whose margin is clearly too short and
  // keeps each whose margin is clearly long enough. The few between may go either way, and every one read as zeros
  // must be a counted drop and underrun.
  task automatic test_envelope_break();
    tb_plan p;
    int start_errors;
    int zeros;
    int late_skew;
    logic [31:0] data;
    start_errors = errors;
    if (!$value$plusargs("late_skew=%d", late_skew)) begin
      late_skew = LATE_SKEW;
    end
    run_acceptance(late_skew, p);
    zeros = either_zero[0] + either_zero[1] + either_zero[2] + either_zero[3];
    $display("lane 3 sends %0d words %0d cycles past 2 us of skew: %0d lost surely, %0d of %0d undecided words read as zeros",
             p.lane_words[3], late_skew, p.lane_drops[3], zeros, p.lane_unsure[3]);
    check_window_drops(p, 0);
    if (read_outside != 32'(p.drop_outside + zeros)) begin
      fail($sformatf("DROP_OUTSIDE_WINDOW reads %0d, while %0d words were lost surely and %0d more read as zeros",
                     read_outside, p.drop_outside, zeros));
    end
    check_strobes(p, 0);
    apb_read(ADDRESS_UNDERRUN, data);
    if (data != 32'(p.underruns_until(cycle, 0) + zeros)) begin
      fail($sformatf("UNDERRUN reads %0d, the model gives %0d and %0d undecided words read as zeros", data,
                     p.underruns_until(cycle, 0), zeros));
    end
    if (p.lane_drops[3] == 0 || p.lane_drops[0] + p.lane_drops[1] + p.lane_drops[2] != 0) begin
      fail($sformatf("the break loses %0d words on lane 3 and %0d on the others", p.lane_drops[3],
                     p.lane_drops[0] + p.lane_drops[1] + p.lane_drops[2]));
    end
    report_case("SR2b", "lane 3 past the envelope: its lost words are counted as drops and read as zeros, every other word bit-exact",
                errors == start_errors);
  endtask

  // Core reset alone in mid-traffic, then a register read and a strobe in the first cycle after it
  task automatic test_reset_core();
    tb_plan p;
    tb_frame overflow;
    logic [31:0] data;
    p = light_plan(4'b0001, 8'h20);
    p.strobe_count = 1;
    prepare_plan(p);
    launch_plan(p, 0);
    wait_cycle(p.strobe_cycle[0] + 6);
    @(frame_started[0]);
    repeat (4) @(posedge rx_clk[0]);

    // Stop sending new frames; the one on the link runs out during the reset
    plan_active = 1'b0;
    monitor_quiet = 1'b1;
    expected = {};
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #200.0;
    @(negedge pclk);
    #2.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    forget_settings();
    manual_index = 5'd3;
    manual_strobe = 1'b1;
    read_at_release("the core reset", ADDRESS_ID, DESIGN_ID);
    repeat (40) @(posedge core_clk);
    monitor_quiet = 1'b0;
    apb_expect("RELEASE_COUNT after the core reset", ADDRESS_RELEASE_COUNT, 0);
    apb_expect("UNDERRUN after the core reset", ADDRESS_UNDERRUN, 0);
    apb_expect("lane 0 FRAMES after the core reset", lane_address(0, LANE_FRAMES), 0);

    // Program again and check a whole symbol
    p = light_plan(4'b0001, 8'h20);
    p.strobe_count = 1;
    prepare_plan(p);

    // Then overflow the elastic buffer with a 230-PRB section of 1-bit mantissas past the part's end; where it breaks off is free
    overflow = p.add_timed_section(0, 5, p.symbols[0][0], 100, 230, 1, p.strobe_cycle[0] + 700, core_period_ns);
    overflow.unmodeled = 1;
    launch_plan(p, 0);
    settle_traffic(p);
    apb_read(ADDRESS_DROP_OUT_OF_PART, data);
    $display("[%0d] DROP_OUT_OF_PART = %0d", cycle, data);
    if (data < 32'(p.drop_out_of_part + 1) || data > 32'(p.drop_out_of_part + 3 * 230)) begin
      fail($sformatf("DROP_OUT_OF_PART reads %0d, expected %0d plus the words of the overflowing section", data, p.drop_out_of_part));
    end
    apb_expect("DROP_OUTSIDE_WINDOW", ADDRESS_DROP_OUTSIDE_WINDOW, p.drop_outside);
    apb_expect("DROP_SLOT_FULL", ADDRESS_DROP_SLOT_FULL, p.drop_slot_full);
    check_lane_counter(0, LANE_FRAMES, "FRAMES", p.counts[0].frames + 1);
    check_lane_counter(0, LANE_SECTIONS, "SECTIONS", p.counts[0].sections + 1);
    check_lane_counter(0, LANE_ABORTED_FRAMES, "ABORTED_FRAMES", p.counts[0].aborted_frames + 1);
    apb_read(lane_address(0, LANE_EB_OVERFLOWS), data);
    $display("[%0d] lane 0 EB_OVERFLOWS = %0d", cycle, data);
    if (data == 0 || data > 32'(overflow.blocks.size())) begin
      fail($sformatf("lane 0 EB_OVERFLOWS reads %0d after the overflowing section", data));
    end
    apb_read(lane_address(0, LANE_EB_HIGH_WATER), data);
    $display("[%0d] lane 0 EB_HIGH_WATER = %0d", cycle, data);
    if (data < 32'(gc_pkg::EB_DEPTH / 2) || data >= 32'(gc_pkg::EB_DEPTH)) begin
      fail($sformatf("lane 0 elastic buffer high-water mark %0d after the overflow", data));
    end
    finish_plan(p);
    check_strobes(p, 0);
    check_underrun(p);
  endtask

  // Read a register with its setup phase at the first pclk edge after a reset pin rises
  // The port takes the access phase only from the third edge on, so a port that leaves reset one edge early
  // answers one cycle early. Call it in the same time step as the release.
  localparam int RELEASE_READY_EDGE = 7;

  task automatic read_at_release(input string reset_name, input logic [15:0] address, input logic [31:0] expected_value);
    int edges;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    apb_pwdata = '0;
    edges = 0;
    do begin
      @(posedge pclk);
      edges++;
      apb_penable <= 1'b1;
      @(negedge pclk);
    end while (apb_pready !== 1'b1 && edges < 2000);
    $display("[%0d] read of %h in the first cycle after %s: apb_pready after pclk edge %0d, data %h", cycle, address,
             reset_name, edges, apb_prdata);
    if (edges != RELEASE_READY_EDGE) begin
      fail($sformatf("read in the first cycle after %s completes at pclk edge %0d, expected %0d", reset_name, edges,
                     RELEASE_READY_EDGE));
    end
    if (apb_prdata !== expected_value || apb_pslverr !== 1'b0) begin
      fail($sformatf("read in the first cycle after %s gives %h (pslverr %b), expected %h", reset_name, apb_prdata,
                     apb_pslverr, expected_value));
    end
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_done_time = $realtime;
  endtask

  // Reset of each lane's link alone in mid-frame, one lane after the other; the next frame starts in the first cycle after it
  tb_frame reset_victim [4];
  tb_frame reset_follower [4];

  task automatic reset_link_during(input int lane);
    do begin
      @(frame_started[lane]);
    end while (current_frame[lane] != reset_victim[lane]);
    repeat (6) @(posedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b0;
    @(frame_idle[lane]);
    force_next[lane] = 1'b1;
    @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic test_reset_rx();
    tb_plan p;
    p = light_plan(4'b1111, 8'h01);
    p.strobe_count = 1;
    p.first_bin = '{96, 16};
    p.width_step = '{3, 5};
    for (int lane = 0; lane < 4; lane++) begin
      p.skew[lane] = 160 * lane;
    end
    prepare_plan(p);
    p.schedule(480);

    // Cut each lane's first frame after the release and force the next; words of frames near them are not checked
    for (int lane = 0; lane < 4; lane++) begin
      reset_victim[lane] = null;
      foreach (p.frames[lane][f]) begin
        if (reset_victim[lane] == null && p.frames[lane][f].start_cycle > p.strobe_cycle[0] && f + 1 < p.frames[lane].size()) begin
          reset_victim[lane] = p.frames[lane][f];
          reset_follower[lane] = p.frames[lane][f + 1];
        end
      end
      foreach (p.frames[lane][f]) begin
        if (p.frames[lane][f].start_cycle >= reset_victim[lane].start_cycle
            && p.frames[lane][f].start_cycle <= reset_follower[lane].start_cycle + reset_follower[lane].duration + 400) begin
          p.frames[lane][f].dont_care = 1;
        end
      end
    end
    launch_plan(p, 480);
    fork
      reset_link_during(0);
      reset_link_during(1);
      reset_link_during(2);
      reset_link_during(3);
    join
    settle_traffic(p);
    check_drops(p, 0, 0);
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_counter(lane, LANE_EB_OVERFLOWS, "EB_OVERFLOWS", 0);
      check_lane_counter(lane, LANE_FCS_ERRORS, "FCS_ERRORS", 0);
      check_lane_counter(lane, LANE_ABORTED_FRAMES, "ABORTED_FRAMES", p.counts[lane].aborted_frames + 1);
      check_lane_counter(lane, LANE_BLOCK_ERRORS, "BLOCK_ERRORS", p.counts[lane].block_errors);
    end
    finish_plan(p);
    check_quiet_links(p);
    sweep_link_start(quiet_bytes);
  endtask

  // Reset each idle link once more and send two frames of another EtherType, the first with its first word
  // well inside the 32 quiet cycles, the second after them. Only the second may count.
  localparam int QUIET_FRAME_EDGE = 21;
  localparam int LATE_FRAME_EDGE = 70;

  task automatic reset_link_quiet(input int lane, input byte_q_t bytes);
    @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b0;
    repeat (12) @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b1;
    repeat (QUIET_FRAME_EDGE) @(negedge rx_clk[lane]);
    sending[lane] = encode_frame(bytes);
    repeat (LATE_FRAME_EDGE - QUIET_FRAME_EDGE) @(negedge rx_clk[lane]);
    if (sending[lane].size() != 0) begin
      fail($sformatf("lane %0d: the frame in the quiet cycles was still being sent", lane));
    end
    sending[lane] = encode_frame(bytes);
    wait (sending[lane].size() == 0);
  endtask

  byte_q_t quiet_bytes;

  task automatic check_quiet_links(tb_plan p);
    logic [31:0] frames_before [4];
    logic [31:0] other_before [4];
    logic [31:0] errors_before [4];
    byte_q_t bytes [4];
    for (int lane = 0; lane < 4; lane++) begin
      bytes[lane] = p.frames[lane][0].bytes;
      bytes[lane][12] = 8'h08;
      bytes[lane][13] = 8'h00;
      apb_read(lane_address(lane, LANE_FRAMES), frames_before[lane]);
      apb_read(lane_address(lane, LANE_OTHER_FRAMES), other_before[lane]);
      apb_read(lane_address(lane, LANE_BLOCK_ERRORS), errors_before[lane]);
    end
    quiet_bytes = bytes[0];
    fork
      reset_link_quiet(0, bytes[0]);
      reset_link_quiet(1, bytes[1]);
      reset_link_quiet(2, bytes[2]);
      reset_link_quiet(3, bytes[3]);
    join
    repeat (200) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_counter(lane, LANE_FRAMES, "FRAMES after the quiet-cycle frames", frames_before[lane] + 1);
      check_lane_counter(lane, LANE_OTHER_FRAMES, "OTHER_FRAMES after the quiet-cycle frames", other_before[lane] + 1);
      check_lane_counter(lane, LANE_BLOCK_ERRORS, "BLOCK_ERRORS after the quiet-cycle frames", errors_before[lane]);
    end
  endtask

  // Reset lane 0's link once for each start edge from 24 to 40 after the release, and send one frame of another
  // EtherType from that edge. The frame is dropped while the write side is still held and counted after it, and
  // a frame that meets the write side's first free cycle must not count as an overflow.
  task automatic sweep_link_start(input byte_q_t bytes);
    logic [31:0] other_before;
    logic [31:0] other_after;
    bit counted_seen;
    bit dropped_seen;
    counted_seen = 0;
    dropped_seen = 0;
    for (int start_edge = 24; start_edge <= 40; start_edge++) begin
      apb_read(lane_address(0, LANE_OTHER_FRAMES), other_before);
      @(negedge rx_clk[0]);
      rx_rst_n[0] = 1'b0;
      repeat (12) @(negedge rx_clk[0]);
      rx_rst_n[0] = 1'b1;
      repeat (start_edge) @(negedge rx_clk[0]);
      sending[0] = encode_frame(bytes);
      wait (sending[0].size() == 0);
      repeat (100) @(posedge core_clk);
      apb_read(lane_address(0, LANE_OTHER_FRAMES), other_after);
      if (other_after == other_before) begin
        if (counted_seen) begin
          fail($sformatf("lane 0 dropped the frame from edge %0d after the release, but counted an earlier one", start_edge));
        end
        dropped_seen = 1;
      end else begin
        if (!counted_seen) begin
          $display("[%0d] lane 0 counts a frame from edge %0d after its link reset ends", cycle, start_edge);
        end
        counted_seen = 1;
      end
    end
    if (!dropped_seen || !counted_seen) begin
      fail("the link start sweep did not cross the end of the write side's quiet cycles");
    end
    check_lane_counter(0, LANE_EB_OVERFLOWS, "EB_OVERFLOWS after the link start sweep", 0);
  endtask

  // APB reset alone in mid-traffic, during a transfer and a phasor fill, then a read in the first cycle after it
  task automatic test_reset_apb();
    tb_plan p;
    tb_step_change step;
    tb_symbol old_symbol;
    tb_frame extra;
    tb_frame last_switch;
    bit cut_lane;
    logic [31:0] data;
    logic status_pending;
    bit slave_error;
    p = light_plan(4'b1111, 8'h10);
    p.strobe_count = 1;
    p.first_bin = '{160, 8};

    // Carrier step first, so the fill runs while the rest is programmed and across the APB reset
    step = new();
    step.cycle = cycle;
    step.step = 32'h00C0_FFEE;
    apb_write(ADDRESS_CARRIER_STEP, step.step);
    prepare_plan(p);
    p.step_changes.push_back(step);

    // Both numerologies see REs before the commit: 15 kHz symbol 0 ahead of the strobe, and a dropped 30 kHz RE of subframe 0
    for (int lane = 0; lane < 4; lane++) begin
      cut_lane = lane == 1 || lane == 2;
      // Lanes 1 and 2 send theirs at the plan's start, well before the fill ends, so their 30 kHz waits for a later RE
      old_symbol = new(0, 13, 0, p.first_bin[0], p.num_prb[0], p.first_subframe);
      extra = p.add_timed_section(lane, 4, old_symbol, 0, 1, p.iq_width[0], cut_lane ? p.origin + 50 : p.strobe_cycle[0] + 10,
                                  core_period_ns);
      extra.outside = 1;
      // A fill of 42 entries at 52 cycles each commits 2,184 cycles after the write at the earliest, and the section's
      // REs reach the rotator within 60 cycles of its end
      if (cut_lane && extra.start_cycle + extra.duration + 60 > step.cycle + 42 * 52) begin
        fail($sformatf("lane %0d's early 30 kHz section ends %0d cycles after the carrier step write, too close to the commit",
                       lane, extra.start_cycle + extra.duration - step.cycle));
      end

      // After the commit dropped REs of subframe 2 switch 15 kHz and then 30 kHz, so no RE that is read falls between the switches
      // On lanes 1 and 2 the 30 kHz section of 8-bit mantissas is cut in its first word, after the exponent and two bytes
      // or one: lane 1's cut word holds one whole RE, which takes the table, and lane 2's none, so its 30 kHz stays on the
      // old table until a dropped RE of subframe 3 after symbol 27
      for (int n = 1; n >= 0; n--) begin
        old_symbol = new(n, 13, 0, p.first_bin[n], p.num_prb[n], (p.first_subframe + 2) % 10);
        extra = p.add_timed_section(lane, 4, old_symbol, 0, 1, n == 0 && cut_lane ? 8 : p.iq_width[n],
                                    step.cycle + STEP_SETTLE + 50 + 40 * (1 - n), core_period_ns);
        extra.outside = 1;
        if (n == 0 && cut_lane) begin
          p.set_bytes(extra, extra.bytes[0 : (p.vlan ? 36 : 32) + (lane == 1 ? 2 : 1)]);
        end
      end
      if (lane == 2) begin
        old_symbol = new(0, 13, 0, p.first_bin[0], p.num_prb[0], (p.first_subframe + 3) % 10);
        last_switch = p.add_timed_section(lane, 4, old_symbol, 0, 1, p.iq_width[0], step.cycle + STEP_SETTLE + 700, core_period_ns);
        last_switch.outside = 1;
      end

      // 30 kHz symbol 27 arrives after both switches and is rotated with the new table
      foreach (p.frames[lane][f]) begin
        if (!p.frames[lane][f].timed && p.frames[lane][f].target == p.symbols[0][0]) begin
          p.frames[lane][f].release_cycle = step.cycle + STEP_SETTLE + 150;
        end
      end
      p.watch_range(lane == 2 ? "cutRE" : "phasor", p.symbols[0][0], 8 * lane + 4, 0, p.fft_size() / 4 - 1, WATCH_DATA);
      if (lane == 1) begin
        p.watch_range("cutRE", p.symbols[0][0], 8 * lane + 4, 0, p.fft_size() / 4 - 1, WATCH_DATA);
      end
    end
    launch_plan(p, 0);

    // Lane 2's symbol 27 must be sent before its last switch
    foreach (p.frames[2][f]) begin
      if (!p.frames[2][f].timed && p.frames[2][f].target == p.symbols[0][0]
          && p.frames[2][f].start_cycle + p.frames[2][f].duration > last_switch.start_cycle) begin
        fail("lane 2 sends 30 kHz symbol 27 after the section that switches its table");
      end
    end

    // Reset the register port in the middle of a read, while the read-out streams and the fill runs
    wait_cycle(p.strobe_cycle[0] + 300);
    fork
      apb_transfer(1'b0, ADDRESS_UNDERRUN, 32'd0, data, slave_error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    #50.0;
    @(negedge pclk);
    presetn = 1'b1;
    read_at_release("the APB reset", ADDRESS_PART_NUM_PRB[0], 32'(p.num_prb[0]));
    apb_expect("ID", ADDRESS_ID, DESIGN_ID);

    // Reset the register port again in the setup phase of a read, then read at once
    fork
      apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, slave_error);
      begin
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    #30.0;
    @(negedge pclk);
    presetn = 1'b1;
    read_at_release("the second APB reset", ADDRESS_PART_FIRST_BIN[0], 32'(p.first_bin[0]));
    settle_traffic(p);
    check_drops(p, 0, 1);
    check_lane_summary(p, 1);
    apb_expect("CARRIER_STEP", ADDRESS_CARRIER_STEP, step.step);
    apb_read(ADDRESS_PHASOR_STATUS, data);
    $display("[%0d] PHASOR_STATUS = %0d", cycle, data);
    status_pending = data[0];
    if (data[0] !== (p.lane_pending[0] | p.lane_pending[1] | p.lane_pending[2] | p.lane_pending[3])) begin
      fail("PHASOR_STATUS differs from the model's pending tables");
    end

    // Unmapped and unaligned addresses answer with pslverr and change nothing; a write to ID is ignored
    apb_transfer(1'b1, 16'h0028, 32'h0000_0001, data, slave_error);
    if (slave_error !== 1'b1) begin
      fail("a write to the unmapped address 0x0028 gave no pslverr");
    end
    apb_transfer(1'b0, ADDRESS_PART_NUM_PRB[0] + 16'd2, 32'd0, data, slave_error);
    if (slave_error !== 1'b1) begin
      fail("an unaligned read gave no pslverr");
    end
    apb_write(ADDRESS_ID, 32'd0);
    apb_expect("ID after a write", ADDRESS_ID, DESIGN_ID);

    // A write of any value clears a counter
    apb_write(ADDRESS_DROP_OUTSIDE_WINDOW, 32'hFFFF_FFFF);
    apb_expect("DROP_OUTSIDE_WINDOW after a clear", ADDRESS_DROP_OUTSIDE_WINDOW, 0);
    apb_write(ADDRESS_EARLY_STROBE, 32'd1);
    apb_write(ADDRESS_RELEASE_COUNT, 32'd5);
    apb_expect("RELEASE_COUNT after a clear", ADDRESS_RELEASE_COUNT, 0);
    apb_write(lane_address(1, LANE_FRAMES), 32'd0);
    check_lane_counter(1, LANE_FRAMES, "FRAMES after a clear", 0);
    finish_plan(p);
    check_underrun(p);
    report_case("phasor", "table filled across an APB reset, taken by both numerologies through dropped REs, then used on 30 kHz symbol 27 (lanes 0 and 3)", 1);
    report_case("cutRE", "30 kHz section cut in its first word after the commit: one whole RE takes the new table for symbol 27 on lane 1, none leaves symbol 27 on the old one on lane 2",
                status_pending === 1'b0);
  endtask

  // Error cases, each on its own lane, antenna or symbol, an early strobe, and a section past a 273-PRB part
  task automatic test_errors();
    tb_plan p;
    tb_frame frame;
    tb_frame extra;
    tb_frame narrow;
    byte_q_t bytes;
    byte_q_t sections;
    byte_q_t no_sections;
    frame_header_t header;
    bit slot_full_good;
    bit out_of_part_good;
    p = light_plan(4'b1111, 8'h81);
    p.num_prb = '{12, 8};
    p.first_bin = '{32, 8};

    // Symbol 0 at 30 kHz has a 273-PRB part, of which the first 12 PRBs carry traffic
    p.new_first_bin = '{8, -1};
    p.new_num_prb = '{273, -1};
    p.traffic_prbs = '{12, 1 << 20};

    // The strobe of symbol 0 cuts round 15, while words of both numerologies are still unread
    p.gap_override[0] = int'(round_offset(16, p.round_period)) - 30;
    prepare_plan(p);

    // Bad sync header in the eighth block
    frame = p.find_frame(0, 0, 1, 0, 4);
    frame.blocks[8][1:0] = 2'b00;

    // FCS error from one flipped mantissa bit
    frame = p.find_frame(2, 0, 1, 7, 8);
    bytes = frame.bytes;
    bytes[50] = bytes[50] ^ 8'h10;
    p.set_bytes(frame, bytes);

    // Frame that ends inside its second PRB
    frame = p.find_frame(2, 1, 0, 0, 4);
    bytes = frame.bytes[0 : 32 + 25 + 10];
    p.set_bytes(frame, bytes);

    // Frame without its terminate block, ended by the next start
    frame = p.find_frame(0, 0, 0, 7, 4);
    void'(frame.blocks.pop_back());

    // Unknown eAxC
    frame = p.find_frame(3, 0, 1, 0, 8);
    extra = p.add_timed_copy(frame, 0, core_period_ns);
    extra.timed = 0;
    extra.release_cycle = frame.release_cycle;
    extra.deadline_cycle = frame.deadline_cycle;
    p.set_bytes(extra, tb_plan::with_eaxc(frame.bytes, 16'hBEEF));

    // Frame of another EtherType, and one with a wrong eCPRI revision
    frame = p.find_frame(1, 0, 1, 7, 0);
    extra = p.add_timed_copy(frame, 0, core_period_ns);
    extra.timed = 0;
    extra.release_cycle = frame.release_cycle;
    extra.deadline_cycle = frame.deadline_cycle;
    bytes = frame.bytes;
    bytes[12] = 8'h08;
    bytes[13] = 8'h00;
    p.set_bytes(extra, bytes);
    extra = p.add_timed_copy(frame, 0, core_period_ns);
    extra.timed = 0;
    extra.release_cycle = frame.release_cycle;
    extra.deadline_cycle = frame.deadline_cycle;
    bytes = frame.bytes;
    bytes[14] = 8'h20;
    p.set_bytes(extra, bytes);

    // VLAN-tagged frame
    frame = p.find_frame(1, 1, 0, 0, 0);
    header = p.header_of(frame.target, tb_plan::eaxc_of(1, 0, 1));
    header.vlan = 1;
    sections = frame.bytes[26 : frame.bytes.size() - 5];
    p.set_bytes(frame, build_frame(header, sections, 0));
    frame.duration += 4;

    // Two sections in one frame, the second frame's section appended to the first
    frame = p.find_frame(3, 0, 1, 7, 4);
    extra = p.find_frame(3, 0, 1, 7, 8);
    header = p.header_of(frame.target, tb_plan::eaxc_of(3, 7, 0));
    sections = {frame.bytes[26 : frame.bytes.size() - 5], extra.bytes[26 : extra.bytes.size() - 5]};
    p.set_bytes(frame, build_frame(header, sections, 0));
    frame.deadline_cycle = frame.deadline_cycle < extra.deadline_cycle ? frame.deadline_cycle : extra.deadline_cycle;
    frame.release_cycle = frame.release_cycle > extra.release_cycle ? frame.release_cycle : extra.release_cycle;
    frame.duration += extra.duration;
    p.remove_frame(extra);

    // Two 4-PRB sections in one frame on the other lanes, where only the first section's own length ends it
    for (int lane = 0; lane < 3; lane++) begin
      p.merge_frames(p.find_frame(lane, 0, 0, 0, 4), p.find_frame(lane, 0, 0, 0, 8));
    end

    // The same section twice, so the second finds its slots full
    frame = p.find_frame(1, 0, 1, 0, 4);
    extra = p.add_timed_copy(frame, 0, core_period_ns);
    extra.timed = 0;
    extra.release_cycle = frame.release_cycle;
    extra.deadline_cycle = frame.deadline_cycle;

    // The same section again on lanes 1 and 2 at once, so two banks find their slots full in one cycle
    for (int lane = 1; lane < 3; lane++) begin
      frame = p.find_frame(lane, 0, 1, lane == 1 ? 0 : 7, 8);
      void'(p.add_timed_copy(frame, p.strobe_cycle[1] + 700, core_period_ns));
    end

    // Early section: symbol 0 words while symbol 27 has used none of its words
    frame = p.find_frame(2, 0, 1, 0, 0);
    extra = p.add_timed_copy(frame, p.strobe_cycle[0] + 200, core_period_ns);
    extra.outside = 1;

    // Late section: symbol 27 words once symbol 0 is being read
    frame = p.find_frame(0, 0, 0, 7, 0);
    extra = p.add_timed_copy(frame, p.strobe_cycle[1] + 300, core_period_ns);
    extra.outside = 1;

    // Two bytes between the FCS and the terminate
    frame = p.find_frame(1, 0, 1, 7, 4);
    bytes = frame.bytes;
    bytes.push_back(8'hA5);
    bytes.push_back(8'h5A);
    p.set_bytes(frame, bytes);
    frame.duration += 2;

    // Late 50-PRB sections of 2-bit mantissas on lanes 1 and 2, which the decompressor takes slower than the link brings them
    for (int lane = 2; lane >= 1; lane--) begin
      narrow = p.add_timed_section(lane, 0, p.symbols[0][0], 0, 50, 2, p.strobe_cycle[1] + 400, core_period_ns);
      narrow.outside = 1;
    end

    // Behind it on lane 1, a VLAN-tagged frame of an unknown eAxC, dropped while words of the next frame wait, then a late section
    frame = p.find_frame(1, 0, 0, 0, 0);
    header = p.header_of(frame.target, 16'hBEEF);
    header.vlan = 1;
    sections = frame.bytes[26 : frame.bytes.size() - 5];
    extra = p.add_timed_copy(frame, narrow.start_cycle + narrow.duration, core_period_ns);
    p.set_bytes(extra, build_frame(header, sections, 0));
    extra.duration += 2;
    extra = p.add_timed_copy(frame, extra.start_cycle + extra.duration, core_period_ns);
    extra.outside = 1;

    // After lane 1's last frame and another narrow section, a VLAN-tagged frame of an unknown eAxC that ends two bytes
    // into its O-RAN header, with an eCPRI payload size of 4 to match. The parser drops it in the cycle that finds the
    // eAxC unknown and starts the plain late section waiting behind it at once, whose FCS check must not count a VLAN tag.
    extra = p.frames[1][p.frames[1].size() - 1];
    narrow = p.add_timed_section(1, 0, p.symbols[0][0], 0, 50, 2, extra.start_cycle + extra.duration, core_period_ns);
    narrow.outside = 1;
    header = p.header_of(frame.target, 16'hBEEF);
    header.vlan = 1;
    extra = p.add_timed_copy(frame, narrow.start_cycle + narrow.duration, core_period_ns);
    p.set_bytes(extra, tb_plan::cut_frame(build_frame(header, no_sections, -4), 26));
    extra.duration = int'($ceil(real'(extra.blocks.size() + 1) * p.rx_cycles(1, core_period_ns)));
    extra = p.add_timed_copy(frame, extra.start_cycle + extra.duration, core_period_ns);
    extra.outside = 1;

    // Section of two PRBs from PRB 272: words 816 to 818 lie outside the window and 819 to 821 past the part
    extra = p.add_timed_section(2, 7, p.symbols[0][1], 272, 2, p.iq_width[0], p.strobe_cycle[1] + 200, core_period_ns);
    extra.outside_from = 816;

    // Words of symbol 27 that the strobe left unread are discarded, so symbol 0 takes their slots; slots 51 to 53 stay empty
    p.watch_part_words("SR4", p.symbols[0][1], 0, 24, 35, WATCH_DATA);
    p.watch_part_words("SR4", p.symbols[0][1], 31, 24, 35, WATCH_DATA);
    p.watch_part_words("SR4", p.symbols[0][1], 23, 51, 53, WATCH_ZERO);

    launch_plan(p, 0);
    fork
      begin
        wait_cycle(p.strobe_cycle[0] + 100);
        apb_setting(ADDRESS_PART_FIRST_BIN[0], 32'(p.new_first_bin[0]));
        apb_setting(ADDRESS_PART_NUM_PRB[0], 32'(p.new_num_prb[0]));
      end
    join
    settle_traffic(p);
    check_drops(p, 1, 1);
    out_of_part_good = p.drop_out_of_part == 3 && read_out_of_part == 32'd3;
    slot_full_good = p.drop_slot_full == 36 && read_slot_full == 32'd36;
    check_lane_counter(0, LANE_BLOCK_ERRORS, "BLOCK_ERRORS", p.counts[0].block_errors);
    check_lane_counter(0, LANE_ABORTED_FRAMES, "ABORTED_FRAMES", p.counts[0].aborted_frames);
    check_lane_counter(0, LANE_FRAMES, "FRAMES", p.counts[0].frames);
    check_lane_counter(1, LANE_SECTIONS, "SECTIONS", p.counts[1].sections);
    check_lane_counter(1, LANE_UNKNOWN_EAXC, "UNKNOWN_EAXC", p.counts[1].unknown_eaxc);
    check_lane_counter(2, LANE_FCS_ERRORS, "FCS_ERRORS", p.counts[2].fcs_errors);
    check_lane_counter(3, LANE_UNKNOWN_EAXC, "UNKNOWN_EAXC", p.counts[3].unknown_eaxc);
    check_lane_counter(3, LANE_SECTIONS, "SECTIONS", p.counts[3].sections);
    check_lane_counter(0, LANE_SECTIONS, "SECTIONS", p.counts[0].sections);
    check_lane_counter(2, LANE_SECTIONS, "SECTIONS", p.counts[2].sections);
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_counter(lane, LANE_OTHER_FRAMES, "OTHER_FRAMES", p.counts[lane].other_frames);
      check_lane_counter(lane, LANE_FORMAT_ERRORS, "FORMAT_ERRORS", p.counts[lane].format_errors);
    end
    finish_plan(p);
    check_underrun(p);
    report_case("T9", "repeated sections dropped as slot full, 36 words, two lanes at once", slot_full_good);
    report_case("T6", "273-PRB part, section from PRB 272: 3 words past the part dropped and counted out of part", out_of_part_good);
    report_case("SR4", "early strobe clears the unread words of the cut symbol, and words past the part never fill slots 51 to 53",
                out_of_part_good);
  endtask

  // Frames of a lane and symbol whose eAxC lookup falls before and after a strobe
  function automatic void count_sides(tb_plan p, input int lane, input tb_symbol symbol, input int strobe,
                                      output int earlier, output int later);
    longint lookup;
    earlier = 0;
    later = 0;
    foreach (p.frames[lane][f]) begin
      if (p.frames[lane][f].target == symbol && p.frames[lane][f].bytes.size() > 0) begin
        lookup = p.lookup_cycle(p.frames[lane][f], core_period_ns);
        if (lookup < p.strobe_cycle[strobe]) begin
          earlier++;
        end else begin
          later++;
        end
      end
    end
  endfunction

  // Register changes during traffic: a new phasor table across a subframe boundary, parts at symbol 0, and eAxC maps
  // staged at strobe 14 and active from strobe 0
  task automatic test_reprogram();
    tb_plan p;
    tb_map_change change;
    tb_step_change step;
    tb_symbol old_symbol;
    tb_symbol sides_symbol [4];
    int sides_strobe [4];
    bit sides_ahead [4];
    tb_frame extra;
    logic [31:0] data;
    int earlier;
    int later;
    bit sides_good;
    p = light_plan(4'b1111, 8'h04);
    // Lane 0 also carries 15 kHz antenna 1, so map entry 3 is in use when the staged map goes active
    p.add_stream(0, 1, 1);
    p.num_prb = '{4, 4};
    p.first_bin = '{32, 8};
    p.new_first_bin = '{61, 8};
    p.new_num_prb = '{10, 8};
    p.section_prbs = '{2, 2};
    p.preroll = 40;

    // Strobes 13 and 14, then 25 and 27, and 0 and 1, each after the last read of the part in its period, then 2 and
    // 3 early to release 15 kHz symbol 2
    p.first_index = 13;
    p.strobe_jump[2] = 25;
    p.strobe_jump[3] = 27;
    p.strobe_count = 8;
    p.traffic_first = '{0, 0};
    p.traffic_symbols = '{5, 3};
    p.gap_override[14] = int'(round_offset(12, p.round_period));
    p.gap_override[25] = int'(round_offset(11, p.round_period));
    p.gap_override[27] = int'(round_offset(15, p.round_period));
    p.gap_override[0] = int'(round_offset(27, p.round_period));
    p.gap_override[1] = int'(round_offset(24, p.round_period));
    p.gap_override[2] = 200;
    p.gap_override[3] = 200;

    // Carrier step written first, so the fill runs while the rest is programmed
    step = new();
    step.cycle = cycle;
    step.step = 32'h0123_4567;
    apb_write(ADDRESS_CARRIER_STEP, step.step);
    prepare_plan(p);
    p.step_changes.push_back(step);

    // Remap antenna 2 on every lane from strobe 14 on, while its eAxCs stay in use: lanes 0 and 2 swap the eAxCs of
    // its two numerologies, and lanes 1 and 3 move the 15 kHz eAxC to 30 kHz and give 15 kHz a new one
    for (int lane = 0; lane < 4; lane++) begin
      change = new();
      change.lane = lane;
      change.strobe = 1;
      change.entries = p.map[lane];
      change.entries[4][15:0] = p.map[lane][5][15:0];
      change.entries[5][15:0] = lane % 2 == 0 ? p.map[lane][4][15:0] : p.map[lane][4][15:0] ^ 16'h0F00;
      p.map_changes.push_back(change);
    end

    // Every lane first sees REs of subframe 0 in both numerologies, from symbols outside every window. They arrive about
    // 2,050 cycles after the step write, ahead of the commit of a fill that takes about 2,200.
    for (int n = 0; n < 2; n++) begin
      old_symbol = new(n, 11, 0, p.first_bin[n], p.num_prb[n], p.first_subframe);
      for (int lane = 0; lane < 4; lane++) begin
        extra = p.add_timed_section(lane, 2, old_symbol, 0, 1, p.iq_width[n], p.strobe_cycle[0] + 10 + 50 * n, core_period_ns);
        extra.outside = 1;
      end
    end

    // 15 kHz symbol 2 of subframe 1 on lanes 0 and 3, rotated with the entry of the new table that no other case reads
    for (int lane = 0; lane < 4; lane += 3) begin
      void'(p.add_section(lane, 2, p.symbols[1][4], 0, p.num_prb[1], p.iq_width[1], core_period_ns));
      p.watch_range("table", p.symbols[1][4], 8 * lane + 2, 0, p.fft_size() / 4 - 1, WATCH_DATA);
    end

    // 15 kHz antenna 1 of lane 0 in the same symbol, looked up in map entry 3 after the staged map went active
    void'(p.add_section(0, 1, p.symbols[1][4], 0, 1, p.iq_width[1], core_period_ns));
    p.watch_part_words("SR5", p.symbols[1][4], 1, 0, 2, WATCH_DATA);

    // 15 kHz symbol 0 of subframe 1 arrives once the table is ready, and 30 kHz symbol 27 of subframe 0 after it
    p.rebuild_after_changes();
    for (int lane = 0; lane < 4; lane++) begin
      foreach (p.frames[lane][f]) begin
        if (!p.frames[lane][f].timed && p.frames[lane][f].target == p.symbols[0][3]
            && p.frames[lane][f].release_cycle < step.cycle + STEP_SETTLE + 200) begin
          p.frames[lane][f].release_cycle = step.cycle + STEP_SETTLE + 200;
        end
      end
    end
    for (int lane = 0; lane < 4; lane += 3) begin
      p.watch_range("SR3", p.symbols[0][3], 8 * lane + 2, 0, p.fft_size() / 4 - 1, WATCH_DATA);
      p.watch_range("SR3", p.symbols[1][2], 8 * lane + 2, 0, p.fft_size() / 4 - 1, WATCH_DATA);
      p.watch_range("SR3", p.symbols[0][4], 8 * lane + 2, 0, p.fft_size() / 4 - 1, WATCH_DATA);
    end

    // Send the later sections of a symbol after a strobe: 30 kHz symbol 14 after strobe 14, 15 kHz symbol 0 after
    // strobe 27 and 30 kHz symbol 0 after strobe 0, while the earlier ones are written ahead. 30 kHz symbol 27 is
    // reached by a jump, so all its sections come after strobe 27.
    sides_symbol = '{p.symbols[0][1], p.symbols[1][2], p.symbols[0][3], p.symbols[0][4]};
    sides_strobe = '{1, 3, 3, 4};
    sides_ahead = '{1, 1, 0, 1};
    for (int lane = 0; lane < 4; lane++) begin
      foreach (p.frames[lane][f]) begin
        for (int c = 0; c < 4; c++) begin
          if (sides_ahead[c] && !p.frames[lane][f].timed && p.frames[lane][f].target == sides_symbol[c]
              && p.frames[lane][f].start_prb >= sides_symbol[c].num_prb / 2
              && p.frames[lane][f].release_cycle < p.strobe_cycle[sides_strobe[c]] + OPEN_MARGIN) begin
            p.frames[lane][f].release_cycle = p.strobe_cycle[sides_strobe[c]] + OPEN_MARGIN;
          end
        end
      end
      foreach (sides_symbol[c]) begin
        p.watch_range("SR5", sides_symbol[c], 8 * lane + 2, 0, p.fft_size() / 4 - 1, WATCH_DATA);
      end
      p.watch_range("SR5", p.symbols[1][1], 8 * lane + 2, 0, p.fft_size() / 4 - 1, WATCH_DATA);
    end
    launch_plan(p, 0);

    // Check that each lane's frames of these symbols are looked up on both sides of their strobes
    sides_good = 1;
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 4; c++) begin
        count_sides(p, lane, sides_symbol[c], sides_strobe[c], earlier, later);
        if ((sides_ahead[c] && earlier == 0) || later == 0) begin
          fail($sformatf("case SR5: lane %0d sends %0d frames of numerology %0d symbol %0d before strobe %0d and %0d after it",
                         lane, earlier, sides_symbol[c].numerology, sides_symbol[c].index, sides_strobe[c], later));
          sides_good = 0;
        end
      end
    end

    // Write the new maps before strobe 14 and the parts before strobe 27
    fork
      begin
        foreach (p.map_changes[c]) begin
          for (int k = 0; k < 16; k++) begin
            if (p.map_used[p.map_changes[c].lane][k]) begin
              apb_setting(lane_address(p.map_changes[c].lane, k), p.map_changes[c].entries[k]);
            end
          end
        end
        if (cycle + 20 > p.strobe_cycle[1]) begin
          fail("the new eAxC maps were written after strobe 14");
        end
        wait_cycle(p.strobe_cycle[0] + 600);
        for (int n = 0; n < 2; n++) begin
          apb_setting(ADDRESS_PART_FIRST_BIN[n], 32'(p.new_first_bin[n]));
          apb_setting(ADDRESS_PART_NUM_PRB[n], 32'(p.new_num_prb[n]));
        end
      end
    join
    settle_traffic(p);
    check_drops(p, 7, 1);
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_summary(p, lane);
      check_lane_counter(lane, LANE_UNKNOWN_EAXC, "UNKNOWN_EAXC", p.counts[lane].unknown_eaxc);
    end

    // Check the FCS of the 1-PRB frames at 8 bits, whose 57 bytes end one byte into a word
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_counter(lane, LANE_FCS_ERRORS, "FCS_ERRORS", p.counts[lane].fcs_errors);
    end
    apb_expect("CARRIER_STEP", ADDRESS_CARRIER_STEP, step.step);
    apb_read(ADDRESS_PHASOR_STATUS, data);
    $display("[%0d] PHASOR_STATUS = %0d", cycle, data);
    if (data[0] !== (p.lane_pending[0] | p.lane_pending[1] | p.lane_pending[2] | p.lane_pending[3])) begin
      fail("PHASOR_STATUS differs from the model's pending tables");
    end
    finish_plan(p);
    check_underrun(p);
    report_case("SR3", "new phasor table while 30 kHz symbol 27 of subframe 0 arrives after 15 kHz symbol 0 of subframe 1: each RE on its own numerology's table", 1);
    report_case("table", "15 kHz symbol 2 after early strobes 2 and 3, rotated with the new table", 1);
    report_case("SR5", "eAxCs in use remapped on every lane, staged at strobe 14 and active from strobe 0: 30 kHz symbols 14 and 27 and 15 kHz symbol 13 on the old map, also where the staged map moves the eAxC to the other numerology, 15 kHz and 30 kHz symbol 0 on the new one, each looked up on both sides of its strobes, and lane 0's 15 kHz antenna 1, whose entry the change keeps, on the activated map", sides_good);
  endtask

  // First bins 1, 2 and 3 mod 4, a 30 kHz part below bin 8, and part settings written between strobes 27 and 0
  task automatic test_part_offsets();
    tb_plan p;
    p = light_plan(4'b1111, 8'h08);
    p.first_bin = '{49, 250};
    p.num_prb = '{6, 4};
    p.new_first_bin = '{7, 42};
    p.new_num_prb = '{8, 10};
    p.iq_width = '{16, 3};
    p.width_step = '{0, 4};
    p.exponent_high = 15;

    // Symbol 0's strobe cuts the 15 kHz first half before it reaches the part, so only the second half reads it
    p.gap_override[0] = int'(round_offset(19, p.round_period));
    prepare_plan(p);
    p.watch_range("SR5", p.symbols[1][0], 3, p.fft_size() / 8, p.fft_size() / 4 - 1, WATCH_ANY);
    p.watch_range("SR5", p.symbols[0][1], 3, 2, p.fft_size() / 4 - 1, WATCH_ANY);
    p.watch_part_words("SR5", p.symbols[0][1], 27, 18, 23, WATCH_DATA);
    p.watch_word("bin8", p.symbols[0][1], 11, 0, WATCH_ZERO);
    p.watch_word("bin8", p.symbols[0][1], 11, 1, WATCH_ZERO);
    p.watch_word("bin8", p.symbols[0][1], 11, 2, WATCH_ANY);
    p.watch_word("bin8", p.symbols[0][1], 11, 3, WATCH_DATA);
    launch_plan(p, 0);
    fork
      begin
        wait_cycle(p.strobe_cycle[0] + 300);
        for (int n = 0; n < 2; n++) begin
          apb_setting(ADDRESS_PART_FIRST_BIN[n], 32'(p.new_first_bin[n]));
          apb_setting(ADDRESS_PART_NUM_PRB[n], 32'(p.new_num_prb[n]));
        end
      end
    join
    settle_traffic(p);
    check_drops(p, 1, 1);
    check_lane_summary(p, 1);
    finish_plan(p);
    check_underrun(p);
    report_case("SR5", "part settings written between strobes 27 and 0: 15 kHz symbol 0 keeps its own in both halves, 30 kHz symbol 0 takes the new ones, also for words written ahead", 1);
    report_case("bin8", "30 kHz part from bin 7: grid words 0 and 1 zero, part word 0 discarded", 1);
  endtask

  // Both grids of an aligned pair complete in the same period, across the long-CP symbol 0; word 64 early and at its window's opening
  task automatic test_alignment();
    tb_plan p;
    tb_frame frame;
    tb_frame extra;
    tb_symbol symbol;
    longint last_30k;
    longint last_15k;
    longint opening;
    p = light_plan(4'b1111, 8'h40);
    p.first_bin = '{8, 4};
    p.num_prb = '{41, 44};
    p.section_prbs = '{8, 8};
    p.traffic_first = '{0, 1};
    p.preroll = 600;
    p.width_step = '{3, 2};
    prepare_plan(p);
    symbol = p.symbols[1][0];

    // Lane 2 skips part words 0 to 2 and sends words 63 to 65 while word 0's slot is still owed to word 0
    frame = p.find_frame(2, 1, 0, 6, 0);
    p.remove_frame(frame);
    void'(p.add_section(2, 6, symbol, 1, 7, p.lane_width(2, 1), core_period_ns));
    extra = p.add_timed_section(2, 6, symbol, 21, 1, p.lane_width(2, 1), p.strobe_cycle[0] + 10, core_period_ns);
    extra.outside_from = 64;
    p.watch_part_words("T4", symbol, 22, 0, 2, WATCH_ZERO);
    p.watch_part_words("T4", symbol, 22, 63, 65, WATCH_DATA);

    // Lane 3 sends words 63 to 65 so that word 65 enters the lane in the cycle its window opens
    frame = p.find_frame(3, 1, 0, 6, 16);
    p.remove_frame(frame);
    void'(p.add_section(3, 6, symbol, 16, 5, p.lane_width(3, 1), core_period_ns));
    opening = p.used_up_cycle(symbol, 2) + 3;
    extra = p.add_timed_section(3, 6, symbol, 21, 1, p.lane_width(3, 1),
                                opening - p.word_offset(3, 0, 2, p.lane_width(3, 1), core_period_ns), core_period_ns);
    void'(p.add_section(3, 6, symbol, 22, 2, p.lane_width(3, 1), core_period_ns));
    p.watch_part_words("T8", symbol, 30, 63, 65, WATCH_DATA);

    // The 15 kHz part reaches past the grid: words 127 to 131 become legal only as second-half rounds use words 63 to 67
    p.watch_part_words("half1", symbol, 6, 120, 126, WATCH_DATA);

    launch_plan(p, 0);
    settle_traffic(p);
    check_drops(p, 0, 1);
    check_lane_summary(p, 2);
    wait_cycle(p.strobe_cycle[1] + p.round_offset_end() + 40);
    last_30k = last_word_cycle.exists(2 + 0) ? last_word_cycle[2 + 0] : -1;
    last_15k = last_word_cycle.exists(2 + 1) ? last_word_cycle[2 + 1] : -1;
    $display("[%0d] last grid words of the pair: 30 kHz at %0d, 15 kHz at %0d", cycle, last_30k, last_15k);
    if (last_30k < p.strobe_cycle[1] || last_15k < p.strobe_cycle[1] || last_30k - last_15k > 2 || last_15k - last_30k > 2) begin
      fail("the 30 kHz and 15 kHz grids of the aligned pair did not complete together");
    end
    finish_plan(p);
    check_underrun(p);
    report_case("T4", "words 64 and 65 sent while the slots still wait for words 0 and 1 are dropped; word 0 to 2 read as zeros", 1);
    report_case("T8", "word 65 entering the lane in the cycle its window opens is accepted", 1);
    report_case("half1", "15 kHz window moves in second-half rounds: words 127 to 131 past the grid are accepted, not dropped",
                read_outside == 32'(p.drop_outside));
  endtask

  // Lanes staggered by two antennas each
  task automatic test_staggered();
    tb_plan p;
    p = new();
    p.strobe_count = 1;
    p.antenna_mask = 8'h55;
    p.num_prb = '{16, 8};
    p.first_bin = '{48, 4};
    p.section_prbs = '{8, 8};
    p.iq_width = '{6, 7};
    p.width_step = '{5, 3};
    p.vlan = 1;
    p.preroll = 800;
    for (int lane = 0; lane < 4; lane++) begin
      p.antenna_offset[lane] = 2 * lane;
    end
    prepare_plan(p);

    // Every lane streams words past the 30 kHz part across the release, so out-of-part writes wait at the landing
    // FIFO heads while the crossbar holds its grants; each is still counted out of part
    for (int lane = 0; lane < 4; lane++) begin
      void'(p.add_timed_section(lane, 0, p.symbols[0][0], p.num_prb[0], 40, 4, p.strobe_cycle[0] - 100, core_period_ns));
    end
    launch_plan(p, 0);
    settle_traffic(p);
    check_drops(p, 0, 1);
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_summary(p, lane);
    end
    finish_plan(p);
    check_underrun(p);
  endtask

  // A cut in the last round of a 15 kHz first half keeps the words that passed blocks took for the second half
  // The 15 kHz part at bin 36 reads part word 119 in round 127, the last of the first half at FFT 1,024. Lane 0
  // antenna 0 (block 0) has read it early in the round and takes word 182 in its slot before symbol 0's strobe cuts
  // the round. The second-half release discards word 119 of the blocks that the round had not passed, and must keep
  // word 182, which grid word 191 reads.
  task automatic test_cut_first_half();
    tb_plan p;
    tb_symbol symbol;
    p = light_plan(4'b0001, 8'h01);
    p.strobe_count = 2;
    p.fft_log2 = 10;
    p.first_bin = '{32, 36};
    p.num_prb = '{8, 61};
    p.traffic_symbols = '{0, 0};
    p.gap_override[0] = int'(round_offset(127, p.round_period)) + 2 + 70;
    prepare_plan(p);
    symbol = p.symbols[1][0];
    void'(p.add_section(0, 0, symbol, 60, 1, p.lane_width(0, 1), core_period_ns));
    p.watch_word("cut1", symbol, 0, 191, WATCH_DATA);
    launch_plan(p, 0);
    settle_traffic(p);
    check_drops(p, 1, 1);
    finish_plan(p);
    check_underrun(p);
    report_case("cut1", "early strobe 70 cycles into round 127 of a 15 kHz first half: word 182, taken by block 0 before the cut, is read in the second half", 1);
  endtask

  // A section sent before its envelope opens and one sent after, both dropped and counted; a first half cut at FFT 1024
  task automatic test_envelope_overflow();
    tb_plan p;
    tb_frame frame;
    tb_frame extra;
    tb_symbol symbol;
    longint target;
    p = light_plan(4'b1111, 8'h40);
    p.strobe_count = 2;
    p.fft_log2 = 10;
    p.first_bin = '{51, 32};
    p.num_prb = '{8, 41};
    p.width_step = '{2, 5};
    p.traffic_prbs = '{1 << 20, 4};
    p.traffic_symbols = '{1, 1};
    p.add_stream(0, 0, 1);

    // Symbol 0's strobe comes at round 19, long before the 15 kHz first half reaches grid word 64
    p.gap_override[0] = int'(round_offset(19, p.round_period));
    prepare_plan(p);
    symbol = p.symbols[0][0];

    // A 30 kHz symbol 0 section right after symbol 27's release, while symbol 27 still owns every slot
    extra = p.add_timed_section(1, 6, p.symbols[0][1], 4, 4, p.lane_width(1, 0), p.strobe_cycle[0] + 40, core_period_ns);
    extra.outside = 1;
    $display("section sent %0d cycles before its envelope opens", p.used_up_cycle(symbol, 24) - extra.start_cycle);

    // Lane 0's section of PRBs 0 to 3 comes late: its last word arrives between its two reads, in rounds 11 and 12
    frame = p.find_frame(0, 0, 0, 6, 0);
    p.remove_frame(frame);
    target = p.round_start_cycle(symbol, first_use(11, symbol.first_bin), 6) + 10;
    extra = p.add_timed_section(0, 6, symbol, 0, 4, p.iq_width[0], target - p.word_offset(0, 3, 2, p.iq_width[0], core_period_ns), core_period_ns);
    extra.outside = 1;
    p.watch_range("T1", symbol, 6, first_use(0, symbol.first_bin), last_use(11, symbol.first_bin) - 1, WATCH_ZERO);
    p.watch_word("T1", symbol, 6, last_use(11, symbol.first_bin), WATCH_ANY);

    // 15 kHz part word 56 of lane 0 antenna 0 waits unread in the slot that grid word 128 reads through word 120,
    // and the second half's release discards it in the cycle of that read
    void'(p.add_section(0, 0, p.symbols[1][0], 18, 1, p.lane_width(0, 1), core_period_ns));
    p.watch_word("T2b", p.symbols[1][0], 0, p.fft_size() / 8, WATCH_ZERO);
    launch_plan(p, 0);
    settle_traffic(p);
    check_drops(p, 1, 1);
    if (p.drop_outside != 24) begin
      fail($sformatf("the model expects %0d drops outside the window instead of 24", p.drop_outside));
    end
    check_lane_summary(p, 1);
    finish_plan(p);
    check_underrun(p);
    report_case("T1", "realigned word arriving between its two reads is dropped outside the window, zeros in both grid words",
                read_outside == 32'(p.drop_outside));
    report_case("T2b", "early strobe cuts a 15 kHz first half at FFT 1024 with word 56 unread: the second half's grid word 128 reads zeros", 1);

    // Cut the last round of a 15 kHz first half, from a fresh reset
    reset_all();
    test_cut_first_half();
  endtask

  // Slot reuse: every slot of symbol 0 written again for symbol 1 with complementary data, across early strobes
  task automatic test_bank_rewrite();
    tb_plan p;
    tb_frame first;
    tb_frame second;
    tb_frame extra;
    tb_symbol symbol_15k;
    byte_q_t sections;
    int prb_bytes;
    longint start;
    p = light_plan(4'b1111, 8'h80);
    p.first_index = 0;
    p.strobe_count = 4;
    p.num_prb = '{21, 22};
    p.first_bin = '{8, 2};
    p.iq_width = '{16, 8};
    p.exponent_high = 0;
    p.section_starts[0] = '{0, 2, 6};
    p.numerology_mask[1] = 8'h00;
    p.traffic_symbols = '{2, 0};
    p.add_stream(0, 0, 1);

    // Strobe 1 cuts symbol 0 in round 11, strobe 2 cuts symbol 1 after its last word, strobe 3 comes 50 cycles after strobe 2
    p.gap_override[1] = int'(round_offset(12, p.round_period)) - 40;
    p.gap_override[2] = int'(round_offset(34, p.round_period));
    p.gap_override[3] = 50;
    prepare_plan(p);
    prb_bytes = 1 + 3 * 16;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (p.frames[lane][f]) begin
        second = p.frames[lane][f];
        if (second.target != p.symbols[0][1]) begin
          continue;
        end
        first = p.find_frame(lane, 0, 0, second.antenna, second.start_prb);
        sections = first.bytes[26 : first.bytes.size() - 5];
        for (int position = 6; position < sections.size(); position++) begin
          if ((position - 6) % prb_bytes != 0) begin
            sections[position] = ~sections[position];
          end
        end
        p.set_bytes(second, build_frame(p.header_of(second.target, tb_plan::eaxc_of(lane, second.antenna, 0)), sections, 0));
      end
    end

    // Symbol 1's words 0 to 17 stream into the banks across strobe 1 on all four lanes at once
    // Word 3 of every lane goes to bank 1, which the release's own read takes five cycles after the strobe. The four
    // writes meet at the arbiter, which grants them one a cycle from the first cycle after the strobe. A write granted
    // in the second would reach bank 1 together with that read, so the crossbar must hold it back.
    for (int lane = 0; lane < 4; lane++) begin
      second = p.find_frame(lane, 0, 1, 7, 0);
      p.merge_frames(second, p.find_frame(lane, 0, 1, 7, 2));
      start = p.strobe_cycle[1] + 1 - WORD_TO_GRANT - p.word_offset(0, 1, 0, p.iq_width[0], core_period_ns);
      if (start < p.used_up_cycle(p.symbols[0][0], 18) + OPEN_MARGIN) begin
        fail("plan: symbol 1's words 0 to 17 cannot straddle strobe 1");
      end
      second.timed = 1;
      second.start_cycle = start;
      p.sort_lane(lane);
      p.watch_part_words("T3", p.symbols[0][1], 8 * lane + 7, 0, 17, WATCH_DATA);
    end

    // Symbol 0's words 20 to 62 were written ahead and are left unread by strobe 1; symbol 1 takes their slots
    p.watch_part_words("T5", p.symbols[0][1], 7, 21, 62, WATCH_DATA);
    p.watch_part_words("T5", p.symbols[0][1], 31, 21, 62, WATCH_DATA);

    // 15 kHz symbol 1 of lane 0 antenna 0: word 64 waits in slot 0, read once, when strobe 3 releases symbol 2
    symbol_15k = p.symbols[1][0];
    void'(p.add_section(0, 0, symbol_15k, 21, 1, p.iq_width[1], core_period_ns));
    p.watch_word("T2", symbol_15k, 0, 64, WATCH_DATA);
    p.watch_word("T2", p.symbols[1][1], 0, 0, WATCH_ZERO);
    launch_plan(p, 0);
    settle_traffic(p);
    check_window_drops(p, 1);
    check_lane_summary(p, 0);
    finish_plan(p);
    check_strobes(p, 3);
    check_underrun(p);
    report_case("T3", "writes reaching the banks around strobe 1's release wait and are not lost", 1);
    report_case("T5", "words written ahead and left unread by an early strobe are discarded, the next symbol takes the slots", 1);
    report_case("T2", "early strobe cuts a 15 kHz second half with word 64 in slot 0: the new symbol's grid word 0 reads zeros", 1);
  endtask

  // Check that every frame of a symbol has reached the banks before a cycle, so that its words wait in their slots
  function automatic bit stored_before(tb_plan p, input tb_symbol symbol, input longint limit);
    longint arrival;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (p.frames[lane][f]) begin
        arrival = p.frames[lane][f].start_cycle + p.frames[lane][f].duration + LATENCY_MARGIN
                  + (p.frames[lane][f].res + gc_pkg::W - 1) / gc_pkg::W;
        if (p.frames[lane][f].target == symbol && arrival > limit) begin
          fail($sformatf("lane %0d antenna %0d sends numerology %0d symbol %0d too late for the case", lane,
                         p.frames[lane][f].antenna, symbol.numerology, symbol.index));
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Cut 15 kHz first halves at FFT 512 so that a block's last read of the cut round is issued in the strobe's cycle 2,
  // which moves that block's H_k just before the release takes it. The second half's discards must still end at
  // C(N / 8) - 1, because grid word 64 takes its lower REs from word C(N / 8).
  // The strobe with sym_index 2 cuts 15 kHz symbol 1 (part from bin 162, C(64) = 23) with block 31's slot of round 62,
  // so every block has moved H to 22. Strobe 27 cuts the second half after round 1 and releases 15 kHz symbol 0 (part
  // from bin 139, C(64) = 29), and strobe 0 cuts its first half with block 0's slot of round 63, so only block 0 has
  // moved its H_k, to 29. Only the 15 kHz part carries traffic, so UNDERRUN stands still from round 7 of each period on.
  task automatic test_cut_first_halves();
    tb_plan p;
    int start_errors;
    bit stored;
    bit second_half_good;
    bit passed_block_good;
    p = new();
    p.fft_log2 = 9;
    p.round_period = 1536;
    p.first_bin = '{8, 162};
    p.num_prb = '{4, 16};
    p.new_first_bin = '{-1, 139};
    p.new_num_prb = '{-1, 16};
    p.numerology_mask[0] = 8'h00;
    p.first_index = 1;
    p.strobe_jump[2] = 27;
    p.strobe_count = 4;
    p.preroll = 40;
    p.gap_override[2] = p.cut_gap(p.fft_size() / 8 - 2, SLOTS_PER_ROUND - 1);
    p.gap_override[27] = p.cut_gap(2, 0);
    p.gap_override[0] = p.cut_gap(p.fft_size() / 8 - 1, 2);
    prepare_plan(p);
    for (int antenna = 0; antenna < 32; antenna++) begin
      p.watch_word("cut_second_half", p.symbols[1][0], antenna, p.fft_size() / 8, WATCH_DATA);
      p.watch_word("cut_passed_block", p.symbols[1][1], antenna, p.fft_size() / 8, WATCH_DATA);
    end
    launch_plan(p, 0);
    stored = stored_before(p, p.symbols[1][0], p.strobe_cycle[1]) && stored_before(p, p.symbols[1][1], p.strobe_cycle[3]);

    // Write the 15 kHz part of symbol 0 while a period is open, so that strobe 27 takes it
    wait_cycle(p.strobe_cycle[0] + 300);
    apb_setting(ADDRESS_PART_FIRST_BIN[1], 32'(p.new_first_bin[1]));

    // Read UNDERRUN once the cut second half has been read, in the quiet rounds of the next period
    wait_cycle(p.strobe_cycle[2] + round_offset(8, p.round_period));
    start_errors = errors;
    check_underrun(p);
    second_half_good = errors == start_errors;
    settle_traffic(p);
    check_drops(p, 3, 1);

    // Read it again once the second half of 15 kHz symbol 0 has been read
    finish_plan(p);
    start_errors = errors;
    check_underrun(p);
    passed_block_good = errors == start_errors;
    report_case("cut_second_half", "15 kHz first half cut with block 31's read of round 62 in the strobe's cycle 2: every antenna's grid word 64 reads part word 23 = C(64), no extra UNDERRUN",
                stored && second_half_good);
    report_case("cut_passed_block", "15 kHz first half cut with block 0's read of round 63 in the strobe's cycle 2: grid word 64 of antenna 0 reads part word 29 = C(64), no extra UNDERRUN",
                stored && passed_block_good);
  endtask

  // Cut a 30 kHz symbol of 192 part words at FFT 1,024 so that block 31's last slot of round 86 is issued in the
  // strobe's cycle 2. Words 0 to 11 of the next symbol were written ahead into slots 0 to 11, and the discard of
  // words 172 to 191 must stop at slot 63. Only those words carry traffic, so UNDERRUN stands still between their
  // last reads and the first read of word 12.
  task automatic test_cut_next_symbol();
    tb_plan p;
    tb_symbol symbol;
    int start_errors;
    bit stored;
    bit next_symbol_good;
    p = new();
    p.fft_log2 = 10;
    p.round_period = 1536;
    p.first_bin = '{10, 8};
    p.num_prb = '{64, 4};
    p.section_prbs = '{4, 4};
    p.numerology_mask[1] = 8'h00;
    p.traffic_first = '{0, 0};
    p.traffic_prbs = '{4, 1 << 20};
    p.first_index = 7;
    p.strobe_count = 2;
    p.preroll = 40;
    p.gap_override[8] = p.cut_gap(86, SLOTS_PER_ROUND - 1);
    prepare_plan(p);
    symbol = p.symbols[0][1];
    for (int antenna = 0; antenna < 32; antenna++) begin
      p.watch_word("cut_next_symbol", symbol, antenna, 2, WATCH_DATA);
      p.watch_word("cut_next_symbol", symbol, antenna, 3, WATCH_DATA);
    end
    launch_plan(p, 0);
    stored = stored_before(p, symbol, p.strobe_cycle[1]);
    settle_traffic(p);
    check_drops(p, 1, 1);

    // Read UNDERRUN after the last reads of words 0 and 1, in grid word 4, and before the first read of an empty word
    wait_cycle(p.read_cycle(symbol, 31, 4) + UNDERRUN_LAG);
    start_errors = errors;
    check_underrun(p);
    if (cycle >= p.read_cycle(symbol, 0, first_use(3 * p.traffic_prbs[0], symbol.first_bin))) begin
      fail("case cut_next_symbol: UNDERRUN was read after the reads of empty part words began");
    end
    next_symbol_good = errors == start_errors;
    finish_plan(p);
    report_case("cut_next_symbol", "30 kHz symbol cut with block 31's read of round 86 in the strobe's cycle 2: words 0 and 1 of the next symbol, written ahead into slots 0 and 1, are read in grid words 2 and 3, no extra UNDERRUN",
                stored && next_symbol_good);
  endtask

  // Start blocks dropped while a lane's elastic buffer is held
  // A lone start block comes inside the hold and idle blocks follow, then a whole frame of an eAxC that no map entry
  // has. The dropped start must not open a frame, so each such pair counts one frame and no aborted frame.
  localparam int HELD_START_GAP = 200;
  localparam int LINK_RESET_BLOCKS = 20;
  localparam int CORE_RESET_BLOCKS = 32;

  // Build a frame of an unknown eAxC
  function automatic byte_q_t unknown_frame();
    tb_plan p;
    tb_symbol symbol;
    p = new();
    symbol = new(0, 0, 0, p.first_bin[0], 1, 0);
    return build_frame(p.header_of(symbol, 16'hBEEF), p.random_section(0, 0, 1, 6), 0);
  endfunction

  // Send a lone start block after a number of blocks, and the whole frame after the gap
  // Each queue ends in an idle block, as the plan's frames do, because the sender replaces the last block of a queue
  // with an idle one. The task returns once the frame's last block has left the decoder, so that a reset that
  // follows cuts nothing.
  task automatic send_held_start(input int lane, input int delay, input byte_q_t bytes);
    block_q_t blocks;
    blocks = encode_frame(bytes);
    repeat (delay) @(negedge rx_clk[lane]);
    sending[lane] = {};
    sending[lane].push_back(blocks[0]);
    sending[lane].push_back(idle_block());
    repeat (HELD_START_GAP) @(negedge rx_clk[lane]);
    sending[lane] = blocks;
    sending[lane].push_back(idle_block());
    wait (sending[lane].size() == 0);
    repeat (8) @(negedge rx_clk[lane]);
  endtask

  // Reset a lane's link and send the lone start block a number of blocks after the reset ends
  task automatic held_start_link(input int lane, input int offset, input byte_q_t bytes);
    @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b0;
    repeat (LINK_RESET_BLOCKS) @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b1;
    send_held_start(lane, offset, bytes);
  endtask

  // Send the lone start block a number of blocks before or after the core reset ends
  task automatic held_start_core(input int lane, input int offset, input byte_q_t bytes);
    wait (core_rst_n === 1'b0);
    send_held_start(lane, CORE_RESET_BLOCKS + offset, bytes);
  endtask

  // Check a lane's frame counters after a number of held start blocks, each followed by a whole frame
  task automatic check_held_starts(input int lane, input int pairs, input string when);
    check_lane_counter(lane, LANE_FRAMES, {"FRAMES after ", when}, pairs);
    check_lane_counter(lane, LANE_ABORTED_FRAMES, {"ABORTED_FRAMES after ", when}, 0);
    check_lane_counter(lane, LANE_UNKNOWN_EAXC, {"UNKNOWN_EAXC after ", when}, pairs);
  endtask

  task automatic test_held_start();
    byte_q_t bytes;
    int offsets [2][4];
    int start_errors;
    bytes = unknown_frame();

    // Reset every lane's link twice, with the start block 5 to 25 blocks after each reset ends
    // The counters start from zero, because the run resets the core before this case.
    start_errors = errors;
    offsets = '{'{5, 11, 18, 25}, '{8, 14, 21, 24}};
    for (int round = 0; round < 2; round++) begin
      fork
        held_start_link(0, offsets[round][0], bytes);
        held_start_link(1, offsets[round][1], bytes);
        held_start_link(2, offsets[round][2], bytes);
        held_start_link(3, offsets[round][3], bytes);
      join
    end
    repeat (100) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      check_held_starts(lane, 2, $sformatf("start blocks %0d and %0d blocks after link resets", offsets[0][lane], offsets[1][lane]));
    end
    report_case("held_start", "lone start block 5 to 25 blocks after a link reset, inside the buffer's hold, then a whole frame of an unknown eAxC: one frame and no aborted frame each",
                errors == start_errors);

    // Reset the core once, with the start block from 10 blocks before to 10 blocks after the reset ends
    start_errors = errors;
    offsets[0] = '{-10, -3, 3, 10};
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_BLOCKS) @(negedge rx_clk[0]);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      held_start_core(0, offsets[0][0], bytes);
      held_start_core(1, offsets[0][1], bytes);
      held_start_core(2, offsets[0][2], bytes);
      held_start_core(3, offsets[0][3], bytes);
    join
    forget_settings();
    repeat (100) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      check_held_starts(lane, 1, $sformatf("a start block %0d blocks from the end of a core reset", offsets[0][lane]));
    end
    report_case("held_start_core", "lone start block from 10 blocks before to 10 blocks after a core reset ends, then a whole frame of an unknown eAxC: one frame, no aborted frame",
                errors == start_errors);
  endtask

  // The first frame after a reset, cut at once
  // Well after the write side is back, a lane sees a start block and, in the very next block, either the start of a
  // whole frame of an unknown eAxC or an undefined control block, with the whole frame 60 blocks after the first
  // start. The first start is the next start block after the reset, so its frame counts and is cut: two frames, one
  // aborted, one unknown eAxC, no format error, and one block error for the control block.
  localparam int CUT_FIRST_GAP = 200;
  localparam int CUT_FIRST_FRAME_GAP = 60;
  localparam byte unsigned UNDEFINED_TYPE = 8'h2D;

  // Send the start block and what cuts its frame, then wait until the last block has left the decoder
  task automatic send_cut_first(input int lane, input bit error_block, input byte_q_t bytes);
    block_q_t blocks;
    byte unsigned fields [8];
    blocks = encode_frame(bytes);
    fields = '{default: 8'h00};
    repeat (CUT_FIRST_GAP) @(negedge rx_clk[lane]);
    sending[lane] = {};
    sending[lane].push_back(blocks[0]);
    if (error_block) begin
      sending[lane].push_back(control_block(UNDEFINED_TYPE, fields));
      sending[lane].push_back(idle_block());
      repeat (CUT_FIRST_FRAME_GAP) @(negedge rx_clk[lane]);
      sending[lane] = blocks;
    end else begin
      foreach (blocks[k]) begin
        sending[lane].push_back(blocks[k]);
      end
    end
    sending[lane].push_back(idle_block());
    wait (sending[lane].size() == 0);
    repeat (8) @(negedge rx_clk[lane]);
  endtask

  // Reset one lane's link if the form asks for it, or wait for the core reset, then send the pair. The probed lane
  // also reads EB_HIGH_WATER 100 blocks after the reset, once its write side is back and before the first start: no
  // word has entered the buffer since the core reset at the round's start, so it reads 0 (specification, Elastic
  // buffer). One APB read takes about 55 blocks, so one lane a round is probed.
  localparam int CUT_FIRST_PROBE_GAP = 100;

  task automatic cut_first_lane(input string form, input int lane, input bit error_block, input byte_q_t bytes,
                                input bit probe);
    if (form == "link") begin
      @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b0;
      repeat (LINK_RESET_BLOCKS) @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
    end else if (form == "core") begin
      wait (core_rst_n === 1'b0);
      wait (core_rst_n === 1'b1);
    end
    fork
      send_cut_first(lane, error_block, bytes);
      if (probe) begin
        repeat (CUT_FIRST_PROBE_GAP) @(negedge rx_clk[lane]);
        apb_expect($sformatf("lane %0d EB_HIGH_WATER before the first start after a %s reset", lane, form),
                   lane_address(lane, LANE_EB_HIGH_WATER), 0);
      end
    join
  endtask

  // Pulse the core reset if the form asks for it
  task automatic cut_first_core_reset(input string form);
    if (form == "core") begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (CORE_RESET_BLOCKS) @(negedge rx_clk[0]);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
  endtask

  // Reset every domain as at power-on, then one domain if the form asks for it; each lane waits for the gap from the
  // end of the last reset. Lanes whose number plus the round is odd cut the frame with the control block. The
  // probed lane is 0 and 1 in the power-on rounds, 2 and 3 after link resets and 1 and 2 after core resets.
  task automatic cut_first_round(input string form, input int round, input byte_q_t bytes, output bit good);
    int start_errors;
    int probed;
    bit error_block;
    string cut;
    start_errors = errors;
    probed = ((form == "link") ? 2 : (form == "core") ? 1 : 0) + round;
    reset_all();
    fork
      cut_first_core_reset(form);
      cut_first_lane(form, 0, round % 2 == 1, bytes, probed == 0);
      cut_first_lane(form, 1, (1 + round) % 2 == 1, bytes, probed == 1);
      cut_first_lane(form, 2, round % 2 == 1, bytes, probed == 2);
      cut_first_lane(form, 3, (1 + round) % 2 == 1, bytes, probed == 3);
    join
    if (form == "core") begin
      forget_settings();
    end
    repeat (100) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      error_block = (lane + round) % 2 == 1;
      cut = error_block ? "a control block" : "a start";
      check_lane_counter(lane, LANE_FRAMES, $sformatf("FRAMES, first frame after a %s reset cut by %s", form, cut), 2);
      check_lane_counter(lane, LANE_ABORTED_FRAMES, $sformatf("ABORTED_FRAMES, first frame after a %s reset cut", form), 1);
      check_lane_counter(lane, LANE_UNKNOWN_EAXC, $sformatf("UNKNOWN_EAXC, first frame after a %s reset cut", form), 1);
      check_lane_counter(lane, LANE_FORMAT_ERRORS, $sformatf("FORMAT_ERRORS, first frame after a %s reset cut", form), 0);
      check_lane_counter(lane, LANE_BLOCK_ERRORS, $sformatf("BLOCK_ERRORS, first frame after a %s reset cut by %s", form, cut), error_block ? 1 : 0);
    end
    good = errors == start_errors;
  endtask

  task automatic test_cut_first();
    byte_q_t bytes;
    bit good [2];
    bytes = unknown_frame();
    for (int round = 0; round < 2; round++) begin
      cut_first_round("power_on", round, bytes, good[round]);
    end
    report_case("cut_first_power_on", "all domains reset as at power-on, then a start block 200 blocks later cut in the next block by a frame's start or an undefined control block: FRAMES 2, ABORTED_FRAMES 1, UNKNOWN_EAXC 1, FORMAT_ERRORS 0, BLOCK_ERRORS 0 or 1, EB_HIGH_WATER 0 before the first start",
                good[0] && good[1]);
    for (int round = 0; round < 2; round++) begin
      cut_first_round("link", round, bytes, good[round]);
    end
    report_case("cut_first_link", "a start block 200 blocks after a link reset cut in the next block by a frame's start or an undefined control block: FRAMES 2, ABORTED_FRAMES 1, UNKNOWN_EAXC 1, FORMAT_ERRORS 0, BLOCK_ERRORS 0 or 1, EB_HIGH_WATER 0 before the first start",
                good[0] && good[1]);
    for (int round = 0; round < 2; round++) begin
      cut_first_round("core", round, bytes, good[round]);
    end
    report_case("cut_first_core", "a start block 200 blocks after a core reset cut in the next block by a frame's start or an undefined control block: FRAMES 2, ABORTED_FRAMES 1, UNKNOWN_EAXC 1, FORMAT_ERRORS 0, BLOCK_ERRORS 0 or 1, EB_HIGH_WATER 0 before the first start",
                good[0] && good[1]);
  endtask

  // Releases whose discards start from a bound that the cut round moved just before, start blocks that a held elastic
  // buffer drops, and the first frame after a reset cut at once, each part from a fresh reset
  task automatic test_discards();
    test_cut_first_halves();
    reset_all();
    test_cut_next_symbol();
    reset_all();
    test_held_start();
    test_cut_first();
  endtask

  // FFT 4096 with the 273-PRB carrier at first bin 410, outside the short runs
  task automatic test_carrier_273();
    tb_plan p;
    p = light_plan(4'b1111, 8'h01);
    p.fft_log2 = 12;
    p.first_bin = '{410, 410};
    p.num_prb = '{273, 273};
    p.section_prbs = '{16, 16};
    p.traffic_first = '{0, 1};
    p.round_period = 1644;
    p.preroll = 3000;
    prepare_plan(p);
    launch_plan(p, 0);
    settle_traffic(p);
    check_drops(p, 0, 1);
    check_lane_summary(p, 0);
    finish_plan(p);
    check_underrun(p);
  endtask

  // Test dispatch
  initial begin
    cycle = 0;
    apb_done_time = -1.0;
    errors = 0;
    error_prints = 0;
    plan_active = 1'b0;
    strobe_next = 0;
    output_latency = -1;
    release_worst = 0;
    late_starts = 0;
    monitor_quiet = 1'b1;
    manual_strobe = 1'b0;
    manual_index = '0;
    last_period_seen = -1;
    burst_figure = 0.0;
    watchdog_cycle = 200000;
    clocks_running = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_ppm[lane] = 0.0;
      frame_next[lane] = 0;
      force_next[lane] = 1'b0;
      burst_res[lane] = 0;
      burst_edges[lane] = 0;
      run_res[lane] = 0;
      run_frames[lane] = 0;
      rx_edge[lane] = 0;
      previous_end_edge[lane] = -1;
      current_frame[lane] = null;
      frame_open[lane] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.678;
    end
    void'($urandom(seed));
    trace_frames = $test$plusargs("trace_frames");
    if (test_name == "acceptance" || test_name == "envelope_break") begin
      lane_ppm = '{-100.0, -40.0, 40.0, 100.0};
    end
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    reset_all();

    case (test_name)
      "workload": test_workload();
      "acceptance": test_acceptance();
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "reset_apb": test_reset_apb();
      "errors": test_errors();
      "reprogram": test_reprogram();
      "part_offsets": test_part_offsets();
      "alignment": test_alignment();
      "staggered": test_staggered();
      "envelope_overflow": test_envelope_overflow();
      "envelope_break": test_envelope_break();
      "bank_rewrite": begin
        test_bank_rewrite();
        reset_all();
        test_discards();
      end
      "discards": test_discards();
      "carrier_273": test_carrier_273();
      default: fail({"unknown test ", test_name});
    endcase

    // Verdict
    plan_active = 1'b0;
    if (late_starts > 0) begin
      fail($sformatf("%0d frames left the bench more than 60 cycles after their planned start", late_starts));
    end
    $display("FIGURE release_cycles %0d", release_worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
