// Grid composer reference model

package gc_model_pkg;

  typedef byte unsigned byte_q_t[$];
  typedef logic [65:0] block_q_t[$];
  typedef int int_q_t[$];
  typedef logic [31:0] re_q_t[$];
  typedef logic [127:0] word_q_t[$];
  typedef bit bit_q_t[$];

  // Sizes
  localparam int WINDOW_WORDS = 64;
  localparam int SLOTS_PER_ROUND = 96;
  localparam int SYMBOLS_30K = 28;
  localparam int SYMBOLS_15K = 14;
  localparam int PHASOR_ENTRIES = 42;
  localparam int CORDIC_STEPS = 16;
  localparam int CORDIC_X0 = 39797;
  localparam real PI = 3.14159265358979323846;

  // Link block fields
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam byte unsigned BLOCK_IDLE = 8'h1E;
  localparam byte unsigned BLOCK_ORDERED_SET = 8'h4B;
  localparam byte unsigned BLOCK_START = 8'h78;
  localparam byte unsigned BLOCK_TERMINATE [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
  localparam byte unsigned PREAMBLE [7] = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};

  // Frame header fields
  typedef struct packed {
    logic [47:0] destination;
    logic [47:0] source;
    logic        vlan;
    logic [15:0] vlan_tci;
    logic [15:0] ether_type;
    logic [7:0]  ecpri_revision;
    logic [7:0]  ecpri_message;
    logic [15:0] eaxc;
    logic [15:0] sequence_id;
    logic [7:0]  oran_flags;
    logic [7:0]  frame_id;
    logic [3:0]  subframe_id;
    logic [5:0]  slot_id;
    logic [5:0]  symbol_id;
  } frame_header_t;

  // Lane counters that frames change
  typedef struct packed {
    int block_errors;
    int frames;
    int fcs_errors;
    int unknown_eaxc;
    int format_errors;
    int aborted_frames;
    int sections;
    int other_frames;
  } lane_counts_t;

  // One bank word as the lane writes it, before rotation
  typedef struct packed {
    logic [2:0]   antenna;
    logic         numerology;
    logic [4:0]   symbol;
    logic [9:0]   word;
    logic [3:0]   subframe;
    logic [127:0] data;
  } lane_write_t;

  typedef lane_write_t lane_write_q_t[$];

  // One frame as the block decoder hands it on
  typedef struct {
    byte_q_t bytes;
    bit      aborted;
  } decoded_frame_t;

  typedef decoded_frame_t decoded_frame_q_t[$];

  // Compute the CRC-32 of IEEE 802.3
  function automatic logic [31:0] crc32(input byte_q_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[n]) begin
      crc = crc ^ {24'd0, data[n]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // Scramble a payload, first bit in time at bit 0
  function automatic logic [63:0] scramble(inout logic [57:0] state, input logic [63:0] payload);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = payload[i] ^ state[38] ^ state[57];
      state = {state[56:0], result[i]};
    end
    return result;
  endfunction

  // Descramble a payload
  function automatic logic [63:0] descramble(inout logic [57:0] state, input logic [63:0] payload);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = payload[i] ^ state[38] ^ state[57];
      state = {state[56:0], payload[i]};
    end
    return result;
  endfunction

  // Pack eight bytes into a block payload
  function automatic logic [63:0] pack_payload(input byte unsigned bytes [8]);
    logic [63:0] payload;
    for (int k = 0; k < 8; k++) begin
      payload[8*k +: 8] = bytes[k];
    end
    return payload;
  endfunction

  // Build one control block with a type byte
  function automatic logic [65:0] control_block(input byte unsigned block_type, input byte unsigned bytes [8]);
    byte unsigned fields [8];
    fields = bytes;
    fields[0] = block_type;
    return {pack_payload(fields), SYNC_CONTROL};
  endfunction

  // Build an idle block
  function automatic logic [65:0] idle_block();
    byte unsigned fields [8];
    fields = '{default: 8'h00};
    return control_block(BLOCK_IDLE, fields);
  endfunction

  // Encode frame bytes into unscrambled blocks, start to terminate
  function automatic block_q_t encode_frame(input byte_q_t frame);
    block_q_t blocks;
    byte unsigned fields [8];
    int position;
    int remaining;

    // Start block with the preamble
    fields[0] = BLOCK_START;
    for (int k = 1; k < 8; k++) begin
      fields[k] = PREAMBLE[k-1];
    end
    blocks.push_back(control_block(BLOCK_START, fields));

    // Data blocks
    position = 0;
    while (frame.size() - position >= 8) begin
      for (int k = 0; k < 8; k++) begin
        fields[k] = frame[position + k];
      end
      blocks.push_back({pack_payload(fields), SYNC_DATA});
      position += 8;
    end

    // Terminate block with the rest
    remaining = frame.size() - position;
    fields = '{default: 8'h00};
    for (int k = 0; k < remaining; k++) begin
      fields[k+1] = frame[position + k];
    end
    blocks.push_back(control_block(BLOCK_TERMINATE[remaining], fields));
    return blocks;
  endfunction

  // Decode unscrambled blocks into frames and count block errors
  function automatic void decode_blocks(input block_q_t blocks, output decoded_frame_q_t frames, output int block_errors);
    decoded_frame_t current;
    bit in_frame;
    logic [63:0] payload;
    byte unsigned block_type;
    int terminate_count;

    frames = {};
    block_errors = 0;
    in_frame = 0;
    current.bytes = {};
    current.aborted = 0;
    foreach (blocks[b]) begin
      payload = blocks[b][65:2];
      block_type = payload[7:0];
      terminate_count = -1;
      for (int k = 0; k < 8; k++) begin
        if (block_type == BLOCK_TERMINATE[k]) begin
          terminate_count = k;
        end
      end

      // Data block
      if (blocks[b][1:0] == SYNC_DATA) begin
        if (in_frame) begin
          for (int k = 0; k < 8; k++) begin
            current.bytes.push_back(payload[8*k +: 8]);
          end
        end else begin
          block_errors++;
        end

      // Start block
      end else if (blocks[b][1:0] == SYNC_CONTROL && block_type == BLOCK_START) begin
        if (in_frame) begin
          current.aborted = 1;
          frames.push_back(current);
        end
        in_frame = 1;
        current.bytes = {};
        current.aborted = 0;

      // Terminate block
      end else if (blocks[b][1:0] == SYNC_CONTROL && terminate_count >= 0) begin
        if (in_frame) begin
          for (int k = 0; k < terminate_count; k++) begin
            current.bytes.push_back(payload[8*(k+1) +: 8]);
          end
          frames.push_back(current);
          in_frame = 0;
        end else begin
          block_errors++;
        end

      // Sync error or unknown type; idle and ordered sets are ignored
      end else if (blocks[b][1:0] != SYNC_CONTROL || (block_type != BLOCK_IDLE && block_type != BLOCK_ORDERED_SET)) begin
        block_errors++;
        if (in_frame) begin
          current.aborted = 1;
          frames.push_back(current);
          in_frame = 0;
        end
      end
    end

    // Leave an open frame to the caller as unfinished
    if (in_frame) begin
      current.aborted = 1;
      frames.push_back(current);
    end
  endfunction

  // Pack signed values MSB first into bytes
  function automatic byte_q_t pack_values(input int_q_t values, input int width);
    byte_q_t bytes;
    byte unsigned current;
    int filled;
    current = 0;
    filled = 0;
    foreach (values[n]) begin
      for (int b = width - 1; b >= 0; b--) begin
        current = {current[6:0], values[n][b]};
        filled++;
        if (filled == 8) begin
          bytes.push_back(current);
          current = 0;
          filled = 0;
        end
      end
    end
    return bytes;
  endfunction

  // Build one section: header, then per PRB its exponent and 24 mantissas
  function automatic byte_q_t build_section(input int section_id, input int start_prb, input int num_prb,
                                            input int iq_width, input int comp_method,
                                            input int_q_t exponents, input int_q_t mantissas);
    byte_q_t bytes;
    byte_q_t packed_values;
    int_q_t prb_values;
    logic [11:0] section_field;
    logic [9:0] start_field;
    logic [3:0] width_field;

    // Section header
    section_field = 12'(section_id);
    start_field = 10'(start_prb);
    width_field = 4'(iq_width);
    bytes.push_back(section_field[11:4]);
    bytes.push_back({section_field[3:0], 1'b0, 1'b0, start_field[9:8]});
    bytes.push_back(start_field[7:0]);
    bytes.push_back(num_prb == 273 ? 8'd0 : 8'(num_prb));
    bytes.push_back({width_field, 4'(comp_method)});
    bytes.push_back(8'd0);

    // PRBs
    for (int prb = 0; prb < num_prb; prb++) begin
      bytes.push_back({4'd0, 4'(exponents[prb])});
      prb_values = mantissas[24*prb : 24*prb + 23];
      packed_values = pack_values(prb_values, iq_width);
      bytes = {bytes, packed_values};
    end
    return bytes;
  endfunction

  // Build a frame, destination address to FCS; payload_adjust changes the stated payload size
  function automatic byte_q_t build_frame(input frame_header_t header, input byte_q_t sections, input int payload_adjust);
    byte_q_t frame;
    logic [15:0] payload_size;
    logic [31:0] fcs;

    // Ethernet header
    for (int k = 5; k >= 0; k--) begin
      frame.push_back(header.destination[8*k +: 8]);
    end
    for (int k = 5; k >= 0; k--) begin
      frame.push_back(header.source[8*k +: 8]);
    end
    if (header.vlan) begin
      frame.push_back(8'h81);
      frame.push_back(8'h00);
      frame.push_back(header.vlan_tci[15:8]);
      frame.push_back(header.vlan_tci[7:0]);
    end
    frame.push_back(header.ether_type[15:8]);
    frame.push_back(header.ether_type[7:0]);

    // eCPRI common header
    payload_size = 16'(8 + sections.size() + payload_adjust);
    frame.push_back(header.ecpri_revision);
    frame.push_back(header.ecpri_message);
    frame.push_back(payload_size[15:8]);
    frame.push_back(payload_size[7:0]);

    // eCPRI IQ data header and O-RAN common header
    frame.push_back(header.eaxc[15:8]);
    frame.push_back(header.eaxc[7:0]);
    frame.push_back(header.sequence_id[15:8]);
    frame.push_back(header.sequence_id[7:0]);
    frame.push_back(header.oran_flags);
    frame.push_back(header.frame_id);
    frame.push_back({header.subframe_id, header.slot_id[5:2]});
    frame.push_back({header.slot_id[1:0], header.symbol_id});

    // Sections and FCS
    frame = {frame, sections};
    fcs = crc32(frame);
    for (int k = 0; k < 4; k++) begin
      frame.push_back(fcs[8*k +: 8]);
    end
    return frame;
  endfunction

  // Expand one BFP mantissa
  function automatic logic [15:0] bfp_expand(input int mantissa, input int width, input int exponent);
    logic [31:0] extended;
    extended = 32'(mantissa) & ((32'd1 << width) - 32'd1);
    if (extended[width - 1]) begin
      extended = extended | ~((32'd1 << width) - 32'd1);
    end
    extended = extended << exponent;
    return extended[15:0];
  endfunction

  // Compress one PRB of twelve REs; the smallest exponent that fits every value is taken
  function automatic void bfp_compress(input re_q_t res, input int width, output int exponent, output int_q_t mantissas);
    int value;
    int shifted;
    bit fits;
    mantissas = {};
    exponent = 15;
    for (int candidate = 15; candidate >= 0; candidate--) begin
      fits = 1;
      for (int n = 0; n < 24; n++) begin
        value = n[0] ? int'(signed'(res[n/2][31:16])) : int'(signed'(res[n/2][15:0]));
        shifted = value >>> candidate;
        if (shifted >= (1 << (width - 1)) || shifted < -(1 << (width - 1))) begin
          fits = 0;
        end
      end
      if (fits) begin
        exponent = candidate;
      end
    end
    for (int n = 0; n < 24; n++) begin
      value = n[0] ? int'(signed'(res[n/2][31:16])) : int'(signed'(res[n/2][15:0]));
      mantissas.push_back((value >>> exponent) & ((1 << width) - 1));
    end
  endfunction

  // Clamp to 16 bits
  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // Rotate one RE by a table entry {sin, cos}
  function automatic logic [31:0] rotate(input logic [31:0] re, input logic [31:0] entry);
    longint in_i;
    longint in_q;
    longint cosine;
    longint sine;
    longint out_i;
    longint out_q;
    in_i = longint'(signed'(re[15:0]));
    in_q = longint'(signed'(re[31:16]));
    cosine = longint'(signed'(entry[15:0]));
    sine = longint'(signed'(entry[31:16]));
    out_i = (in_i * cosine - in_q * sine + 16384) >>> 15;
    out_q = (in_i * sine + in_q * cosine + 16384) >>> 15;
    return {saturate16(out_q), saturate16(out_i)};
  endfunction

  // Rotate the four REs of a bank word
  function automatic logic [127:0] rotate_word(input logic [127:0] data, input logic [31:0] entry);
    logic [127:0] result;
    for (int k = 0; k < 4; k++) begin
      result[32*k +: 32] = rotate(data[32*k +: 32], entry);
    end
    return result;
  endfunction

  // Compute a CORDIC arctangent in 2^-32 turns
  function automatic logic [31:0] cordic_atan(input int step);
    real turns;
    turns = $atan(1.0 / (2.0 ** step)) / (2.0 * PI) * 4294967296.0;
    return 32'(longint'($floor(turns + 0.5)));
  endfunction

  // Negate with saturation
  function automatic logic [15:0] negate16(input logic [15:0] value);
    return saturate16(-longint'(signed'(value)));
  endfunction

  // Compute {sin, cos} of an angle in 2^-32 turns, as the CORDIC does
  function automatic logic [31:0] cordic_phasor(input logic [31:0] angle);
    logic [31:0] rotated;
    logic [1:0] quadrant;
    int z;
    int x;
    int y;
    int next_x;
    int next_y;
    logic [15:0] cosine;
    logic [15:0] sine;

    // Fold into the quadrant
    rotated = angle + 32'h2000_0000;
    quadrant = rotated[31:30];
    z = int'({2'b00, rotated[29:0]}) - 32'h2000_0000;
    x = CORDIC_X0;
    y = 0;

    // Iterate
    for (int i = 0; i < CORDIC_STEPS; i++) begin
      if (z >= 0) begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z = z - int'(cordic_atan(i));
      end else begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z = z + int'(cordic_atan(i));
      end
      x = next_x;
      y = next_y;
    end

    // Round to Q1.15 and turn to the quadrant
    cosine = saturate16(longint'((x + 1) >>> 1));
    sine = saturate16(longint'((y + 1) >>> 1));
    case (quadrant)
      2'd0: return {sine, cosine};
      2'd1: return {cosine, negate16(sine)};
      2'd2: return {negate16(sine), negate16(cosine)};
      default: return {negate16(cosine), sine};
    endcase
  endfunction

  // Start of a symbol's useful part in 30.72 MHz samples; index as in the phasor table
  function automatic int symbol_start(input int index);
    int start;
    int symbol;
    start = 0;
    if (index < SYMBOLS_30K) begin
      symbol = index;
      for (int k = 0; k < symbol; k++) begin
        start += 1024 + ((k == 0 || k == 14) ? 88 : 72);
      end
      start += (symbol == 0 || symbol == 14) ? 88 : 72;
    end else begin
      symbol = index - SYMBOLS_30K;
      for (int k = 0; k < symbol; k++) begin
        start += 2048 + ((k == 0 || k == 7) ? 160 : 144);
      end
      start += (symbol == 0 || symbol == 7) ? 160 : 144;
    end
    return start;
  endfunction

  // Compute one phasor table entry for a carrier step
  function automatic logic [31:0] phasor_entry(input logic [31:0] step, input int index);
    logic [63:0] product;
    logic [31:0] phase;
    product = 64'(step) * 64'(symbol_start(index));
    phase = product[31:0];
    return cordic_phasor(32'd0 - phase);
  endfunction

  // Table entry of a numerology's symbol
  function automatic int phasor_index(input int numerology, input int symbol);
    return numerology == 0 ? symbol : SYMBOLS_30K + symbol;
  endfunction

  // Identity entry after reset
  function automatic logic [31:0] identity_entry();
    return {16'd0, 16'd32767};
  endfunction

  // Look up an eAxC in a lane's map; returns the entry index or -1
  function automatic int map_lookup(input logic [31:0] map [16], input logic [15:0] eaxc);
    for (int k = 0; k < 16; k++) begin
      if (map[k][31] && map[k][15:0] == eaxc) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Read a big-endian field
  function automatic int field16(input byte_q_t bytes, input int position);
    return int'({bytes[position], bytes[position + 1]});
  endfunction

  // Whether a frame reads a symbol of the first half of a subframe under a map entry
  function automatic bit first_half_target(input logic [31:0] entry, input logic [5:0] slot, input logic [5:0] symbol_id);
    return entry[19] ? symbol_id < 7 : !slot[0];
  endfunction

  // Parse a U-plane frame as the lane does, with one map
  function automatic void parse_frame(input byte_q_t bytes, input bit aborted, input logic [31:0] map [16],
                                      inout lane_counts_t counts, output lane_write_q_t writes);
    parse_frame_staged(bytes, aborted, map, map, 0, counts, writes);
  endfunction

  // Parse a U-plane frame as the lane does, cut-through, with the active and staged maps of its lookup
  // In the second half of a subframe a frame for the second half takes its entry from the active map, then one
  // for the first half from the staged map, and any other frame is unknown.
  function automatic void parse_frame_staged(input byte_q_t bytes, input bit aborted, input logic [31:0] active [16],
                                             input logic [31:0] staged [16], input bit second_half,
                                             inout lane_counts_t counts, output lane_write_q_t writes);
    lane_write_t cut;
    int cut_res;
    parse_frame_cut(bytes, aborted, active, staged, second_half, counts, writes, cut, cut_res);
  endfunction

  // Parse as above, and also give the whole REs of a section's cut last word, which no bank word carries
  // A cut word's whole REs reach the rotator, so the first of them can take a pending phasor table (see the
  // specification's "Phasor table switch"). cut_res is 0 when the frame ends on a word or holds no whole RE
  // in its cut word, and cut then holds that word's place with zero data.
  function automatic void parse_frame_cut(input byte_q_t bytes, input bit aborted, input logic [31:0] active [16],
                                          input logic [31:0] staged [16], input bit second_half,
                                          inout lane_counts_t counts, output lane_write_q_t writes,
                                          output lane_write_t cut, output int cut_res);
    int position;
    int ether_type;
    int payload_size;
    int payload_end;
    int entry;
    int staged_entry;
    logic [31:0] chosen;
    int iq_width;
    int section_end;
    int start_prb;
    int num_prb;
    int symbol;
    int exponent;
    int prb_bytes;
    int bit_position;
    int value;
    int word_index;
    logic [3:0] subframe;
    logic [5:0] slot;
    logic [5:0] symbol_id;
    logic [2:0] antenna;
    logic numerology;
    logic [127:0] word;
    lane_write_t write;
    byte_q_t covered;
    logic [31:0] fcs;
    bit ended;
    int section_bits;

    writes = {};
    cut = '0;
    cut_res = 0;
    counts.frames++;
    if (aborted) begin
      counts.aborted_frames++;
    end

    // Ethernet header
    position = 12;
    if (bytes.size() < 14) begin
      counts.format_errors += aborted ? 0 : 1;
      return;
    end
    ether_type = field16(bytes, 12);
    if (ether_type == 16'h8100) begin
      if (bytes.size() < 18) begin
        counts.format_errors += aborted ? 0 : 1;
        return;
      end
      ether_type = field16(bytes, 16);
      position = 16;
    end
    position += 2;
    if (ether_type != 16'hAEFE) begin
      counts.other_frames++;
      return;
    end

    // eCPRI common header
    if (bytes.size() < position + 4) begin
      counts.format_errors += aborted ? 0 : 1;
      return;
    end
    if (bytes[position] != 8'h10 || bytes[position + 1] != 8'h00) begin
      counts.format_errors++;
      return;
    end
    payload_size = field16(bytes, position + 2);
    position += 4;
    payload_end = position + payload_size;

    // eAxC lookup
    if (bytes.size() < position + 2) begin
      counts.format_errors += aborted ? 0 : 1;
      return;
    end
    entry = map_lookup(active, 16'(field16(bytes, position)));
    staged_entry = second_half ? map_lookup(staged, 16'(field16(bytes, position))) : -1;
    if (entry < 0 && staged_entry < 0) begin
      counts.unknown_eaxc++;
      return;
    end
    position += 4;

    // O-RAN common header, and the entry that its slot and symbol choose
    if (bytes.size() < position + 4) begin
      counts.format_errors += aborted ? 0 : 1;
      return;
    end
    subframe = bytes[position + 2][7:4];
    slot = {bytes[position + 2][3:0], bytes[position + 3][7:6]};
    symbol_id = bytes[position + 3][5:0];
    if (entry >= 0 && !(second_half && first_half_target(active[entry], slot, symbol_id))) begin
      chosen = active[entry];
    end else if (staged_entry >= 0 && first_half_target(staged[staged_entry], slot, symbol_id)) begin
      chosen = staged[staged_entry];
    end else begin
      counts.unknown_eaxc++;
      return;
    end
    antenna = chosen[18:16];
    numerology = chosen[19];
    if (bytes[position] != 8'h90 || symbol_id > 13) begin
      counts.format_errors++;
      return;
    end
    symbol = numerology ? int'(symbol_id) : int'(slot[0]) * 14 + int'(symbol_id);
    position += 4;

    // Sections
    ended = 0;
    while (!ended && position < payload_end) begin
      if (payload_end - position < 6 || bytes.size() < position + 6) begin
        counts.format_errors += aborted ? 0 : 1;
        ended = 1;
        break;
      end
      start_prb = int'({bytes[position + 1][1:0], bytes[position + 2]});
      num_prb = bytes[position + 3] == 0 ? 273 : int'(bytes[position + 3]);
      iq_width = bytes[position + 4][7:4] == 0 ? 16 : int'(bytes[position + 4][7:4]);
      if (bytes[position + 4][3:0] != 4'd1) begin
        counts.format_errors++;
        ended = 1;
        break;
      end
      counts.sections++;
      position += 6;
      prb_bytes = 1 + 3 * iq_width;
      section_end = position + num_prb * prb_bytes;

      // Write every word whose bytes arrived inside the payload
      for (int prb = 0; prb < num_prb && !ended; prb++) begin
        if (position >= payload_end || position >= bytes.size()) begin
          ended = 1;
          break;
        end
        exponent = int'(bytes[position][3:0]);
        for (int k = 0; k < 3; k++) begin
          if (position + 1 + (k + 1) * iq_width > payload_end || position + 1 + (k + 1) * iq_width > bytes.size()) begin
            // Count the whole REs of the cut word, I and Q of iq_width bits each, after the word's first bit
            section_bits = 8 * ((payload_end < bytes.size() ? payload_end : bytes.size()) - position - 1) - 8 * k * iq_width;
            cut_res = section_bits / (2 * iq_width);
            cut_res = cut_res > 3 ? 3 : cut_res;
            cut.antenna = antenna;
            cut.numerology = numerology;
            cut.symbol = 5'(symbol);
            cut.word = 10'((start_prb + prb) * 3 + k);
            cut.subframe = subframe;
            ended = 1;
            break;
          end
          for (int n = 0; n < 8; n++) begin
            value = 0;
            bit_position = (8 * k + n) * iq_width;
            for (int b = 0; b < iq_width; b++) begin
              value = (value << 1) | int'(bytes[position + 1 + (bit_position + b) / 8][7 - (bit_position + b) % 8]);
            end
            word[16 * n +: 16] = bfp_expand(value, iq_width, exponent);
          end
          word_index = (start_prb + prb) * 3 + k;
          write.antenna = antenna;
          write.numerology = numerology;
          write.symbol = 5'(symbol);
          write.word = 10'(word_index);
          write.subframe = subframe;
          write.data = word;
          writes.push_back(write);
        end
        position += prb_bytes;
      end
      if (ended) begin
        counts.format_errors += aborted ? 0 : 1;
      end
    end

    // FCS and trailing bytes
    if (ended || aborted) begin
      return;
    end
    if (bytes.size() < payload_end + 4) begin
      counts.format_errors++;
      return;
    end
    covered = bytes[0 : payload_end - 1];
    fcs = crc32(covered);
    if (fcs != {bytes[payload_end + 3], bytes[payload_end + 2], bytes[payload_end + 1], bytes[payload_end]}) begin
      counts.fcs_errors++;
    end
    if (bytes.size() > payload_end + 4) begin
      counts.format_errors++;
    end
  endfunction

  // Window of an antenna and numerology
  function automatic int window_index(input int lane, input int antenna, input int numerology);
    return 16 * lane + 2 * antenna + numerology;
  endfunction

  // Bank that holds a part word of a window
  function automatic int bank_of(input int window, input int word);
    return (word + window) % 16;
  endfunction

  // Bank address that holds a part word of a window
  function automatic int address_of(input int window, input int word);
    return 4 * window + (word >> 4) % 4;
  endfunction

  // Part words that grid words 0 to G - 1 read at least once, F(G)
  function automatic int first_read_words(input int grid_words, input int first_bin, input int num_prb);
    int count;
    count = grid_words - first_bin / 4;
    if (count < 0) begin
      count = 0;
    end
    if (count > 3 * num_prb) begin
      count = 3 * num_prb;
    end
    return count;
  endfunction

  // Part words that grid words 0 to G - 1 have used up, C(G)
  function automatic int used_up_words(input int grid_words, input int first_bin, input int num_prb);
    return first_read_words(grid_words - (first_bin % 4 != 0 ? 1 : 0), first_bin, num_prb);
  endfunction

  // Grid words at the start of a symbol that are always zero and read nothing
  function automatic int silent_grid_words(input int numerology);
    return numerology == 0 ? 2 : 0;
  endfunction

  // Part words that the release discards because they fall into the silent grid words
  function automatic int discarded_part_words(input int numerology, input int first_bin, input int num_prb);
    return first_read_words(silent_grid_words(numerology), first_bin, num_prb);
  endfunction

  // Grid words of a symbol: part REs placed from the first bin, guard bins zero, unwritten part words zero
  function automatic word_q_t grid_symbol(input word_q_t part_words, input bit_q_t part_valid, input int first_bin,
                                          input int num_prb, input int fft_size, input int numerology);
    word_q_t grid;
    logic [127:0] word;
    int part_re;
    int part_word;
    int discarded;
    discarded = discarded_part_words(numerology, first_bin, num_prb);
    for (int g = 0; g < fft_size / 4; g++) begin
      word = '0;
      for (int k = 0; k < 4 && g >= silent_grid_words(numerology); k++) begin
        part_re = 4 * g + k - first_bin;
        part_word = part_re >> 2;
        if (part_re >= 0 && part_re < 12 * num_prb && part_word >= discarded && part_word < part_words.size()
            && part_valid[part_word]) begin
          word[32*k +: 32] = part_words[part_word][32 * (part_re & 3) +: 32];
        end
      end
      grid.push_back(word);
    end
    return grid;
  endfunction

  // Part words that a grid word reads, lowest first; -1 where none
  function automatic void grid_word_sources(input int g, input int first_bin, input int num_prb, input int numerology,
                                           output int low_word, output int high_word);
    int first_re;
    int last_re;
    first_re = 4 * g - first_bin;
    last_re = first_re + 3;
    if (first_re < 0) begin
      first_re = 0;
    end
    if (last_re > 12 * num_prb - 1) begin
      last_re = 12 * num_prb - 1;
    end
    if (first_re > last_re || g < silent_grid_words(numerology)) begin
      low_word = -1;
      high_word = -1;
      return;
    end
    low_word = first_re >> 2;
    high_word = (last_re >> 2) == low_word ? -1 : last_re >> 2;
  endfunction

  // Grid word that uses a part word's REs last
  function automatic int last_use(input int part_word, input int first_bin);
    return (first_bin + 4 * part_word + 3) >> 2;
  endfunction

  // Grid word that uses a part word first
  function automatic int first_use(input int part_word, input int first_bin);
    return (first_bin + 4 * part_word) >> 2;
  endfunction

  // Grid word whose bank read of a part word is the last, which frees the word's slot
  // At 30 kHz an even grid word takes its lower word from the upper word that the odd grid word before it kept, so a
  // word that an odd grid word reads first is not read from its bank again.
  function automatic int last_bank_read(input int part_word, input int first_bin, input int numerology);
    int grid_word;
    grid_word = first_use(part_word, first_bin);
    if (numerology == 0 && (grid_word % 2 == 1 || first_bin % 4 == 0)) begin
      return grid_word;
    end
    return last_use(part_word, first_bin);
  endfunction

  // Block of an antenna in a round: antenna-major, so lane L antenna a is block 4a + L
  function automatic int antenna_block(input int antenna);
    return 4 * (antenna % 8) + antenna / 8;
  endfunction

  // Antenna that a block of a round reads
  function automatic int block_antenna(input int block);
    return 8 * (block % 4) + block / 4;
  endfunction

  // What a read-out slot carries in round r: antenna, numerology and grid word
  function automatic void readout_slot(input int fft_size, input int round, input int slot, input int half,
                                       output int antenna, output int numerology, output int grid_word);
    antenna = block_antenna(slot / 3);
    if (slot % 3 < 2) begin
      numerology = 0;
      grid_word = 2 * round + slot % 3;
    end else begin
      numerology = 1;
      grid_word = half * fft_size / 8 + round;
    end
  endfunction

  // Round and slot that read a grid word of an antenna; half is the 15 kHz half period
  function automatic void grid_word_slot(input int fft_size, input int antenna, input int numerology, input int grid_word,
                                         output int half, output int round, output int slot);
    if (numerology == 0) begin
      half = 0;
      round = grid_word / 2;
      slot = 3 * antenna_block(antenna) + grid_word % 2;
    end else begin
      half = grid_word / (fft_size / 8);
      round = grid_word % (fft_size / 8);
      slot = 3 * antenna_block(antenna) + 2;
    end
  endfunction

  // 15 kHz symbol that a strobe releases, or -1
  function automatic int released_15k(input int sym_index);
    if (sym_index % 2 == 1) begin
      return ((sym_index + 1) / 2) % SYMBOLS_15K;
    end
    return -1;
  endfunction

  // Start of round r after the strobe, with the round period in sixteenths of a cycle
  function automatic longint round_offset(input int round, input int round_period);
    return (longint'(round) * longint'(round_period)) / 16;
  endfunction

endpackage
