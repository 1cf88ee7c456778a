// Write crossbar from the lanes to the grid banks

module gc_write_xbar (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,

  // Lane write ports
  input  logic [gc_pkg::LANES-1:0]                      wr_valid,
  input  logic [gc_pkg::LANES-1:0][2:0]                 wr_antenna,
  input  logic [gc_pkg::LANES-1:0]                      wr_numerology,
  input  logic [gc_pkg::LANES-1:0][4:0]                 wr_symbol,
  input  logic [gc_pkg::LANES-1:0][9:0]                 wr_word,
  input  logic [gc_pkg::LANES-1:0][127:0]               wr_data,
  output logic [gc_pkg::LANES-1:0]                      wr_credit,

  // Window of each numerology
  input  logic [1:0][4:0]                               window_current,
  input  logic [1:0][4:0]                               window_next,
  input  logic [1:0]                                    window_done,
  input  logic [1:0][10:0]                              window_low,
  input  logic [1:0][11:0]                              window_high,
  input  logic [1:0][6:0]                               window_next_limit,
  input  logic [1:0][10:0]                              part_words_current,
  input  logic [1:0][10:0]                              part_words_next,

  // Bounds of the blocks that the round in progress has passed, and which blocks those are
  // Block 4a + L reads lane L antenna a.
  input  logic [1:0][10:0]                              window_low_after,
  input  logic [1:0][11:0]                              window_high_after,
  input  logic [1:0]                                    window_done_after,
  input  logic [31:0]                                   window_low_moved,
  input  logic [31:0]                                   window_high_moved,

  // Banks whose macro pins the read-out takes three cycles later
  input  logic [gc_pkg::BANKS-1:0]                      read_busy,

  // Strobe captured at its pin
  input  logic                                          strobe_captured,

  // Granted writes towards the banks
  output logic [gc_pkg::LANES-1:0]                      write_valid,
  output logic [gc_pkg::LANES-1:0][3:0]                 write_bank,
  output logic [gc_pkg::LANES-1:0][7:0]                 write_address,
  output logic [gc_pkg::LANES-1:0][127:0]               write_data_west,
  output logic [gc_pkg::LANES-1:0][127:0]               write_data_east,

  // Writes dropped here
  output logic [2:0]                                    drop_out_of_part,
  output logic [2:0]                                    drop_outside_window
);

  localparam int LANES = gc_pkg::LANES;
  localparam int STAGES = gc_pkg::XBAR_STAGES;
  localparam int FIELD_BITS = 3 + 1 + 5 + 10 + 128;
  localparam int BLOCK_CYCLES = 4;

  logic [LANES-1:0]                 landing_valid;
  logic [LANES-1:0][FIELD_BITS-1:0] landing_fields;
  logic [LANES-1:0][2:0]            landing_antenna;
  logic [LANES-1:0]                 landing_numerology;
  logic [LANES-1:0][4:0]            landing_symbol;
  logic [LANES-1:0][9:0]            landing_word;
  logic [LANES-1:0][127:0]          landing_data;

  logic [LANES-1:0]                 head_valid;
  logic [LANES-1:0][2:0]            head_antenna;
  logic [LANES-1:0]                 head_numerology;
  logic [LANES-1:0][4:0]            head_symbol;
  logic [LANES-1:0][9:0]            head_word;
  logic [LANES-1:0][3:0]            head_bank;
  logic [LANES-1:0]                 follow_valid;
  logic [LANES-1:0][2:0]            follow_antenna;
  logic [LANES-1:0]                 follow_numerology;
  logic [LANES-1:0][4:0]            follow_symbol;
  logic [LANES-1:0][9:0]            follow_word;
  logic [LANES-1:0][127:0]          head_data;
  logic [LANES-1:0]                 head_out_of_part;
  logic [LANES-1:0]                 head_outside;
  logic [LANES-1:0]                 follow_out_of_part;
  logic [LANES-1:0]                 follow_outside;

  logic [LANES-1:0]                 checked;
  logic [LANES-1:0]                 out_of_part;
  logic [LANES-1:0]                 outside_window;
  logic [LANES-1:0]                 request;
  logic [LANES-1:0]                 drop;
  logic [LANES-1:0]                 grant;
  logic [LANES-1:0]                 pop;
  logic [BLOCK_CYCLES-2:0]          strobe_seen;
  logic                             block;
  logic [2:0]                       out_of_part_count;
  logic [2:0]                       outside_window_count;

  // Carry each lane's writes across the strip
  gc_control_pipe #(
    .WIDTH  (LANES),
    .STAGES (STAGES)
  ) u_valid_pipe (
    .clk (clk),
    .rst (rst),
    .d   (wr_valid),
    .q   (landing_valid)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gc_data_pipe #(
      .WIDTH  (FIELD_BITS),
      .STAGES (STAGES)
    ) u_field_pipe (
      .clk (clk),
      .d   ({wr_antenna[l], wr_numerology[l], wr_symbol[l], wr_word[l], wr_data[l]}),
      .q   (landing_fields[l])
    );

    assign {landing_antenna[l], landing_numerology[l], landing_symbol[l], landing_word[l], landing_data[l]} =
      landing_fields[l];

    // Land the write next to the bank row
    gc_landing_fifo u_fifo (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .push_valid        (landing_valid[l]),
      .push_antenna      (landing_antenna[l]),
      .push_numerology   (landing_numerology[l]),
      .push_symbol       (landing_symbol[l]),
      .push_word         (landing_word[l]),
      .push_bank         (landing_word[l][3:0] + {landing_antenna[l], landing_numerology[l]}),
      .push_data         (landing_data[l]),
      .head_valid        (head_valid[l]),
      .head_antenna      (head_antenna[l]),
      .head_numerology   (head_numerology[l]),
      .head_symbol       (head_symbol[l]),
      .head_word         (head_word[l]),
      .head_bank         (head_bank[l]),
      .follow_valid      (follow_valid[l]),
      .follow_antenna    (follow_antenna[l]),
      .follow_numerology (follow_numerology[l]),
      .follow_symbol     (follow_symbol[l]),
      .follow_word       (follow_word[l]),
      .pop               (pop[l]),
      .head_data         (head_data[l])
    );
  end

  // Check a write against its window
  // Both numerologies, and the bounds before and after the block's move, are checked side by side, and the entry's
  // numerology and its block's flags pick a result at the end, so neither selects the bounds ahead of the comparators.
  function automatic logic [1:0] check(
    input logic [4:0]       symbol,
    input logic             numerology,
    input logic [9:0]       word,
    input logic             low_moved,
    input logic             high_moved,
    input logic [1:0][4:0]  current,
    input logic [1:0][4:0]  next,
    input logic [1:0]       done,
    input logic [1:0][10:0] low,
    input logic [1:0][11:0] high,
    input logic [1:0]       done_after,
    input logic [1:0][10:0] low_after,
    input logic [1:0][11:0] high_after,
    input logic [1:0][6:0]  next_limit,
    input logic [1:0][10:0] words_current,
    input logic [1:0][10:0] words_next
  );
    logic [1:0] is_current;
    logic [1:0] is_next;
    logic [1:0] beyond_part;
    logic [1:0] in_window;
    logic [1:0] above_low;
    logic [1:0] above_low_after;
    logic [1:0] below_high;
    logic [1:0] below_high_after;
    for (int n = 0; n < 2; n++) begin
      above_low[n] = {1'b0, word} >= low[n];
      above_low_after[n] = {1'b0, word} >= low_after[n];
      below_high[n] = !done[n] && {2'b0, word} < high[n];
      below_high_after[n] = !done_after[n] && {2'b0, word} < high_after[n];
      is_current[n] = symbol == current[n];
      is_next[n] = symbol == next[n];
      if (is_next[n]) begin
        beyond_part[n] = {1'b0, word} >= words_next[n];
      end else begin
        beyond_part[n] = {1'b0, word} >= words_current[n];
      end
      if (is_current[n]) begin
        in_window[n] = (low_moved ? above_low_after[n] : above_low[n])
          && (high_moved ? below_high_after[n] : below_high[n]);
      end else if (is_next[n]) begin
        in_window[n] = word < {3'b0, next_limit[n]};
      end else begin
        in_window[n] = 1'b0;
      end
    end
    return {beyond_part[numerology], !beyond_part[numerology] && !in_window[numerology]};
  endfunction

  // Check the head and its follower
  // The result is registered with the head, so the arbiter starts from flops. An entry that lands straight in the
  // empty head is checked a cycle later from the head's flops, so no check starts at the far end of a lane's
  // pipeline, and the check stays one cycle ahead of the grant.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      {head_out_of_part[l], head_outside[l]} = check(head_symbol[l], head_numerology[l], head_word[l],
        window_low_moved[{head_antenna[l], 2'(l)}], window_high_moved[{head_antenna[l], 2'(l)}],
        window_current, window_next, window_done, window_low, window_high, window_done_after, window_low_after,
        window_high_after, window_next_limit, part_words_current, part_words_next);
      {follow_out_of_part[l], follow_outside[l]} = check(follow_symbol[l], follow_numerology[l],
        follow_word[l], window_low_moved[{follow_antenna[l], 2'(l)}],
        window_high_moved[{follow_antenna[l], 2'(l)}], window_current, window_next, window_done, window_low,
        window_high, window_done_after, window_low_after, window_high_after, window_next_limit, part_words_current,
        part_words_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        checked[l] <= 1'b0;
      end else begin
        checked[l] <= pop[l] ? follow_valid[l] : head_valid[l];
      end
      out_of_part[l] <= pop[l] ? follow_out_of_part[l] : head_out_of_part[l];
      outside_window[l] <= pop[l] ? follow_outside[l] : head_outside[l];
    end
  end

  assign request = head_valid & checked & ~out_of_part & ~outside_window;
  assign drop = head_valid & checked & (out_of_part | outside_window);

  // Hold the writes back around a strobe
  // A granted write takes its bank three cycles after the grant. A release's own read takes its bank five cycles
  // after the strobe is at its pin, too early for the read-out to claim it, and the window of the new period is
  // first checked for grants six cycles after the strobe, so nothing is granted two to five cycles after it.
  // Register the block itself, so the grant starts from one flop
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_seen <= '0;
      block <= 1'b0;
    end else begin
      strobe_seen <= {strobe_seen[BLOCK_CYCLES-3:0], strobe_captured};
      block <= strobe_captured || strobe_seen != '0;
    end
  end

  // Grant the heads whose banks are free
  gc_bank_arbiter u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .bank    (head_bank),
    .busy    (read_busy),
    .block   (block),
    .grant   (grant)
  );

  // Pop granted and dropped heads
  assign pop = grant | (drop & {LANES{!block}});

  // Register the granted writes
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      write_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      write_bank[l] <= head_bank[l];
      write_address[l] <= {2'(l), head_antenna[l], head_numerology[l], head_word[l][5:4]};
    end
  end

  // Copy the data of each granted write towards either half of the bank row
  for (genvar l = 0; l < LANES; l++) begin : g_data
    logic west_clk;
    logic east_clk;

    gc_clock_gate u_west_gate (
      .clk         (clk),
      .enable      (write_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (west_clk)
    );

    gc_clock_gate u_east_gate (
      .clk         (clk),
      .enable      (write_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (east_clk)
    );

    logic [127:0] west_data;
    logic [127:0] east_data;

    always_ff @(posedge west_clk) begin
      west_data <= head_data[l];
    end

    always_ff @(posedge east_clk) begin
      east_data <= head_data[l];
    end

    assign write_data_west[l] = west_data;
    assign write_data_east[l] = east_data;
  end

  // Return a credit for every freed entry
  gc_control_pipe #(
    .WIDTH  (LANES),
    .STAGES (STAGES)
  ) u_credit_pipe (
    .clk (clk),
    .rst (rst),
    .d   (pop),
    .q   (wr_credit)
  );

  // Count the drops
  always_comb begin
    out_of_part_count = '0;
    outside_window_count = '0;
    for (int l = 0; l < LANES; l++) begin
      out_of_part_count += 3'(pop[l] && out_of_part[l]);
      outside_window_count += 3'(pop[l] && outside_window[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_out_of_part <= '0;
      drop_outside_window <= '0;
    end else begin
      drop_out_of_part <= out_of_part_count;
      drop_outside_window <= outside_window_count;
    end
  end

endmodule
