// Grid composer top

module gc_top (
  // Core clock and reset
  input  logic          core_clk,
  input  logic          core_rst_n,

  // Register port clock and reset
  input  logic          pclk,
  input  logic          presetn,

  // Fronthaul lanes
  input  logic          rx_clk0,
  input  logic          rx_clk1,
  input  logic          rx_clk2,
  input  logic          rx_clk3,
  input  logic          rx_rst_n0,
  input  logic          rx_rst_n1,
  input  logic          rx_rst_n2,
  input  logic          rx_rst_n3,
  input  logic [65:0]   rx_data0,
  input  logic [65:0]   rx_data1,
  input  logic [65:0]   rx_data2,
  input  logic [65:0]   rx_data3,

  // Symbol timing
  input  logic          sym_strobe,
  input  logic [4:0]    sym_index,

  // APB register port
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [15:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // IFFT stream
  output logic          ifft_valid,
  output logic [127:0]  ifft_data,
  output logic [4:0]    ifft_antenna,
  output logic          ifft_numerology,
  output logic          ifft_first,

  // Scan
  input  logic          scan_en,
  // The top's own chains connect when they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [gc_pkg::SCAN_CHAINS_TOP-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [gc_pkg::SCAN_CHAINS_TOP-1:0] scan_out
);

  localparam int LANES = gc_pkg::LANES;
  localparam int BANKS = gc_pkg::BANKS;
  localparam int RESET_PIPE = gc_pkg::RESET_PIPE;
  localparam int LANE_CHAINS = gc_pkg::SCAN_CHAINS_LANE;
  localparam int TOP_CHAINS = gc_pkg::SCAN_CHAINS_TOP;

  // Reset groups: the west end, the crossbar, the read-out and each bank pair
  localparam int RESET_GROUPS = 3 + BANKS / 2;

  logic                          core_rst_n_sync;
  logic [1:0]                    reset_stage;
  logic [RESET_GROUPS-1:0][RESET_PIPE-1:2] group_reset_stage;
  logic [LANES-1:0][RESET_PIPE-2:0] lane_reset_stage;
  logic [RESET_GROUPS-1:0]       group_rst;
  logic                          core_rst;
  logic                          xbar_rst;
  logic                          readout_rst;
  logic [BANKS/2-1:0]            pair_rst;
  logic [LANES-1:0]              lane_core_rst;
  logic                          strobe_captured;

  logic                          readout_enable;
  logic [3:0]                    fft_size_log2;
  logic [15:0]                   round_period;
  logic [1:0][11:0]              part_first_bin;
  logic [1:0][8:0]               part_num_prb;
  logic [31:0]                   carrier_step;
  logic                          carrier_step_write;
  logic                          phasor_busy;
  logic [5:0][31:0]              counter_value;
  logic [5:0]                    counter_clear;
  logic [1:0]                    reg_apply;

  logic [LANES-1:0]              lane_reg_valid;
  logic [LANES-1:0]              lane_reg_write;
  logic [LANES-1:0][7:0]         lane_reg_address;
  logic [LANES-1:0][31:0]        lane_reg_write_data;
  logic [LANES-1:0][1:0]         lane_reg_apply;
  logic [LANES-1:0][31:0]        lane_reg_read_data;
  logic [LANES-1:0]              lane_reg_ready;

  logic [LANES-1:0]              lane_phs_valid;
  logic [LANES-1:0][5:0]         lane_phs_index;
  logic [LANES-1:0][31:0]        lane_phs_data;
  logic [LANES-1:0]              lane_phs_commit;
  logic [LANES-1:0]              lane_phs_pending;

  logic [LANES-1:0]              wr_valid;
  logic [LANES-1:0][2:0]         wr_antenna;
  logic [LANES-1:0]              wr_numerology;
  logic [LANES-1:0][4:0]         wr_symbol;
  logic [LANES-1:0][9:0]         wr_word;
  logic [LANES-1:0][127:0]       wr_data;
  logic [LANES-1:0]              wr_credit;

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

  // Synchronize the core reset at the west end
  gc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  // Distribute the core reset through a fixed pipeline
  // Each lane gets its own chain, which ends one stage early because the lane registers the reset once more, so
  // every core flop leaves reset in the same cycle and no stage spans more than a quarter of the strip. The top's
  // own chain splits after two stages into one copy per group of units, each placed near its group.
  always_ff @(posedge core_clk) begin
    reset_stage[0] <= !core_rst_n_sync;
    reset_stage[1] <= reset_stage[0];
    for (int g = 0; g < RESET_GROUPS; g++) begin
      group_reset_stage[g][2] <= reset_stage[1];
      for (int s = 3; s < RESET_PIPE; s++) begin
        group_reset_stage[g][s] <= group_reset_stage[g][s-1];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_reset_stage[l][0] <= !core_rst_n_sync;
      for (int s = 1; s < RESET_PIPE - 1; s++) begin
        lane_reset_stage[l][s] <= lane_reset_stage[l][s-1];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < RESET_GROUPS; g++) begin
      group_rst[g] = group_reset_stage[g][RESET_PIPE-1];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_core_rst[l] = lane_reset_stage[l][RESET_PIPE-2];
    end
  end

  assign core_rst = group_rst[0];
  assign xbar_rst = group_rst[1];
  assign readout_rst = group_rst[2];
  assign pair_rst = group_rst[RESET_GROUPS-1:3];

  // Capture the strobe a second time for the crossbar, which holds its writes back around a release
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      strobe_captured <= 1'b0;
    end else begin
      strobe_captured <= sym_strobe;
    end
  end

  // Register port
  gc_apb u_apb (
    .pclk                (pclk),
    .presetn             (presetn),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_rst            (core_rst),
    .readout_enable      (readout_enable),
    .fft_size_log2       (fft_size_log2),
    .round_period        (round_period),
    .part_first_bin      (part_first_bin),
    .part_num_prb        (part_num_prb),
    .carrier_step        (carrier_step),
    .carrier_step_write  (carrier_step_write),
    .phasor_busy         (phasor_busy),
    .counter_value       (counter_value),
    .counter_clear       (counter_clear),
    .reg_apply           (reg_apply),
    .lane_reg_valid      (lane_reg_valid),
    .lane_reg_write      (lane_reg_write),
    .lane_reg_address    (lane_reg_address),
    .lane_reg_write_data (lane_reg_write_data),
    .lane_reg_apply      (lane_reg_apply),
    .lane_reg_read_data  (lane_reg_read_data),
    .lane_reg_ready      (lane_reg_ready)
  );

  // Symbol timer
  // The read-out steps its own slots, so the timer's slot position outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  gc_symbol_timer u_symbol_timer (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .sym_strobe          (sym_strobe),
    .sym_index           (sym_index),
    .readout_enable      (readout_enable),
    .fft_size_log2       (fft_size_log2),
    .round_period        (round_period),
    .part_first_bin      (part_first_bin),
    .part_num_prb        (part_num_prb),
    .early_strobe_clear  (counter_clear[4]),
    .release_count_clear (counter_clear[5]),
    .early_strobe_count  (counter_value[4]),
    .release_count       (counter_value[5]),
    .reg_apply           (reg_apply),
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
  /* verilator lint_on PINCONNECTEMPTY */

  // Phasor generator
  gc_phasor u_phasor (
    .clk                (core_clk),
    .rst                (core_rst),
    .carrier_step       (carrier_step),
    .carrier_step_write (carrier_step_write),
    .busy               (phasor_busy),
    .lane_phs_valid     (lane_phs_valid),
    .lane_phs_index     (lane_phs_index),
    .lane_phs_data      (lane_phs_data),
    .lane_phs_commit    (lane_phs_commit),
    .lane_phs_pending   (lane_phs_pending)
  );

  // Lanes, west to east
  gc_lane u_lane0 (
    .core_clk       (core_clk),
    .core_rst       (lane_core_rst[0]),
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_n0),
    .rx_data        (rx_data0),
    .reg_valid      (lane_reg_valid[0]),
    .reg_write      (lane_reg_write[0]),
    .reg_address    (lane_reg_address[0]),
    .reg_write_data (lane_reg_write_data[0]),
    .reg_apply      (lane_reg_apply[0]),
    .reg_read_data  (lane_reg_read_data[0]),
    .reg_ready      (lane_reg_ready[0]),
    .phs_valid      (lane_phs_valid[0]),
    .phs_index      (lane_phs_index[0]),
    .phs_data       (lane_phs_data[0]),
    .phs_commit     (lane_phs_commit[0]),
    .phs_pending    (lane_phs_pending[0]),
    .wr_valid       (wr_valid[0]),
    .wr_antenna     (wr_antenna[0]),
    .wr_numerology  (wr_numerology[0]),
    .wr_symbol      (wr_symbol[0]),
    .wr_word        (wr_word[0]),
    .wr_data        (wr_data[0]),
    .wr_credit      (wr_credit[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[0*LANE_CHAINS +: LANE_CHAINS])
  );

  gc_lane u_lane1 (
    .core_clk       (core_clk),
    .core_rst       (lane_core_rst[1]),
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_n1),
    .rx_data        (rx_data1),
    .reg_valid      (lane_reg_valid[1]),
    .reg_write      (lane_reg_write[1]),
    .reg_address    (lane_reg_address[1]),
    .reg_write_data (lane_reg_write_data[1]),
    .reg_apply      (lane_reg_apply[1]),
    .reg_read_data  (lane_reg_read_data[1]),
    .reg_ready      (lane_reg_ready[1]),
    .phs_valid      (lane_phs_valid[1]),
    .phs_index      (lane_phs_index[1]),
    .phs_data       (lane_phs_data[1]),
    .phs_commit     (lane_phs_commit[1]),
    .phs_pending    (lane_phs_pending[1]),
    .wr_valid       (wr_valid[1]),
    .wr_antenna     (wr_antenna[1]),
    .wr_numerology  (wr_numerology[1]),
    .wr_symbol      (wr_symbol[1]),
    .wr_word        (wr_word[1]),
    .wr_data        (wr_data[1]),
    .wr_credit      (wr_credit[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[1*LANE_CHAINS +: LANE_CHAINS])
  );

  gc_lane u_lane2 (
    .core_clk       (core_clk),
    .core_rst       (lane_core_rst[2]),
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_n2),
    .rx_data        (rx_data2),
    .reg_valid      (lane_reg_valid[2]),
    .reg_write      (lane_reg_write[2]),
    .reg_address    (lane_reg_address[2]),
    .reg_write_data (lane_reg_write_data[2]),
    .reg_apply      (lane_reg_apply[2]),
    .reg_read_data  (lane_reg_read_data[2]),
    .reg_ready      (lane_reg_ready[2]),
    .phs_valid      (lane_phs_valid[2]),
    .phs_index      (lane_phs_index[2]),
    .phs_data       (lane_phs_data[2]),
    .phs_commit     (lane_phs_commit[2]),
    .phs_pending    (lane_phs_pending[2]),
    .wr_valid       (wr_valid[2]),
    .wr_antenna     (wr_antenna[2]),
    .wr_numerology  (wr_numerology[2]),
    .wr_symbol      (wr_symbol[2]),
    .wr_word        (wr_word[2]),
    .wr_data        (wr_data[2]),
    .wr_credit      (wr_credit[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  gc_lane u_lane3 (
    .core_clk       (core_clk),
    .core_rst       (lane_core_rst[3]),
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_n3),
    .rx_data        (rx_data3),
    .reg_valid      (lane_reg_valid[3]),
    .reg_write      (lane_reg_write[3]),
    .reg_address    (lane_reg_address[3]),
    .reg_write_data (lane_reg_write_data[3]),
    .reg_apply      (lane_reg_apply[3]),
    .reg_read_data  (lane_reg_read_data[3]),
    .reg_ready      (lane_reg_ready[3]),
    .phs_valid      (lane_phs_valid[3]),
    .phs_index      (lane_phs_index[3]),
    .phs_data       (lane_phs_data[3]),
    .phs_commit     (lane_phs_commit[3]),
    .phs_pending    (lane_phs_pending[3]),
    .wr_valid       (wr_valid[3]),
    .wr_antenna     (wr_antenna[3]),
    .wr_numerology  (wr_numerology[3]),
    .wr_symbol      (wr_symbol[3]),
    .wr_word        (wr_word[3]),
    .wr_data        (wr_data[3]),
    .wr_credit      (wr_credit[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  // Tie the top's own scan outputs until stitching
  assign scan_out[TOP_CHAINS-1:LANES*LANE_CHAINS] = '0;

  // Write crossbar
  gc_write_xbar u_write_xbar (
    .clk                 (core_clk),
    .rst                 (xbar_rst),
    .scan_en             (scan_en),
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

  // Grid banks, west to east
  // Each half of the row takes the write data from its own copy.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    gc_bank #(
      .BANK_INDEX (b)
    ) u_bank (
      .clk               (core_clk),
      .rst               (pair_rst[b / 2]),
      .scan_en           (scan_en),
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

  // Read-out
  gc_readout u_readout (
    .clk                 (core_clk),
    .rst                 (readout_rst),
    .scan_en             (scan_en),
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
    .counter_clear       (counter_clear[3:0]),
    .counter_value       (counter_value[3:0]),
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

endmodule
