// Bank read schedule of the read-out

module gc_read_schedule (
  input  logic                       clk,
  input  logic                       rst,

  // Round and period events
  // round_ahead comes three cycles before the round's first slot shows at the symbol timer.
  input  logic                       round_ahead,
  input  logic                       release_start,

  // Period fields as the symbol timer shows them
  input  logic                       active_30k,
  input  logic                       active_15k,
  input  logic                       half_15k,
  input  logic [1:0][11:0]           first_bin,
  input  logic [1:0][8:0]            num_prb,
  input  logic [3:0]                 fft_log2,

  // Next round, for the window
  output logic [1:0]                 next_round_reads,
  output logic [1:0][10:0]           next_round_low,
  output logic [1:0][10:0]           next_round_used,
  output logic                       last_slot_ahead,

  // Reads that take the macro pins two cycles later, towards the banks
  output logic [gc_pkg::BANKS-1:0]   read_hi_select,
  output logic [gc_pkg::BANKS-1:0]   read_lo_select,
  output logic [7:0]                 read_hi_address,
  output logic [7:0]                 read_lo_address,
  output logic                       read_hi_last,

  // Reads of this cycle, as the banks took them
  output logic                       read_expect_hi,
  output logic                       read_expect_lo,
  output logic [1:0]                 read_shift,
  output logic                       read_last_slot,
  output logic                       read_carry_keep,
  output logic                       read_carry_use,

  // Banks that the read-out takes three cycles later
  output logic [gc_pkg::BANKS-1:0]   read_busy
);

  localparam int TYPES = 3;
  localparam logic [4:0] LAST_BLOCK = 5'd31;

  // Template of one slot type in one round, for antenna 0
  typedef struct packed {
    logic        hi_valid;
    logic        lo_valid;
    logic [1:0]  hi_quarter;
    logic [1:0]  lo_quarter;
    logic        hi_last;
    logic [1:0]  shift;
  } slot_template_t;

  // Decoded read of one slot
  typedef struct packed {
    logic [15:0] hi_select;
    logic [15:0] lo_select;
    logic [7:0]  hi_address;
    logic [7:0]  lo_address;
    logic        hi_last;
    logic [1:0]  shift;
    logic        last_slot;
    logic        carry_keep;
    logic        carry_use;
  } slot_read_t;

  logic [1:0][9:0]               start_word;
  logic [1:0][1:0]               shift;
  logic [1:0]                    shift_nonzero;
  logic [1:0][10:0]              part_words;
  logic [9:0]                    eighth_words;
  logic                          read_30k;
  logic                          read_15k;
  logic                          second_half;
  logic [8:0]                    round;

  logic [TYPES-1:0][10:0]        next_grid_word;
  logic [TYPES-1:0]              next_type_reads;
  logic [TYPES-1:0][11:0]        next_offset;
  slot_template_t [TYPES-1:0]    next_template;
  logic [TYPES-1:0][15:0]        next_bank;
  slot_template_t [TYPES-1:0]    current_template;
  slot_template_t                half_template;
  logic [15:0]                   half_bank;
  slot_template_t                release_template;
  logic [15:0]                   release_bank;
  logic [11:0]                   half_offset;
  logic [1:0][11:0]              next_low_offset;
  logic [11:0]                   next_used_offset;

  logic                          sequence_active;
  logic [4:0]                    sequence_block;
  logic [1:0]                    sequence_type;
  logic [TYPES-1:0][15:0]        rotated_bank;
  slot_read_t                    ahead_read;
  slot_read_t                    delay_read;

  logic                          step_active;
  logic [4:0]                    step_block;
  logic [1:0]                    step_type;
  logic [TYPES-1:0][15:0]        step_bank;
  slot_template_t [TYPES-1:0]    step_template;
  slot_read_t                    step_read;
  slot_read_t                    release_read;
  slot_read_t                    request;
  logic                          command_hi;
  logic                          command_lo;
  logic [1:0]                    command_shift;
  logic                          command_last_slot;
  logic                          command_carry_keep;
  logic                          command_carry_use;

  // Make a one-hot bank from a part word
  function automatic logic [15:0] bank_of(input logic [3:0] bank);
    return 16'(1) << bank;
  endfunction

  // Limit a word count to the part
  function automatic logic [10:0] clamp_words(input logic [11:0] count, input logic [10:0] words);
    if (count[11]) begin
      return '0;
    end else if (count[10:0] > words) begin
      return words;
    end else begin
      return count[10:0];
    end
  endfunction

  // Rotate a one-hot bank to the next antenna
  function automatic logic [15:0] next_antenna_bank(input logic [15:0] bank);
    return {bank[13:0], bank[15:14]};
  endfunction

  // Build the template of a slot from its word offset u = g - q
  function automatic slot_template_t template_of(
    input logic        reads,
    input logic [11:0] offset,
    input logic [10:0] words,
    input logic        nonzero,
    input logic [1:0]  part_shift
  );
    slot_template_t result;
    logic [11:0]    lower;
    lower = offset - 12'd1;
    result.hi_valid = reads && !offset[11] && offset[10:0] < words;
    result.lo_valid = reads && nonzero && !lower[11] && lower[10:0] < words;
    result.hi_quarter = offset[5:4];
    result.lo_quarter = lower[5:4];
    result.hi_last = !nonzero;
    result.shift = part_shift;
    return result;
  endfunction

  // Decode the read of one slot
  // Block k reads lane k mod 4, antenna k div 4, whose windows start at address 4 * (8 * lane + antenna). The lower
  // word of an even 30 kHz grid word is the upper word of the antenna's odd grid word a round before, which the
  // read-out keeps, so that slot reads no lower bank, and the odd grid word's upper read is its word's last.
  function automatic slot_read_t read_of(
    input logic           active,
    input logic [4:0]     block,
    input logic [1:0]     slot_type,
    input logic [15:0]    bank,
    input slot_template_t slot_template
  );
    slot_read_t result;
    logic       numerology;
    logic [4:0] antenna;
    logic       lower_read;
    numerology = slot_type == 2'd2;
    antenna = {block[1:0], block[4:2]};
    lower_read = slot_type != 2'd0;
    result.hi_select = active && slot_template.hi_valid ? bank : '0;
    result.lo_select = active && slot_template.lo_valid && lower_read ? {bank[0], bank[15:1]} : '0;
    result.hi_address = {antenna, numerology, slot_template.hi_quarter};
    result.lo_address = {antenna, numerology, slot_template.lo_quarter};
    result.hi_last = slot_template.hi_last || slot_type == 2'd1;
    result.shift = slot_template.shift;
    result.last_slot = active && block == LAST_BLOCK && slot_type == 2'd2;
    result.carry_keep = active && slot_type == 2'd1;
    result.carry_use = active && slot_template.lo_valid && !lower_read;
    return result;
  endfunction

  // Hold the settings of the period being read
  always_ff @(posedge clk) begin
    if (rst) begin
      start_word <= '0;
      shift <= '0;
      part_words <= '0;
      eighth_words <= 10'd64;
      read_30k <= 1'b0;
      read_15k <= 1'b0;
      second_half <= 1'b0;
    end else if (release_start) begin
      for (int n = 0; n < 2; n++) begin
        start_word[n] <= first_bin[n][11:2];
        shift[n] <= first_bin[n][1:0];
        part_words[n] <= {num_prb[n], 1'b0} + {2'b0, num_prb[n]};
      end
      eighth_words <= 10'(10'd1 << (fft_log2 - 4'd3));
      read_30k <= active_30k;
      read_15k <= active_15k;
      second_half <= half_15k;
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      shift_nonzero[n] = shift[n] != 2'd0;
    end
  end

  // Count the rounds of the period
  always_ff @(posedge clk) begin
    if (rst) begin
      round <= '0;
    end else if (release_start) begin
      round <= '0;
    end else if (round_ahead) begin
      round <= round + 9'd1;
    end
  end

  // Find the grid words of the next round
  always_ff @(posedge clk) begin
    next_grid_word[0] <= {1'b0, round + 9'd1, 1'b0};
    next_grid_word[1] <= {1'b0, round + 9'd1, 1'b1};
    next_grid_word[2] <= (second_half ? {1'b0, eighth_words} : 11'd0) + {2'b0, round + 9'd1};
    next_type_reads[0] <= read_30k;
    next_type_reads[1] <= read_30k;
    next_type_reads[2] <= read_15k;
  end

  // Offset the grid words by the part's start
  always_ff @(posedge clk) begin
    for (int t = 0; t < TYPES; t++) begin
      logic n;
      n = t == 2;
      next_offset[t] <= {1'b0, next_grid_word[t]} - {2'b0, start_word[n]};
    end
    next_low_offset[0] <= {1'b0, next_grid_word[1]} + 12'd1 - {2'b0, start_word[0]};
    next_low_offset[1] <= {1'b0, next_grid_word[2]} + 12'd1 - {2'b0, start_word[1]};
    next_used_offset <= {1'b0, next_grid_word[2]} + 12'd1 - {2'b0, start_word[1]} - 12'(shift_nonzero[1]);
  end

  // Build the next round's templates and window bounds
  // The low bound counts the part words read at least once, so a word that arrives after its first read is
  // refused; the used count, which frees slots, counts last reads. A 30 kHz block reads every word for the last
  // time by its end, so its two counts are the same.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TYPES; t++) begin
      logic n;
      n = t == 2;
      next_template[t] <= template_of(next_type_reads[t], next_offset[t], part_words[n], shift_nonzero[n],
        shift[n]);
      next_bank[t] <= bank_of(next_offset[t][3:0] + {3'b0, n});
    end
    for (int n = 0; n < 2; n++) begin
      next_round_low[n] <= clamp_words(next_low_offset[n], part_words[n]);
    end
    next_round_used[0] <= clamp_words(next_low_offset[0], part_words[0]);
    next_round_used[1] <= clamp_words(next_used_offset, part_words[1]);
    next_round_reads <= {read_15k, read_30k};
  end

  // Prepare the second-half round 0 of the 15 kHz symbol shown now
  always_ff @(posedge clk) begin
    half_offset <= {2'b0, 10'(10'd1 << (fft_log2 - 4'd3))} - {2'b0, first_bin[1][11:2]};
    half_template <= template_of(1'b1, half_offset, {num_prb[1], 1'b0} + {2'b0, num_prb[1]},
      first_bin[1][1:0] != 2'd0, first_bin[1][1:0]);
    half_bank <= bank_of(half_offset[3:0] + 4'd1);
  end

  // Pick the 15 kHz template of a release's round 0
  // In the first half, grid word 0 of antenna 0 can only take part word 0, which lies in bank 1.
  always_comb begin
    if (half_15k) begin
      release_template = half_template;
      release_bank = half_bank;
    end else begin
      release_template.hi_valid = first_bin[1][11:2] == '0 && num_prb[1] != '0;
      release_template.lo_valid = 1'b0;
      release_bank = bank_of(4'd1);
      release_template.hi_quarter = 2'd0;
      release_template.lo_quarter = 2'd3;
      release_template.hi_last = first_bin[1][1:0] == 2'd0;
      release_template.shift = first_bin[1][1:0];
    end
    release_template.hi_valid = release_template.hi_valid && active_15k;
    release_template.lo_valid = release_template.lo_valid && active_15k;
  end

  // Keep the templates of the round being read
  // The 30 kHz grid words 0 and 1 read nothing, so round 0 has no 30 kHz template.
  always_ff @(posedge clk) begin
    if (rst) begin
      current_template <= '0;
    end else if (release_start) begin
      current_template[0] <= '0;
      current_template[1] <= '0;
      current_template[2] <= release_template;
    end else if (round_ahead) begin
      current_template <= next_template;
    end
  end

  // Step to the slot that shows at the symbol timer three cycles later
  // At a release the steps start at slot 4 of round 0. Slot 2 is the release's own read, and slots 3 and 4 are
  // 30 kHz slots, which read nothing in round 0. The four lanes of one antenna number share their banks, so the banks
  // move on by two only when the next antenna number starts.
  always_comb begin
    step_active = sequence_active;
    step_block = sequence_block;
    step_type = sequence_type;
    step_bank = rotated_bank;
    step_template = current_template;
    if (release_start) begin
      step_active = 1'b1;
      step_block = 5'd1;
      step_type = 2'd1;
      step_bank[0] = '0;
      step_bank[1] = '0;
      step_bank[2] = release_bank;
      step_template[0] = '0;
      step_template[1] = '0;
      step_template[2] = release_template;
    end else if (round_ahead) begin
      step_active = 1'b1;
      step_block = '0;
      step_type = 2'd0;
      step_bank = next_bank;
      step_template = next_template;
    end else if (sequence_active) begin
      if (sequence_type == 2'd2) begin
        step_active = sequence_block != LAST_BLOCK;
        step_block = sequence_block + 5'd1;
        step_type = 2'd0;
        if (sequence_block[1:0] == 2'd3) begin
          for (int t = 0; t < TYPES; t++) begin
            step_bank[t] = next_antenna_bank(rotated_bank[t]);
          end
        end
      end else begin
        step_type = sequence_type + 2'd1;
      end
    end
    step_read = read_of(step_active, step_block, step_type, step_bank[step_type], step_template[step_type]);
  end

  // Hold the slot two cycles ahead, then one cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_active <= 1'b0;
      sequence_block <= '0;
      sequence_type <= '0;
      rotated_bank <= '0;
      ahead_read <= '0;
      delay_read <= '0;
    end else begin
      sequence_active <= step_active;
      sequence_block <= step_block;
      sequence_type <= step_type;
      rotated_bank <= step_bank;
      ahead_read <= step_read;
      delay_read <= release_start ? '0 : ahead_read;
    end
  end

  // Tell the arbiter which banks the read-out takes
  // A granted write takes its bank's pins three cycles after the grant, as this slot's read does.
  assign read_busy = ahead_read.hi_select | ahead_read.lo_select;
  assign last_slot_ahead = delay_read.last_slot;

  // Read slot 2 of a release straight from its template
  assign release_read = read_of(1'b1, 5'd0, 2'd2, release_bank, release_template);

  // Send the reads to the banks, which register them next to their macros
  assign request = release_start ? release_read : delay_read;

  assign read_hi_select = request.hi_select;
  assign read_lo_select = request.lo_select;
  assign read_hi_address = request.hi_address;
  assign read_lo_address = request.lo_address;
  assign read_hi_last = request.hi_last;

  // Keep the reads as the banks took them
  always_ff @(posedge clk) begin
    if (rst) begin
      command_hi <= 1'b0;
      command_lo <= 1'b0;
      command_last_slot <= 1'b0;
      command_carry_keep <= 1'b0;
      command_carry_use <= 1'b0;
    end else begin
      command_hi <= request.hi_select != '0;
      command_lo <= request.lo_select != '0;
      command_last_slot <= request.last_slot;
      command_carry_keep <= request.carry_keep;
      command_carry_use <= request.carry_use;
    end
  end

  always_ff @(posedge clk) begin
    command_shift <= request.shift;
  end

  assign read_expect_hi = command_hi;
  assign read_expect_lo = command_lo;
  assign read_shift = command_shift;
  assign read_last_slot = command_last_slot;
  assign read_carry_keep = command_carry_keep;
  assign read_carry_use = command_carry_use;

endmodule
