// U-plane frame parser

module lane_uplane_parser (
  input  logic               clk,
  input  logic               rst,

  input  logic               read_valid,
  input  logic [70:0]        read_word,
  output logic               read_ready,

  input  logic [15:0]        active_valid,
  input  logic [15:0][15:0]  active_eaxc,
  input  logic [15:0][2:0]   active_antenna,
  input  logic [15:0]        active_numerology,
  input  logic [15:0]        staged_valid,
  input  logic [15:0][15:0]  staged_eaxc,
  input  logic [15:0][2:0]   staged_antenna,
  input  logic [15:0]        staged_numerology,
  input  logic               second_half,

  output logic               chunk_valid,
  input  logic               chunk_ready,
  output logic [63:0]        chunk_data,
  output logic [3:0]         chunk_count,
  output logic               chunk_start,
  output logic               chunk_end,
  output logic [3:0]         chunk_width,
  output logic [2:0]         chunk_antenna,
  output logic               chunk_numerology,
  output logic [4:0]         chunk_symbol,
  output logic [9:0]         chunk_start_prb,
  output logic [3:0]         chunk_subframe,

  output logic               release_valid,
  output logic [70:0]        release_word,
  output logic               release_check,
  output logic [16:0]        release_length,

  output logic               frame_event,
  output logic               other_event,
  output logic               unknown_event,
  output logic               format_event,
  output logic               aborted_event,
  output logic               section_event
);

  localparam int DEPTH = 4;

  typedef enum logic [3:0] {
    SEEK,
    ETHERNET,
    ETHERTYPE,
    VLAN,
    ECPRI,
    EAXC,
    LOOKUP,
    ORAN,
    SECTION,
    SIZE,
    PRODUCT,
    LIMIT,
    DATA,
    DROP
  } state_t;

  // Word window, head first, with one occupancy flag per entry
  logic [DEPTH-1:0][70:0] words;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] kept;
  logic release_head;
  logic push;

  logic [DEPTH-1:0] moved;
  logic [DEPTH-1:0] stay_slot;
  logic [DEPTH-1:0] moved_slot;
  logic [DEPTH-1:0][70:0] stay_words;
  logic [DEPTH-1:0][70:0] moved_words;

  assign read_ready = !occupied[DEPTH-1];
  assign push = read_valid && read_ready;
  assign moved = occupied >> 1;
  assign kept = release_head ? moved : occupied;

  // Prepare the window both ways, so that the late release only selects
  assign stay_slot = {occupied[DEPTH-2:0], 1'b1} & ~occupied;
  assign moved_slot = {moved[DEPTH-2:0], 1'b1} & ~moved;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stay_words[i] = (push && stay_slot[i]) ? read_word : words[i];
      if (push && moved_slot[i]) begin
        moved_words[i] = read_word;
      end else if (i < DEPTH - 1) begin
        moved_words[i] = words[i + 1];
      end else begin
        moved_words[i] = words[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    words <= release_head ? moved_words : stay_words;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      occupied <= push ? {kept[DEPTH-2:0], 1'b1} : kept;
    end
  end

  // Split the two head words
  logic [63:0] data0;
  logic [3:0] count0;
  logic first0;
  logic last0;
  logic abort0;
  logic [63:0] data1;
  logic [3:0] count1;
  logic first1;
  logic last1;
  logic valid0;
  logic valid1;

  assign {abort0, last0, first0, count0, data0} = words[0];
  assign {last1, first1, count1, data1} = words[1][69:0];
  assign valid0 = occupied[0];
  assign valid1 = occupied[1];

  // Parser state
  state_t state;
  state_t state_next;
  logic [2:0] offset;
  logic head_is_start;
  logic soft_error;
  logic check_enable;
  logic vlan;
  logic [15:0] payload_size;
  logic signed [16:0] payload_left;
  logic [15:0] eaxc;
  logic [15:0] active_hits;
  logic [15:0] staged_hits;
  logic active_found;
  logic staged_found;
  logic lookup_second_half;
  logic candidate;
  logic [2:0] antenna;
  logic numerology;
  logic [3:0] subframe;
  logic [4:0] symbol;
  logic [9:0] start_prb;
  logic signed [16:0] payload_after;
  logic [8:0] prb_count;
  logic [3:0] width;
  logic [13:0] section_bytes;
  logic [13:0] product_sum;
  logic [13:0] product_carry;
  logic [13:0] section_left;
  logic [3:0] last_bytes;
  logic section_cut;
  logic section_done;
  logic chunk_first;
  logic [3:0] chunk_bytes;
  logic payload_empty;
  logic payload_short;
  logic found;
  logic [2:0] found_antenna;
  logic found_numerology;

  // Check the bytes in view against the next field, from the offset the field would reach
  logic head_foreign;
  logic head_full;
  logic second_in_frame;
  logic [3:0] bytes0;
  logic [3:0] bytes1;
  logic [3:0] bytes_in_view;
  logic frame_over;
  logic [3:0] need;
  logic [2:0] reach;
  logic enough;
  logic short;

  logic head_seek_release;
  logic head_taken;
  logic head_full_flag;

  assign head_foreign = valid0 && !head_taken;
  assign head_full = head_full_flag;
  assign second_in_frame = valid1 && head_full && !first1;
  assign bytes0 = (valid0 && !head_foreign) ? count0 - {1'b0, offset} : 4'd0;
  assign bytes1 = second_in_frame ? count1 : 4'd0;
  // Only a short frame end reads this count, and it is then under eight
  assign bytes_in_view = bytes0 + bytes1;
  assign frame_over = (valid0 && (head_foreign || last0)) || (valid1 && head_full && first1)
                      || (second_in_frame && last1);
  assign reach = offset + need[2:0];

  // Try every field length at once against the bytes in view, then pick the one the state needs
  // The last chunk of a section picks by a one-hot copy of its size.
  logic [8:0] fits;
  logic [15:0] last_select;
  logic last_fits;

  assign last_fits = |(fits & last_select[8:0]);

  always_comb begin
    case (state)
      ETHERNET: enough = fits[8];
      ETHERTYPE: enough = fits[6];
      VLAN: enough = fits[4];
      ECPRI: enough = fits[4];
      EAXC: enough = fits[2];
      ORAN: enough = !candidate || fits[6];
      SECTION: enough = payload_empty || payload_short || fits[6];
      DATA: enough = section_done ? last_fits : fits[8];
      default: enough = 1'b1;
    endcase
  end

  assign short = !enough && frame_over;

  // Align the next eight bytes
  logic [7:0][7:0] view;
  logic [127:0] pair;

  assign pair = {data1, data0};

  always_comb begin
    view = pair[63:0];
    for (int n = 1; n < 8; n++) begin
      if (offset == 3'(n)) begin
        view = pair[8*n +: 64];
      end
    end
  end

  // Check the header fields at every offset first, then take the results of the offset in use
  logic [7:0] vlan_type_at;
  logic [7:0] ecpri_type_at;
  logic [7:0] ecpri_type_after_vlan_at;
  logic [7:0] ecpri_header_at;
  logic [7:0] oran_header_at;
  logic [7:0] bfp_method_at;
  logic [7:0] even_slot_at;
  logic [7:0] early_symbol_at;
  logic vlan_type;
  logic ecpri_type;
  logic ecpri_type_after_vlan;
  logic ecpri_header;
  logic oran_header;
  logic bfp_method;
  logic even_slot;
  logic early_symbol;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [5:0][7:0] bytes;
      bytes = pair[8*n +: 48];
      vlan_type_at[n] = {bytes[4], bytes[5]} == 16'h8100;
      ecpri_type_at[n] = {bytes[4], bytes[5]} == 16'hAEFE;
      ecpri_type_after_vlan_at[n] = {bytes[2], bytes[3]} == 16'hAEFE;
      ecpri_header_at[n] = bytes[0] == 8'h10 && bytes[1] == 8'h00;
      oran_header_at[n] = bytes[2] == 8'h90 && bytes[5][5:0] <= 6'd13;
      bfp_method_at[n] = bytes[4][3:0] == 4'd1;
      even_slot_at[n] = !bytes[5][6];
      early_symbol_at[n] = bytes[5][5:0] < 6'd7;
    end
  end

  assign vlan_type = vlan_type_at[offset];
  assign ecpri_type = ecpri_type_at[offset];
  assign ecpri_type_after_vlan = ecpri_type_after_vlan_at[offset];
  assign ecpri_header = ecpri_header_at[offset];
  assign oran_header = oran_header_at[offset];
  assign bfp_method = bfp_method_at[offset];
  assign even_slot = even_slot_at[offset];
  assign early_symbol = early_symbol_at[offset];

  // Match the eAxC against the active and the staged map
  logic [15:0] active_equal;
  logic [15:0] staged_equal;
  logic [15:0] active_matches;
  logic [15:0] staged_matches;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      active_equal[k] = active_eaxc[k] == eaxc;
      staged_equal[k] = staged_eaxc[k] == eaxc;
    end
  end

  assign active_matches = active_valid & active_equal;
  assign staged_matches = staged_valid & staged_equal;

  // Take the lowest hit of each map
  logic [2:0] active_hit_antenna;
  logic active_hit_numerology;
  logic [2:0] staged_hit_antenna;
  logic staged_hit_numerology;

  always_comb begin
    active_hit_antenna = '0;
    active_hit_numerology = 1'b0;
    staged_hit_antenna = '0;
    staged_hit_numerology = 1'b0;
    for (int k = 15; k >= 0; k--) begin
      if (active_hits[k]) begin
        active_hit_antenna = active_antenna[k];
        active_hit_numerology = active_numerology[k];
      end
      if (staged_hits[k]) begin
        staged_hit_antenna = staged_antenna[k];
        staged_hit_numerology = staged_numerology[k];
      end
    end
  end

  // Choose the map from the slot and symbol in the header
  // In the second half of a subframe a frame for the second half still takes the active map, and one for the
  // first half belongs to the next subframe and takes the staged map. The active map is asked first, because a
  // frame of the next subframe is for symbol 0, which reads as the first half under any entry, while a frame of
  // this subframe can read as the first half under a staged entry of the other numerology.
  logic staged_first_half;
  logic active_first_half;
  logic use_staged;
  logic use_active;

  assign staged_first_half = staged_hit_numerology ? early_symbol : even_slot;
  assign active_first_half = active_hit_numerology ? early_symbol : even_slot;
  assign use_active = active_found && !(lookup_second_half && active_first_half);
  assign use_staged = lookup_second_half && staged_found && staged_first_half && !use_active;
  assign found = use_staged || use_active;
  assign found_antenna = use_staged ? staged_hit_antenna : active_hit_antenna;
  assign found_numerology = use_staged ? staged_hit_numerology : active_hit_numerology;

  // Derive the symbol of the frame
  logic [4:0] frame_symbol;

  assign frame_symbol = found_numerology ? {1'b0, view[5][3:0]} : (view[5][6] ? 5'd14 : 5'd0) + 5'(view[5][5:0]);

  // Size one PRB from the IQ width in view
  logic [5:0] prb_bytes;
  logic [5:0] view_prb_bytes;

  assign view_prb_bytes = 6'd1 + 6'd3 * (view[4][7:4] == 4'd0 ? 6'd16 : {2'b00, view[4][7:4]});

  // Reduce the six rows of the section size to a sum and a carry
  function automatic logic [1:0][13:0] product_rows(input logic [8:0] count, input logic [5:0] bytes);
    logic [5:0][13:0] rows;
    logic [13:0] sum0;
    logic [13:0] carry0;
    logic [13:0] sum1;
    logic [13:0] carry1;
    logic [13:0] sum2;
    logic [13:0] carry2;
    logic [13:0] sum3;
    logic [13:0] carry3;
    for (int b = 0; b < 6; b++) begin
      rows[b] = bytes[b] ? 14'(count) << b : 14'd0;
    end
    sum0 = rows[0] ^ rows[1] ^ rows[2];
    carry0 = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum1 = rows[3] ^ rows[4] ^ rows[5];
    carry1 = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum2 = sum0 ^ carry0 ^ sum1;
    carry2 = ((sum0 & carry0) | (sum0 & sum1) | (carry0 & sum1)) << 1;
    sum3 = sum2 ^ carry2 ^ carry1;
    carry3 = ((sum2 & carry2) | (sum2 & carry1) | (carry2 & carry1)) << 1;
    return {carry3, sum3};
  endfunction

  // Step through the frame
  logic take;
  logic chunk_emit;
  logic [3:0] chunk_emit_count;
  logic chunk_emit_end;
  logic chunk_free;
  logic chunk_busy;
  logic chunk_free_early;
  logic hard_error;
  logic soft_cut;
  logic frame_start;
  logic other_frame;
  logic unknown_frame;
  logic section_open;

  assign chunk_free = !chunk_valid || chunk_ready;
  assign chunk_free_early = !chunk_busy || chunk_ready;

  // Size the next chunk
  assign chunk_bytes = section_done ? last_bytes : 4'd8;

  // Start the next frame straight from the end of the last one when its first word is in view
  logic restart;

  assign restart = state == DROP && valid0 && (head_foreign || (last0 && valid1 && first1));

  // Keep the payload checks in flops, compared before the subtraction
  logic signed [16:0] payload_left_next;
  logic payload_empty_next;
  logic payload_short_next;

  always_comb begin
    case (state)
      ORAN: begin
        payload_left_next = $signed({1'b0, payload_size}) - 17'sd8;
        payload_empty_next = payload_size <= 16'd8;
        payload_short_next = payload_size < 16'd14;
      end
      SECTION: begin
        payload_left_next = payload_left - 17'sd6;
        payload_empty_next = payload_left <= 17'sd6;
        payload_short_next = payload_left < 17'sd12;
      end
      default: begin
        payload_left_next = section_done ? payload_after : payload_left - 17'sd8;
        payload_empty_next = section_done ? payload_after <= 17'sd0 : payload_left <= 17'sd8;
        payload_short_next = section_done ? payload_after < 17'sd6 : payload_left < 17'sd14;
      end
    endcase
  end

  // A section header that fails its check ends the frame, which leaves these values unused
  always_ff @(posedge clk) begin
    if (state == ORAN || (state == SECTION && take) || (state == DATA && chunk_emit)) begin
      payload_empty <= payload_empty_next;
      payload_short <= payload_short_next;
    end
  end

  // Size the next field from the state alone
  always_comb begin
    case (state)
      ETHERNET: need = 4'd8;
      ETHERTYPE: need = 4'd6;
      VLAN: need = 4'd4;
      ECPRI: need = 4'd4;
      EAXC: need = 4'd2;
      ORAN: need = candidate ? 4'd6 : 4'd0;
      SECTION: need = (payload_empty || payload_short) ? 4'd0 : 4'd6;
      DATA: need = chunk_bytes;
      default: need = 4'd0;
    endcase
  end

  always_comb begin
    state_next = state;
    take = 1'b0;
    chunk_emit = 1'b0;
    chunk_emit_count = 4'd0;
    chunk_emit_end = 1'b0;
    hard_error = 1'b0;
    soft_cut = 1'b0;
    frame_start = 1'b0;
    other_frame = 1'b0;
    unknown_frame = 1'b0;
    section_open = 1'b0;
    case (state)
      SEEK: begin
        if (valid0 && first0) begin
          frame_start = 1'b1;
          state_next = ETHERNET;
        end
      end
      ETHERNET: begin
        if (enough) begin
          take = 1'b1;
          state_next = ETHERTYPE;
        end
      end
      ETHERTYPE: begin
        if (enough) begin
          take = 1'b1;
          if (vlan_type) begin
            state_next = VLAN;
          end else if (ecpri_type) begin
            state_next = ECPRI;
          end else begin
            other_frame = 1'b1;
            state_next = DROP;
          end
        end
      end
      VLAN: begin
        if (enough) begin
          take = 1'b1;
          if (ecpri_type_after_vlan) begin
            state_next = ECPRI;
          end else begin
            other_frame = 1'b1;
            state_next = DROP;
          end
        end
      end
      ECPRI: begin
        if (enough) begin
          take = 1'b1;
          if (ecpri_header) begin
            state_next = EAXC;
          end else begin
            hard_error = 1'b1;
            state_next = DROP;
          end
        end
      end
      EAXC: begin
        if (enough) begin
          take = 1'b1;
          state_next = LOOKUP;
        end
      end
      LOOKUP: begin
        state_next = ORAN;
      end
      ORAN: begin
        if (!candidate) begin
          unknown_frame = 1'b1;
          state_next = DROP;
        end else begin
          if (enough) begin
            take = 1'b1;
            if (!found) begin
              unknown_frame = 1'b1;
              state_next = DROP;
            end else if (oran_header) begin
              state_next = SECTION;
            end else begin
              hard_error = 1'b1;
              state_next = DROP;
            end
          end
        end
      end
      SECTION: begin
        if (payload_empty) begin
          state_next = DROP;
        end else if (payload_short) begin
          soft_cut = 1'b1;
        end else begin
          if (enough) begin
            take = 1'b1;
            if (bfp_method) begin
              section_open = 1'b1;
              state_next = SIZE;
            end else begin
              hard_error = 1'b1;
              state_next = DROP;
            end
          end
        end
      end
      SIZE: begin
        state_next = PRODUCT;
      end
      PRODUCT: begin
        state_next = LIMIT;
      end
      LIMIT: begin
        state_next = DATA;
      end
      DATA: begin
        if (chunk_free_early) begin
          if (enough) begin
            take = 1'b1;
            chunk_emit = 1'b1;
            chunk_emit_count = chunk_bytes;
            chunk_emit_end = section_done;
            if (section_done) begin
              if (section_cut) begin
                soft_cut = 1'b1;
              end else begin
                state_next = SECTION;
              end
            end
          end else if (short) begin
            chunk_emit = 1'b1;
            chunk_emit_count = bytes_in_view;
            chunk_emit_end = 1'b1;
            soft_cut = 1'b1;
          end
        end
      end
      DROP: begin
        if (restart) begin
          frame_start = 1'b1;
          state_next = ETHERNET;
        end else if (valid0 && (head_foreign || last0)) begin
          state_next = SEEK;
        end
      end
      default: begin
        state_next = SEEK;
      end
    endcase

    // End the frame where its bytes ran out
    if (state != SEEK && state != DROP && state != DATA && short) begin
      soft_cut = 1'b1;
    end
    if (soft_cut) begin
      state_next = DROP;
    end
  end

  // Release the head word once it is used up, from flags kept in flops
  // The window shift of the whole head word hangs on this decision, so it reads no counts or sums.
  logic last_wrap;
  logic field_release;

  assign last_wrap = {2'b00, offset} + {1'b0, last_bytes} >= 5'd8;

  always_comb begin
    case (state)
      ETHERNET: field_release = fits[8];
      ETHERTYPE: field_release = fits[6] && offset >= 3'd2;
      VLAN: field_release = fits[4] && offset >= 3'd4;
      ECPRI: field_release = fits[4] && offset >= 3'd4;
      EAXC: field_release = fits[2] && offset >= 3'd6;
      ORAN: field_release = candidate && fits[6] && offset >= 3'd2;
      SECTION: field_release = !payload_empty && !payload_short && fits[6] && offset >= 3'd2;
      DATA: field_release = chunk_free_early && (section_done ? last_fits && last_wrap : fits[8]);
      default: field_release = 1'b0;
    endcase
  end

  always_comb begin
    case (state)
      SEEK: release_head = head_seek_release;
      DROP: release_head = head_taken;
      default: release_head = head_full_flag && field_release;
    endcase
  end

  // Derive the head flags of the next cycle, with the head word kept and with it released
  function automatic logic [2:0] head_flags_of(input logic present, input logic [1:0] ends, input logic start_seen);
    logic taken;
    taken = present && !(ends[0] && !start_seen);
    return {present && !ends[0], taken, taken && !ends[1]};
  endfunction

  logic [1:0] stay_ends;
  logic [1:0] moved_ends;
  logic stay_start_seen;
  logic moved_start_seen;
  logic [2:0] stay_flags;
  logic [2:0] moved_flags;

  assign stay_ends = occupied[0] ? words[0][69:68] : read_word[69:68];
  assign moved_ends = occupied[1] ? words[1][69:68] : read_word[69:68];
  assign stay_start_seen = state == SEEK ? valid0 && first0 : restart || head_is_start;
  assign moved_start_seen = state == SEEK ? valid0 && first0 : restart;
  assign stay_flags = head_flags_of(occupied[0] || push, stay_ends, stay_start_seen);
  assign moved_flags = head_flags_of(occupied[1] || push, moved_ends, moved_start_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      {head_seek_release, head_taken, head_full_flag} <= '0;
    end else begin
      {head_seek_release, head_taken, head_full_flag} <= release_head ? moved_flags : stay_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEEK;
      offset <= '0;
      head_is_start <= 1'b0;
      soft_error <= 1'b0;
      check_enable <= 1'b0;
    end else begin
      state <= state_next;
      if (state == SEEK || state == DROP) begin
        offset <= '0;
      end else if (take) begin
        offset <= reach;
      end
      if (state == SEEK) begin
        head_is_start <= valid0 && first0;
      end else if (restart) begin
        head_is_start <= 1'b1;
      end else if (release_head) begin
        head_is_start <= 1'b0;
      end
      if (state == SEEK || restart) begin
        soft_error <= 1'b0;
        check_enable <= 1'b0;
      end else begin
        if (soft_cut) begin
          soft_error <= 1'b1;
        end
        if (state == SECTION && payload_empty) begin
          check_enable <= 1'b1;
        end
      end
    end
  end

  // Count the bytes in view from an offset, each word given as {last, first, count}
  // A missing head word, or one that starts a frame not yet seen, holds none.
  function automatic logic [4:0] bytes_from(input logic [5:0] head, input logic head_valid, input logic [4:0] behind,
                                            input logic behind_valid, input logic [2:0] from, input logic start_seen);
    logic signed [5:0] count;
    if (!head_valid || (head[4] && !start_seen)) begin
      count = 6'sd0;
    end else if (head[5]) begin
      count = $signed({2'b00, head[3:0]}) - $signed({3'b000, from});
    end else begin
      count = 6'sd8 - $signed({3'b000, from}) + ((behind_valid && !behind[4]) ? $signed({2'b00, behind[3:0]}) : 6'sd0);
    end
    return count < 6'sd0 ? 5'd0 : 5'(count);
  endfunction

  // Compare each count with every field length
  function automatic logic [8:0] fits_of(input logic [4:0] count);
    logic [8:0] result;
    for (int n = 0; n <= 8; n++) begin
      result[n] = count >= 5'(n);
    end
    return result;
  endfunction

  // Count the bytes in view every way at once, and keep which field lengths fit in flops, so that this
  // cycle's decisions only select
  // Each count is made both with and without a word coming in, as the push is known late.
  logic [1:0][8:0] moved_start_fits;
  logic [1:0][8:0] moved_reach_fits;
  logic [1:0][8:0] stay_start_fits;
  logic [1:0][8:0] stay_offset_fits;
  logic [1:0][8:0] stay_reach_fits;

  for (genvar p = 0; p < 2; p++) begin : g_push
    localparam logic PUSHED = 1'(p);

    // Pick the head word and the one behind it as the window stays or moves on
    logic [5:0] stay_head;
    logic [4:0] stay_behind;
    logic [5:0] moved_head;
    logic [4:0] moved_behind;
    logic stay_head_valid;
    logic stay_behind_valid;
    logic moved_head_valid;
    logic moved_behind_valid;

    assign stay_head = valid0 ? words[0][69:64] : read_word[69:64];
    assign stay_head_valid = valid0 || PUSHED;
    assign stay_behind = valid1 ? words[1][68:64] : read_word[68:64];
    assign stay_behind_valid = valid1 || (valid0 && PUSHED);
    assign moved_head = valid1 ? words[1][69:64] : read_word[69:64];
    assign moved_head_valid = valid1 || PUSHED;
    assign moved_behind = occupied[2] ? words[2][68:64] : read_word[68:64];
    assign moved_behind_valid = occupied[2] || (valid1 && PUSHED);

    logic [4:0] moved_at_start;
    logic [4:0] stay_at_offset;
    logic [4:0] stay_at_start;

    assign moved_at_start = bytes_from(moved_head, moved_head_valid, moved_behind, moved_behind_valid, 3'd0,
                                       restart);
    assign stay_at_offset = bytes_from(stay_head, stay_head_valid, stay_behind, stay_behind_valid, offset,
                                       head_is_start);
    assign stay_at_start = bytes_from(stay_head, stay_head_valid, stay_behind, stay_behind_valid, 3'd0,
                                      state == SEEK ? valid0 && first0 : restart || head_is_start);

    // Take the field off the counts last, as its size comes late
    assign moved_start_fits[p] = fits_of(moved_at_start);
    assign moved_reach_fits[p] = fits_of(moved_at_start > {2'b00, reach} ? moved_at_start - {2'b00, reach} : 5'd0);
    assign stay_start_fits[p] = fits_of(stay_at_start);
    assign stay_offset_fits[p] = fits_of(stay_at_offset);
    assign stay_reach_fits[p] = fits_of(stay_at_offset > {1'b0, need} ? stay_at_offset - {1'b0, need} : 5'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fits <= 9'd1;
    end else if (state == SEEK || state == DROP) begin
      fits <= release_head ? moved_start_fits[push] : stay_start_fits[push];
    end else if (release_head) begin
      fits <= moved_reach_fits[push];
    end else begin
      fits <= take ? stay_reach_fits[push] : stay_offset_fits[push];
    end
  end

  // Capture header fields
  always_ff @(posedge clk) begin
    case (state)
      SEEK: begin
        vlan <= 1'b0;
      end
      DROP: begin
        if (restart) begin
          vlan <= 1'b0;
        end
      end
      VLAN: begin
        vlan <= 1'b1;
      end
      ECPRI: begin
        payload_size <= {view[2], view[3]};
      end
      EAXC: begin
        eaxc <= {view[0], view[1]};
      end
      LOOKUP: begin
        active_hits <= active_matches;
        staged_hits <= staged_matches;
        active_found <= |active_matches;
        staged_found <= |staged_matches;
        lookup_second_half <= second_half;
        candidate <= |active_matches || (second_half && |staged_matches);
      end
      ORAN: begin
        antenna <= found_antenna;
        numerology <= found_numerology;
        subframe <= view[4][7:4];
        symbol <= frame_symbol;
        payload_left <= payload_left_next;
      end
      SECTION: begin
        start_prb <= {view[1][1:0], view[2]};
        prb_count <= view[3] == 8'd0 ? 9'd273 : {1'b0, view[3]};
        width <= view[4][7:4];
        prb_bytes <= view_prb_bytes;
        if (take) begin
          payload_left <= payload_left_next;
        end
      end
      // Multiply over two cycles, the rows reduced to two in the first
      SIZE: begin
        {product_carry, product_sum} <= product_rows(prb_count, prb_bytes);
      end
      // Compare with the payload from the sum and carry, which add exactly as the product has no 15th bit
      PRODUCT: begin
        section_bytes <= product_sum + product_carry;
        section_cut <= payload_left - $signed({3'b000, product_sum}) - $signed({3'b000, product_carry}) < 17'sd0;
      end
      // Count the section and the payload down side by side
      // The section ends where either count runs out.
      LIMIT: begin
        last_bytes <= section_cut ? payload_left[3:0] : section_bytes[3:0];
        last_select <= 16'd1 << (section_cut ? payload_left[3:0] : section_bytes[3:0]);
        section_done <= section_bytes <= 14'd8 || payload_left <= 17'sd8;
        section_left <= section_bytes;
        payload_after <= payload_left - $signed({3'b000, section_bytes});
        chunk_first <= 1'b1;
      end
      DATA: begin
        if (chunk_emit) begin
          last_bytes <= last_bytes ^ 4'd8;
          last_select <= {last_select[7:0], last_select[15:8]};
          section_done <= section_left <= 14'd16 || payload_left <= 17'sd16;
          section_left <= section_left - 14'd8;
          payload_left <= payload_left_next;
          chunk_first <= 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // Hand chunks to the decompressor
  // A twin of the valid flag serves the window decision, away from the load of the output fields.
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
      chunk_busy <= 1'b0;
    end else if (chunk_emit) begin
      chunk_valid <= 1'b1;
      chunk_busy <= 1'b1;
    end else if (chunk_ready) begin
      chunk_valid <= 1'b0;
      chunk_busy <= 1'b0;
    end
  end

  // Load the fields whenever the output is free, as only the valid flag needs the decision
  always_ff @(posedge clk) begin
    if (chunk_free) begin
      chunk_data <= view;
      chunk_count <= chunk_emit_count;
      chunk_start <= chunk_first;
      chunk_end <= chunk_emit_end;
      chunk_width <= width;
      chunk_antenna <= antenna;
      chunk_numerology <= numerology;
      chunk_symbol <= symbol;
      chunk_start_prb <= start_prb;
      chunk_subframe <= subframe;
    end
  end

  // Pass released frame words to the FCS check
  assign release_valid = release_head && state != SEEK;
  assign release_word = words[0];
  assign release_check = check_enable;

  // Size the checked bytes a cycle after the header gives the payload size
  always_ff @(posedge clk) begin
    release_length <= (vlan ? 17'd22 : 17'd18) + {1'b0, payload_size};
  end

  // Count frame ends
  logic frame_end;
  logic frame_aborted;
  logic format_error;

  assign frame_end = state == DROP && valid0 && (head_foreign || last0);
  assign frame_aborted = frame_end && (head_foreign || abort0);
  assign format_error = hard_error || (frame_end && !head_foreign && !abort0 && soft_error);

  // Register the events for the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_event <= 1'b0;
      other_event <= 1'b0;
      unknown_event <= 1'b0;
      format_event <= 1'b0;
      aborted_event <= 1'b0;
      section_event <= 1'b0;
    end else begin
      frame_event <= frame_start;
      other_event <= other_frame;
      unknown_event <= unknown_frame;
      format_event <= format_error;
      aborted_event <= frame_aborted;
      section_event <= section_open;
    end
  end

endmodule
