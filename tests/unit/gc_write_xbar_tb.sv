// Write crossbar unit testbench

module gc_write_xbar_tb;

  localparam int LANES = gc_pkg::LANES;
  localparam int BANKS = gc_pkg::BANKS;
  localparam int DEPTH = gc_pkg::LANDING_DEPTH;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic [LANES-1:0]              wr_valid;
  logic [LANES-1:0][2:0]         wr_antenna;
  logic [LANES-1:0]              wr_numerology;
  logic [LANES-1:0][4:0]         wr_symbol;
  logic [LANES-1:0][9:0]         wr_word;
  logic [LANES-1:0][127:0]       wr_data;
  logic [LANES-1:0]              wr_credit;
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
  logic                          strobe_captured;
  logic [LANES-1:0]              write_valid;
  logic [LANES-1:0][3:0]         write_bank;
  logic [LANES-1:0][7:0]         write_address;
  logic [LANES-1:0][127:0]       write_data_west;
  logic [LANES-1:0][127:0]       write_data_east;
  logic [2:0]                    drop_out_of_part;
  logic [2:0]                    drop_outside_window;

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

  // ------------------------------------------------------------------ lanes

  typedef struct {
    int           antenna;
    int           numerology;
    int           symbol;
    int           word;
    logic [127:0] data;
    bit           dropped;
  } lane_write_t;

  lane_write_t lane_queue [LANES][$];
  lane_write_t sent [LANES][$];
  int          lane_credit [LANES];
  int          credits_back [LANES];
  int          errors;
  int          granted_count;
  int          drops [2];
  int          bank_busy_violations;
  int          grant_order [$];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        lane_credit[l] = DEPTH;
        credits_back[l] = 0;
        wr_valid[l] <= 1'b0;
      end else begin
        lane_credit[l] += int'(wr_credit[l]);
        credits_back[l] += int'(wr_credit[l]);
        if (lane_credit[l] < 0 || lane_credit[l] > DEPTH) begin
          $display("FAIL lane %0d holds %0d credits", l, lane_credit[l]);
          errors++;
        end
        if (lane_queue[l].size() != 0 && lane_credit[l] > 0) begin
          lane_write_t entry;
          entry = lane_queue[l].pop_front();
          sent[l].push_back(entry);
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

  // ------------------------------------------------------------------ bank side

  logic [BANKS-1:0]            last_busy;
  logic [3:0]                  strobe_history;
  logic [LANES-1:0]            data_due;
  logic [LANES-1:0][127:0]     data_expected;

  // Check each granted write against the one it carries, in lane order, and its data a cycle later
  always @(posedge clk) begin
    last_busy <= read_busy;
    strobe_history <= {strobe_history[2:0], strobe_captured};
    if (rst) begin
      data_due <= '0;
      strobe_history <= '0;
    end else begin
      drops[0] += int'(drop_out_of_part);
      drops[1] += int'(drop_outside_window);
      for (int l = 0; l < LANES; l++) begin
        if (data_due[l] && (write_data_west[l] != data_expected[l] || write_data_east[l] != data_expected[l])) begin
          $display("FAIL lane %0d data %h/%h, expected %h", l, write_data_west[l], write_data_east[l],
            data_expected[l]);
          errors++;
        end
        data_due[l] <= write_valid[l];
        if (write_valid[l]) begin
          lane_write_t entry;
          int          window;
          while (sent[l].size() > 1 && sent[l][0].dropped) begin
            void'(sent[l].pop_front());
          end
          entry = sent[l].pop_front();
          window = 16 * l + 2 * entry.antenna + entry.numerology;
          data_expected[l] <= entry.data;
          grant_order.push_back(l);
          granted_count++;
          if (last_busy[write_bank[l]] || strobe_history != '0) begin
            bank_busy_violations++;
          end
          for (int m = 0; m < l; m++) begin
            if (write_valid[m] && write_bank[m] == write_bank[l]) begin
              $display("FAIL bank %0d granted to lanes %0d and %0d", write_bank[l], m, l);
              errors++;
            end
          end
          if (int'(write_bank[l]) != (entry.word + window) % 16
              || write_address[l] != 8'(4 * window + (entry.word / 16) % 4)) begin
            $display("FAIL lane %0d word %0d of window %0d: bank %0d address %h", l, entry.word,
              window, write_bank[l], write_address[l]);
            errors++;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------ stimulus

  // Queue one write
  task automatic queue_word(int lane, int antenna, int numerology, int symbol, int word, bit dropped = 1'b0);
    lane_write_t entry;
    entry.dropped = dropped;
    entry.antenna = antenna;
    entry.numerology = numerology;
    entry.symbol = symbol;
    entry.word = word;
    entry.data = {32'(lane), 32'(antenna), 32'(symbol), 32'(word)} ^ {4{32'h9e37_79b9}};
    lane_queue[lane].push_back(entry);
  endtask

  // Wait for every queued write to leave its lane and cross
  task automatic settle();
    int busy;
    do begin
      @(posedge clk);
      busy = 0;
      for (int l = 0; l < LANES; l++) begin
        busy += lane_queue[l].size();
      end
    end while (busy != 0);
    repeat (30) @(posedge clk);
  endtask

  initial begin
    int count_before;
    errors = 0;
    granted_count = 0;
    drops = '{0, 0};
    bank_busy_violations = 0;
    wr_valid = '0;
    window_current = {5'd3, 5'd10};
    window_next = {5'd4, 5'd11};
    window_done = 2'b00;
    window_low = {11'd0, 11'd0};
    window_high = {12'd64, 12'd64};
    window_next_limit = {7'd0, 7'd0};
    part_words_current = {11'd200, 11'd200};
    part_words_next = {11'd200, 11'd200};
    window_low_after = window_low;
    window_high_after = window_high;
    window_done_after = window_done;
    window_low_moved = '0;
    window_high_moved = '0;
    read_busy = '0;
    strobe_captured = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // Map every lane, antenna and numerology to its bank and address
    $display("mapping of words to banks and addresses");
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 8; a++) begin
        for (int w = 0; w < 64; w += 7) begin
          queue_word(l, a, w % 2, w % 2 == 0 ? 10 : 3, w);
        end
      end
    end
    settle();
    if (granted_count != LANES * 8 * 10) begin
      $display("FAIL %0d grants, expected %0d", granted_count, LANES * 8 * 10);
      errors++;
    end

    // Hold every bank busy: a lane stops after its credits and resumes after
    $display("credits with every bank busy");
    read_busy <= '1;
    for (int w = 0; w < 40; w++) begin
      queue_word(0, 1, 0, 10, w);
    end
    repeat (100) @(posedge clk);
    if (sent[0].size() != DEPTH) begin
      $display("FAIL lane 0 sent %0d writes into a blocked crossbar, expected %0d", sent[0].size(), DEPTH);
      errors++;
    end
    count_before = credits_back[0];
    read_busy <= '0;
    settle();
    if (credits_back[0] - count_before != 40) begin
      $display("FAIL %0d credits came back for 40 writes", credits_back[0] - count_before);
      errors++;
    end

    // Let two lanes meet on every bank and take turns
    $display("two lanes on one bank");
    grant_order.delete();
    for (int i = 0; i < 6; i++) begin
      queue_word(0, 0, 0, 10, 5);
      queue_word(1, 0, 0, 10, 5);
    end
    settle();
    for (int i = 2; i < grant_order.size(); i++) begin
      if (grant_order[i] == grant_order[i-1] && grant_order[i] == grant_order[i-2]) begin
        $display("FAIL lane %0d won three times in a row", grant_order[i]);
        errors++;
      end
    end

    // Refuse writes outside the part or the window, and hold writes back around a strobe
    $display("drops and write block");
    count_before = granted_count;
    queue_word(2, 0, 0, 10, 200);
    queue_word(2, 0, 0, 4, 5);
    queue_word(2, 0, 0, 11, 5);
    queue_word(3, 0, 1, 3, 70);
    settle();
    void'(sent[2].pop_front());
    void'(sent[2].pop_front());
    void'(sent[2].pop_front());
    void'(sent[3].pop_front());
    if (drops[0] != 1 || drops[1] != 3 || granted_count != count_before) begin
      $display("FAIL drops %0d out of part and %0d outside the window, %0d grants", drops[0], drops[1],
        granted_count - count_before);
      errors++;
    end
    strobe_captured <= 1'b1;
    queue_word(3, 2, 1, 3, 9);
    repeat (40) @(posedge clk);
    if (granted_count != count_before) begin
      $display("FAIL a write passed a write block");
      errors++;
    end
    strobe_captured <= 1'b0;
    settle();
    if (granted_count != count_before + 1) begin
      $display("FAIL the blocked write did not pass after the block");
      errors++;
    end

    // Pick each block's bounds by its lane and antenna, also for entries checked as the follower
    // Block 4a + L is lane L antenna a. The banks are held busy, so the writes queue up behind each other and
    // antennas with moved and unmoved bounds alternate between the head and its follower.
    $display("bounds of the blocks that the round has passed");
    count_before = granted_count;
    drops = '{0, 0};
    window_low_after = {11'd0, 11'd10};
    window_high_after = {12'd64, 12'd74};
    window_low_moved = 32'd1 << 9;
    window_high_moved = 32'd1 << 22;
    read_busy <= '1;
    for (int w = 66; w < 69; w++) begin
      queue_word(2, 5, 0, 10, w);
      queue_word(2, 4, 0, 10, w, 1'b1);
    end
    for (int w = 5; w < 8; w++) begin
      queue_word(1, 2, 0, 10, w, 1'b1);
      queue_word(1, 3, 0, 10, w);
    end
    queue_word(0, 2, 0, 10, 5);
    queue_word(3, 5, 0, 10, 66, 1'b1);
    repeat (40) @(posedge clk);
    read_busy <= '0;
    settle();
    for (int l = 0; l < LANES; l++) begin
      while (sent[l].size() > 0 && sent[l][0].dropped) begin
        void'(sent[l].pop_front());
      end
      if (sent[l].size() != 0) begin
        $display("FAIL lane %0d has %0d writes neither granted nor dropped", l, sent[l].size());
        errors++;
      end
    end
    if (drops[1] != 7 || granted_count != count_before + 7) begin
      $display("FAIL %0d drops outside the window and %0d grants, expected 7 and 7", drops[1],
        granted_count - count_before);
      errors++;
    end
    window_low_after = window_low;
    window_high_after = window_high;
    window_low_moved = '0;
    window_high_moved = '0;

    if (bank_busy_violations != 0) begin
      $display("FAIL %0d grants to a bank the read-out had taken", bank_busy_violations);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS gc_write_xbar_tb: %0d grants", granted_count);
    end else begin
      $display("FAIL gc_write_xbar_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
