// Symbol timer and slot schedule

module gc_symbol_timer (
  input  logic             clk,
  input  logic             rst,

  // Symbol timing
  input  logic             sym_strobe,
  input  logic [4:0]       sym_index,

  // Registers
  input  logic             readout_enable,
  input  logic [3:0]       fft_size_log2,
  input  logic [15:0]      round_period,
  input  logic [1:0][11:0] part_first_bin,
  input  logic [1:0][8:0]  part_num_prb,
  input  logic             early_strobe_clear,
  input  logic             release_count_clear,
  output logic [31:0]      early_strobe_count,
  output logic [31:0]      release_count,
  output logic [1:0]       reg_apply,

  // Slot schedule
  output logic             slot_valid,
  output logic             slot_read,
  output logic [8:0]       slot_round,
  output logic [6:0]       slot_index,
  output logic [4:0]       slot_antenna,
  output logic             slot_numerology,
  output logic [9:0]       slot_grid_word,
  output logic [4:0]       slot_symbol,
  output logic             slot_first,
  output logic             slot_last,
  output logic             round_soon,

  // Period state
  output logic             period_start,
  output logic             early_strobe,
  output logic             period_open,
  output logic             active_30k,
  output logic [4:0]       symbol_30k,
  output logic             active_15k,
  output logic [3:0]       symbol_15k,
  output logic             half_15k,
  output logic [11:0]      first_bin_30k,
  output logic [8:0]       num_prb_30k,
  output logic [11:0]      first_bin_15k,
  output logic [8:0]       num_prb_15k,
  output logic [3:0]       fft_log2
);

  localparam logic [6:0] LAST_SLOT = 7'd95;
  localparam logic [12:0] MINIMUM_ROUND = 13'd96;
  localparam logic [4:0] LAST_SYMBOL_30K = 5'd27;
  localparam logic [4:0] HALF_SYMBOL_30K = 5'd14;
  localparam logic [3:0] LAST_SYMBOL_15K = 4'd13;

  logic        strobe;
  logic [4:0]  index;
  logic        strobe_valid;
  logic        releasing;
  logic        early;
  logic        idle;
  logic        advance;
  logic        round_start;
  logic [3:0]  odd_symbol_15k;
  logic        pending_15k;
  logic [3:0]  pending_symbol_15k;

  logic [1:0]  slot_kind;
  logic [4:0]  slot_block;
  logic        first_round;
  logic        last_round_active;
  logic        final_slot;
  logic [8:0]  next_round;
  logic [8:0]  last_round;
  logic [9:0]  half_offset;
  logic [15:0] period;
  logic [16:0] next_sum;
  logic [12:0] wait_count;
  logic [3:0]  fraction;
  logic [12:0] first_delay;
  logic [12:0] next_delay;

  // Capture the strobe next to its pins
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
    end else begin
      strobe <= sym_strobe;
    end
  end

  always_ff @(posedge clk) begin
    index <= sym_index;
  end

  // Classify the strobe
  assign strobe_valid = strobe && index <= LAST_SYMBOL_30K;
  assign releasing = strobe_valid && readout_enable;
  assign early = releasing && period_open && !final_slot;
  assign idle = !readout_enable && !period_open;

  // Find the 15 kHz symbol that an odd strobe releases
  assign odd_symbol_15k = index[4:1] == LAST_SYMBOL_15K ? 4'd0 : index[4:1] + 4'd1;

  // Remember a 15 kHz first half
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_15k <= 1'b0;
      pending_symbol_15k <= '0;
    end else if (strobe_valid) begin
      pending_15k <= releasing && index[0];
      pending_symbol_15k <= odd_symbol_15k;
    end
  end

  // Follow the registers while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_log2 <= 4'd12;
      period <= '0;
    end else if (idle) begin
      period <= round_period;
      if (fft_size_log2 < 4'd9) begin
        fft_log2 <= 4'd9;
      end else if (fft_size_log2 > 4'd12) begin
        fft_log2 <= 4'd12;
      end else begin
        fft_log2 <= fft_size_log2;
      end
    end
  end

  // Derive the round count
  always_ff @(posedge clk) begin
    last_round <= 9'((10'd1 << (fft_log2 - 4'd3)) - 10'd1);
    half_offset <= 10'd1 << (fft_log2 - 4'd3);
  end

  // Pace the rounds in sixteenths of a cycle
  always_ff @(posedge clk) begin
    next_sum <= {1'b0, period} + {13'b0, fraction};
  end

  // Keep the next delays ready, two stages ahead of their first use
  always_ff @(posedge clk) begin
    if (period[15:4] < MINIMUM_ROUND[11:0]) begin
      first_delay <= MINIMUM_ROUND - 13'd1;
    end else begin
      first_delay <= {1'b0, period[15:4]} - 13'd1;
    end
    if (next_sum[16:4] < MINIMUM_ROUND) begin
      next_delay <= MINIMUM_ROUND - 13'd1;
    end else begin
      next_delay <= next_sum[16:4] - 13'd1;
    end
  end

  assign advance = slot_valid && slot_index != LAST_SLOT;
  assign round_start = period_open && wait_count == '0 && !last_round_active;
  assign next_round = slot_round + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      fraction <= '0;
    end else if (releasing) begin
      wait_count <= first_delay;
      fraction <= period[3:0];
    end else if (round_start) begin
      wait_count <= next_delay;
      fraction <= next_sum[3:0];
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 13'd1;
    end
  end

  // Announce a round four cycles ahead, so the read-out can claim its banks before the writes that reach them
  always_ff @(posedge clk) begin
    if (rst) begin
      round_soon <= 1'b0;
    end else begin
      round_soon <= period_open && wait_count == 13'd4 && !last_round_active && !releasing;
    end
  end

  // Step through the slots of a round
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_read <= 1'b0;
      slot_round <= '0;
      slot_index <= '0;
      slot_kind <= '0;
      slot_block <= '0;
      slot_numerology <= 1'b0;
      slot_grid_word <= '0;
      slot_symbol <= '0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      first_round <= 1'b0;
      last_round_active <= 1'b0;
      final_slot <= 1'b0;
      period_open <= 1'b0;
    end else if (releasing) begin
      slot_valid <= 1'b1;
      slot_read <= 1'b1;
      slot_round <= '0;
      slot_index <= '0;
      slot_kind <= 2'd0;
      slot_block <= '0;
      slot_numerology <= 1'b0;
      slot_grid_word <= '0;
      slot_symbol <= index;
      slot_first <= 1'b1;
      slot_last <= 1'b0;
      first_round <= 1'b1;
      last_round_active <= 1'b0;
      final_slot <= 1'b0;
      period_open <= 1'b1;
    end else if (round_start) begin
      slot_valid <= 1'b1;
      slot_read <= active_30k;
      slot_round <= next_round;
      slot_index <= '0;
      slot_kind <= 2'd0;
      slot_block <= '0;
      slot_numerology <= 1'b0;
      slot_grid_word <= {next_round, 1'b0};
      slot_symbol <= symbol_30k;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      first_round <= 1'b0;
      last_round_active <= next_round == last_round;
    end else if (advance) begin
      slot_valid <= 1'b1;
      slot_index <= slot_index + 7'd1;
      final_slot <= last_round_active && slot_index == LAST_SLOT - 7'd1;
      case (slot_kind)
        2'd0: begin
          slot_kind <= 2'd1;
          slot_read <= active_30k;
          slot_numerology <= 1'b0;
          slot_grid_word <= {slot_round, 1'b1};
          slot_symbol <= symbol_30k;
          slot_first <= 1'b0;
          slot_last <= last_round_active;
        end
        2'd1: begin
          slot_kind <= 2'd2;
          slot_read <= active_15k;
          slot_numerology <= 1'b1;
          slot_grid_word <= {1'b0, slot_round} | (half_15k ? half_offset : 10'd0);
          slot_symbol <= {1'b0, symbol_15k};
          slot_first <= first_round && !half_15k;
          slot_last <= last_round_active && half_15k;
        end
        default: begin
          slot_kind <= 2'd0;
          slot_block <= slot_block + 5'd1;
          slot_read <= active_30k;
          slot_numerology <= 1'b0;
          slot_grid_word <= {slot_round, 1'b0};
          slot_symbol <= symbol_30k;
          slot_first <= first_round;
          slot_last <= 1'b0;
        end
      endcase
    end else begin
      slot_valid <= 1'b0;
      slot_read <= 1'b0;
      if (final_slot) begin
        final_slot <= 1'b0;
        period_open <= 1'b0;
      end
    end
  end

  // Name the antenna of a block, which goes antenna-major
  // Block k reads lane k mod 4, antenna k div 4, so one lane's antennas come 12 slots apart.
  assign slot_antenna = {slot_block[1:0], slot_block[4:2]};

  // Set the released symbols
  always_ff @(posedge clk) begin
    if (rst) begin
      active_30k <= 1'b0;
      symbol_30k <= '0;
      active_15k <= 1'b0;
      symbol_15k <= '0;
      half_15k <= 1'b0;
    end else if (releasing) begin
      active_30k <= 1'b1;
      symbol_30k <= index;
      if (index[0]) begin
        active_15k <= 1'b1;
        symbol_15k <= odd_symbol_15k;
        half_15k <= 1'b0;
      end else begin
        active_15k <= pending_15k && pending_symbol_15k == index[4:1];
        symbol_15k <= index[4:1];
        half_15k <= 1'b1;
      end
    end
  end

  // Load each part at its symbol 0, or at once while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      first_bin_30k <= '0;
      num_prb_30k <= '0;
      first_bin_15k <= '0;
      num_prb_15k <= '0;
    end else begin
      if (idle || (releasing && index == 5'd0)) begin
        first_bin_30k <= part_first_bin[0];
        num_prb_30k <= part_num_prb[0];
      end
      if (idle || (releasing && index == LAST_SYMBOL_30K)) begin
        first_bin_15k <= part_first_bin[1];
        num_prb_15k <= part_num_prb[1];
      end
    end
  end

  // Mark the release
  always_ff @(posedge clk) begin
    if (rst) begin
      period_start <= 1'b0;
      early_strobe <= 1'b0;
      reg_apply <= '0;
    end else begin
      period_start <= releasing;
      early_strobe <= early;
      reg_apply[0] <= strobe_valid && (idle || index == HALF_SYMBOL_30K);
      reg_apply[1] <= strobe_valid && (idle || index == 5'd0);
    end
  end

  // Count from the registered pulses, a cycle after the release
  always_ff @(posedge clk) begin
    if (rst) begin
      early_strobe_count <= '0;
      release_count <= '0;
    end else begin
      if (early_strobe_clear) begin
        early_strobe_count <= {31'b0, early_strobe};
      end else begin
        early_strobe_count <= early_strobe_count + {31'b0, early_strobe};
      end
      if (release_count_clear) begin
        release_count <= {31'b0, period_start};
      end else begin
        release_count <= release_count + {31'b0, period_start};
      end
    end
  end

endmodule
