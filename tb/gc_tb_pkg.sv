// Testbench traffic plan

package gc_tb_pkg;

  import gc_model_pkg::*;

  // Bench timing
  localparam real RX_PERIOD_NS = 1.28;
  localparam int STROBE_SLACK = 24;
  localparam int LONG_CP_EXTRA = 96;
  localparam int LATENCY_MARGIN = 100;
  localparam int OPEN_MARGIN = 12;

  // Margins from a late word's last block on the link to its antenna's block below which the word is surely lost, and
  // above which it is surely kept. A lane that is otherwise idle takes about 34 cycles from that block to the window
  // check, and rx clock phase, bank turns and arbitration move it by a few cycles.
  localparam int LATE_LOST_BELOW = 28;
  localparam int LATE_KEPT_ABOVE = 40;
  localparam longint FAR_CYCLES = 1000000000;
  localparam int STEP_SETTLE = 3000;
  localparam int UNDERRUN_LAG = 12;
  localparam int WATCH_ANY = 0;
  localparam int WATCH_ZERO = 1;
  localparam int WATCH_DATA = 2;

  // Cycles from the end of a word's last block at the lane's pins to its grant at an idle crossbar
  localparam int WORD_TO_GRANT = 26;

  // Cycles from a strobe at the pin to the lane maps that it stages or activates, and from the end of the block
  // that carries a frame's eAxC to its lookup; the model takes a lookup within LOOKUP_SPREAD of either as unsure
  localparam int MAP_APPLY_CYCLES = 6;
  localparam int EAXC_TO_LOOKUP = 10;
  localparam int LOOKUP_SPREAD = 24;

  // Line-rate bursts of the sender rule: at most BURST_RES REs, the next one R / W core cycles
  // after the start of the last at the earliest. Where a lane drains slower than the line rate, a
  // word waits in its elastic buffer for up to LANE_WAIT cycles, and the plan follows the lane.
  localparam int BURST_RES = 1536;
  localparam int BURST_LINE_CYCLES = 585;
  localparam int LANE_WAIT = BURST_RES / gc_pkg::W > BURST_LINE_CYCLES ? BURST_RES / gc_pkg::W - BURST_LINE_CYCLES : 0;
  localparam int TRANSIT_SETTLE = 150 + LANE_WAIT;

  // One released symbol of one numerology
  class tb_symbol;
    int numerology;
    int index;
    int strobe;
    int first_bin;
    int num_prb;
    int subframe_id;
    int slot_id;
    int symbol_id;
    bit traffic;
    word_q_t words [32];
    bit_q_t valid [32];
    bit_q_t care [32];
    bit_q_t unsure [32];
    int margin [32][int];
    tb_symbol previous;

    function new(int numerology, int index, int strobe, int first_bin, int num_prb, int subframe_id);
      this.numerology = numerology;
      this.index = index;
      this.strobe = strobe;
      this.first_bin = first_bin;
      this.num_prb = num_prb;
      this.subframe_id = subframe_id;
      this.slot_id = numerology == 0 ? index / 14 : 0;
      this.symbol_id = numerology == 0 ? index % 14 : index;
      this.traffic = 0;
      this.previous = null;
      for (int a = 0; a < 32; a++) begin
        for (int w = 0; w < 3 * num_prb; w++) begin
          words[a].push_back('0);
          valid[a].push_back(0);
          care[a].push_back(1);
          unsure[a].push_back(0);
        end
      end
    endfunction

    // Part words of the symbol
    function int part_words();
      return 3 * num_prb;
    endfunction
  endclass

  // One frame on one lane
  class tb_frame;
    int lane;
    int antenna;
    tb_symbol target;
    longint release_cycle;
    longint deadline_cycle;
    longint group_deadline;
    longint drain_deadline;
    int drain_lead;
    longint start_cycle;
    int duration;
    int res;
    byte_q_t bytes;
    block_q_t blocks;
    bit outside;
    int outside_from;
    bit dont_care;
    bit unmodeled;
    bit timed;
    bit late;
    int start_prb;

    function new(int lane, int antenna, tb_symbol target);
      this.lane = lane;
      this.antenna = antenna;
      this.target = target;
      this.outside = 0;
      this.outside_from = 1 << 30;
      this.dont_care = 0;
      this.unmodeled = 0;
      this.timed = 0;
      this.late = 0;
      this.res = 0;
      this.drain_deadline = FAR_CYCLES;
      this.group_deadline = FAR_CYCLES;
      this.drain_lead = 0;
      this.start_prb = 0;
    endfunction

    // Deadline that orders the frame on its lane: its group's where that is earlier, else its own
    function longint order_deadline();
      return group_deadline < deadline_cycle ? group_deadline : deadline_cycle;
    endfunction
  endclass

  // One expected output word
  typedef struct {
    longint       base_cycle;
    int           period;
    int           grid_word;
    int           underruns;
    logic [4:0]   antenna;
    logic         numerology;
    logic         first;
    logic [127:0] data;
    bit           data_care;
    bit           optional;
    bit           last;
    bit           either;
    int           late_margin;
  } expected_word_t;

  typedef expected_word_t expected_q_t[$];

  // A grid word that a directed case checks
  class tb_watch;
    string name;
    tb_symbol symbol;
    int period;
    int antenna;
    int numerology;
    int grid_word;
    int content;

    // Key of a grid word in a period
    static function longint key_of(int period, int antenna, int numerology, int grid_word);
      return ((longint'(period) * 32 + antenna) * 2 + numerology) * 4096 + grid_word;
    endfunction
  endclass

  // A new eAxC map of a lane, staged at a strobe with sym_index 14 and active from the next one with sym_index 0
  class tb_map_change;
    int lane;
    int strobe;
    logic [31:0] entries [16];
  endclass

  // A carrier step write
  class tb_step_change;
    longint cycle;
    logic [31:0] step;
  endclass

  // Whole plan of one traffic segment
  class tb_plan;

    // Settings that tests change before build
    int fft_log2;
    int round_period;
    longint origin;
    int first_index;
    int strobe_jump [int];
    int strobe_count;
    int first_subframe;
    int preroll;
    int gap_override [int];
    int first_bin [2];
    int num_prb [2];
    int new_first_bin [2];
    int new_num_prb [2];
    int section_prbs [2];
    int iq_width [2];
    int width_step [2];
    int lane_width_override [int];
    int exponent_low;
    int exponent_high;
    int antenna_offset [4];
    longint skew [4];
    real ppm [4];
    bit vlan;
    bit compress;
    int latency_margin;
    logic [31:0] map [4][16];
    bit map_used [4][16];
    tb_map_change map_changes [$];
    tb_step_change step_changes [$];
    bit traffic_first [2];
    int traffic_symbols [2];
    int section_starts [2][$];
    logic [7:0] antenna_mask;
    logic [7:0] numerology_mask [2];
    logic [3:0] lane_mask;
    bit extra_streams [int];
    int traffic_prbs [2];
    tb_watch watches [$];

    // Results of build
    longint strobe_cycle [$];
    int strobe_index [$];
    longint cut_cycle [$];
    tb_symbol symbols [2][$];
    tb_symbol release_30k [int];
    tb_symbol half0_15k [int];
    tb_symbol half1_15k [int];
    tb_symbol by_key [int];
    tb_frame frames [4][$];
    lane_counts_t counts [4];
    int drop_out_of_part;
    int drop_outside;
    int drop_slot_full;
    int lane_words [4];
    int lane_drops [4];
    int lane_unsure [4];
    longint lane_margin [4];
    longint underrun_cycles [$];
    int underrun_counts [$];
    bit underrun_optional [$];
    int sequence_number;
    longint scratch_cycle;
    bit scratch_flag;
    logic [31:0] model_tables [2][PHASOR_ENTRIES];
    int model_active [2];
    int model_previous [2];
    bit model_pending;
    int model_written;
    int model_steps;
    bit lane_pending [4];
    string failure;

    function new();
      fft_log2 = 9;
      round_period = 1644;
      origin = 0;
      first_index = 27;
      strobe_count = 2;
      first_subframe = 0;
      preroll = 1200;
      for (int n = 0; n < 2; n++) begin
        first_bin[n] = 8;
        num_prb[n] = 32;
        new_first_bin[n] = -1;
        new_num_prb[n] = -1;
        section_prbs[n] = 16;
        iq_width[n] = 6;
        width_step[n] = 0;
        traffic_prbs[n] = 1 << 20;
      end
      exponent_low = 0;
      exponent_high = 9;
      for (int lane = 0; lane < 4; lane++) begin
        antenna_offset[lane] = 0;
        skew[lane] = 0;
        ppm[lane] = 0.0;
        for (int k = 0; k < 16; k++) begin
          map[lane][k] = {1'b1, 11'd0, 1'(k % 2), 3'(k / 2), eaxc_of(lane, k / 2, k % 2)};
          map_used[lane][k] = 1'b1;
        end
      end
      vlan = 0;
      compress = 0;
      latency_margin = LATENCY_MARGIN;
      traffic_first = '{1, 1};
      traffic_symbols = '{1000, 1000};
      antenna_mask = 8'hFF;
      numerology_mask = '{8'hFF, 8'hFF};
      lane_mask = 4'hF;
      sequence_number = 0;
      failure = "";
    endfunction

    // eAxC used for a lane antenna and numerology
    static function logic [15:0] eaxc_of(int lane, int antenna, int numerology);
      return {4'h5, 4'(lane), 4'(antenna), 3'd0, 1'(numerology)};
    endfunction

    // FFT size
    function int fft_size();
      return 1 << fft_log2;
    endfunction

    // Rx clock period of a lane in core cycles
    function real rx_cycles(int lane, real core_period_ns);
      return RX_PERIOD_NS / (1.0 + ppm[lane] * 1.0e-6) / core_period_ns;
    endfunction

    // Strobe gap before a symbol of the given sym_index
    function int strobe_gap(int sym_index);
      if (gap_override.exists(sym_index)) begin
        return gap_override[sym_index];
      end
      return int'(round_offset(fft_size() / 8, round_period)) + STROBE_SLACK
             + ((sym_index == 0 || sym_index == 14) ? LONG_CP_EXTRA * fft_size() / 512 : 0);
    endfunction

    // Strobe gap after which the strobe's cycle 2 issues a given slot of the period that it cuts
    function int cut_gap(int round, int slot);
      return int'(round_offset(round, round_period)) + slot;
    endfunction

    // Streams with traffic: lane, antenna and numerology
    function bit stream(int lane, int antenna, int numerology);
      if (extra_streams.exists(16 * lane + 2 * antenna + numerology)) begin
        return 1;
      end
      return lane_mask[lane] && antenna_mask[antenna] && numerology_mask[numerology][antenna];
    endfunction

    // Add a stream outside the masks
    function void add_stream(int lane, int antenna, int numerology);
      extra_streams[16 * lane + 2 * antenna + numerology] = 1;
    endfunction

    // Map entries that the bench programs: those of streams with traffic
    function void limit_map();
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 16; k++) begin
          map_used[lane][k] = stream(lane, int'(map[lane][k][18:16]), int'(map[lane][k][19]));
          if (!map_used[lane][k]) begin
            map[lane][k] = '0;
          end
        end
      end
    endfunction

    // Total underruns that the model expects from reads of slots up to a cycle; optional reads count only if asked
    function int underruns_until(longint last_cycle, bit with_optional);
      int total;
      total = 0;
      foreach (underrun_cycles[k]) begin
        if (underrun_cycles[k] <= last_cycle && (with_optional || !underrun_optional[k])) begin
          total += underrun_counts[k];
        end
      end
      return total;
    endfunction

    // Cycle by which every frame has been sent and its words have reached the banks
    function longint traffic_end();
      longint result;
      result = origin;
      for (int lane = 0; lane < 4; lane++) begin
        foreach (frames[lane][f]) begin
          if (frames[lane][f].start_cycle + frames[lane][f].duration + TRANSIT_SETTLE > result) begin
            result = frames[lane][f].start_cycle + frames[lane][f].duration + TRANSIT_SETTLE;
          end
        end
      end
      return result;
    endfunction

    // Watch the grid words of a symbol from first to last that hold part REs of an antenna
    function void watch_range(string name, tb_symbol symbol, int antenna, int first, int last, int content);
      int low_word;
      int high_word;
      for (int g = first; g <= last && g < fft_size() / 4; g++) begin
        grid_word_sources(g, symbol.first_bin, symbol.num_prb, symbol.numerology, low_word, high_word);
        if (low_word >= 0) begin
          watch_word(name, symbol, antenna, g, content);
        end
      end
    endfunction

    // Watch the grid words that hold the REs of part words first to last
    function void watch_part_words(string name, tb_symbol symbol, int antenna, int first, int last, int content);
      watch_range(name, symbol, antenna, first_use(first, symbol.first_bin), last_use(last, symbol.first_bin), content);
    endfunction

    // Watch one grid word of a symbol
    function void watch_word(string name, tb_symbol symbol, int antenna, int grid_word, int content);
      tb_watch watch;
      int half;
      int round;
      int slot;
      grid_word_slot(fft_size(), antenna, symbol.numerology, grid_word, half, round, slot);
      watch = new();
      watch.name = name;
      watch.symbol = symbol;
      watch.period = symbol.strobe + half;
      watch.antenna = antenna;
      watch.numerology = symbol.numerology;
      watch.grid_word = grid_word;
      watch.content = content;
      watches.push_back(watch);
    endfunction

    // Cycle of the last read that the run checks: every written part word and every watched grid word
    function longint check_end();
      longint read;
      int grid_word;
      scratch_cycle = strobe_cycle[strobe_cycle.size() - 1];
      for (int n = 0; n < 2; n++) begin
        foreach (symbols[n][s]) begin
          for (int a = 0; a < 32; a++) begin
            for (int word = 0; word < symbols[n][s].part_words(); word++) begin
              grid_word = last_use(word, symbols[n][s].first_bin);
              if (symbols[n][s].valid[a][word] && grid_word < fft_size() / 4) begin
                read = read_cycle(symbols[n][s], a, grid_word);
                if (read < strobe_cycle[strobe_cycle.size() - 1] + FAR_CYCLES / 2 && read > scratch_cycle) begin
                  scratch_cycle = read;
                end
              end
            end
          end
        end
      end
      foreach (watches[w]) begin
        read = read_cycle(watches[w].symbol, watches[w].antenna, watches[w].grid_word);
        if (read < strobe_cycle[strobe_cycle.size() - 1] + FAR_CYCLES / 2 && read > scratch_cycle) begin
          scratch_cycle = read;
        end
      end
      return scratch_cycle;
    endfunction

    // Cycles from a strobe to the end of its period's last round
    function longint round_offset_end();
      return 2 + round_offset(fft_size() / 8 - 1, round_period) + SLOTS_PER_ROUND;
    endfunction

    // Timer cycle of the slot that reads a grid word of a symbol; a read that a cut period never makes is due at the cut
    function longint read_cycle(tb_symbol symbol, int antenna, int grid_word);
      int half;
      int round;
      int slot;
      int strobe;
      longint result;
      grid_word_slot(fft_size(), antenna, symbol.numerology, grid_word, half, round, slot);
      strobe = symbol.strobe + half;
      if (strobe >= strobe_cycle.size()) begin
        result = strobe_cycle[strobe_cycle.size() - 1] + FAR_CYCLES;
      end else begin
        result = strobe_cycle[strobe] + 2 + round_offset(round, round_period) + slot;
        if (result >= cut_cycle[strobe]) begin
          result = cut_cycle[strobe];
        end
      end
      return result;
    endfunction

    // Start of an antenna's block that reads a grid word of a symbol; the window closes on a word when that block
    // starts, in round 0 as in every other round.
    function longint round_start_cycle(tb_symbol symbol, int grid_word, int antenna = 0);
      int half;
      int round;
      int slot;
      grid_word_slot(fft_size(), antenna, symbol.numerology, grid_word, half, round, slot);
      return read_cycle(symbol, antenna, grid_word) - slot % 3;
    endfunction

    // First cycle in which a symbol is the current one and its window takes writes
    function longint release_cycle(tb_symbol symbol);
      return strobe_cycle[symbol.strobe] + 2 + 4;
    endfunction

    // Part words that the out-of-part check allows for a write of a symbol at a cycle: the symbol's own when it is
    // the current one or the next symbol 0, else those of the current symbol; before the first release its own
    function int part_limit(int numerology, tb_symbol symbol, longint at_cycle);
      int current;
      current = -1;
      foreach (symbols[numerology][s]) begin
        if (release_cycle(symbols[numerology][s]) <= at_cycle) begin
          current = s;
        end
      end
      if (current < 0 || symbols[numerology][current] == symbol) begin
        return symbol == null ? 1 << 30 : symbol.part_words();
      end
      if (symbol != null && current + 1 < symbols[numerology].size() && symbols[numerology][current + 1] == symbol
          && symbol.index == 0) begin
        return symbol.part_words();
      end
      return symbols[numerology][current].part_words();
    endfunction

    // Cycle after which at least need part words of a symbol are used up by an antenna's completed blocks
    // Round 0's blocks move their bounds one by one like any other round's. Antenna 31's block ends the round, so it
    // gives the round's bound, which the next symbol's window uses. A word is used up at its last bank read.
    function longint used_up_cycle(tb_symbol symbol, int need, int antenna = 31);
      int grid_words;
      int rounds;
      int half;
      int round;
      int strobe;
      longint result;
      grid_words = need > 0 ? last_bank_read(need - 1, symbol.first_bin, symbol.numerology) + 1 : 0;

      // Take the round count before the branches. Verilator 5.046 loses a write to a local variable that a method
      // call follows in the same branch, which put the second half's words into the first half.
      rounds = fft_size() / 8;
      half = 0;
      round = 0;
      if (symbol.numerology == 0) begin
        round = (grid_words - 1) / 2;
      end else if (grid_words <= rounds) begin
        round = grid_words - 1;
      end else begin
        half = 1;
        round = grid_words - rounds - 1;
      end
      strobe = symbol.strobe + half;
      if (need <= 0 || (symbol.numerology == 0 && grid_words <= 2)) begin
        result = release_cycle(symbol);
      end else if (strobe >= strobe_cycle.size()) begin
        result = strobe_cycle[strobe_cycle.size() - 1] + FAR_CYCLES;
      end else begin
        result = strobe_cycle[strobe] + 2 + round_offset(round, round_period)
                 + 3 * antenna_block(antenna) + 3;
        if (result > cut_cycle[strobe]) begin
          result = strobe_cycle[strobe] + FAR_CYCLES;
        end
      end
      return result;
    endfunction

    // First cycle in which a write of part word w of a symbol for an antenna is inside the window
    // A word of the current symbol waits for its antenna's block, and a word of the next symbol for the round.
    function longint legal_cycle(tb_symbol symbol, int word, int antenna = 31);
      tb_symbol previous;
      int rounded;
      int need;
      longint ahead;
      longint result;
      previous = symbol.previous;
      if (word >= WINDOW_WORDS) begin
        ahead = used_up_cycle(symbol, word - WINDOW_WORDS + 1, antenna);
        result = ahead > release_cycle(symbol) ? ahead : release_cycle(symbol);

      // After reset only symbol 0 of either numerology can be written ahead
      end else if (previous == null) begin
        result = symbol.index == 0 ? origin : release_cycle(symbol);

      // The window takes writes ahead only for the symbol after the current one, so one reached by a jump waits
      end else if (symbol.index != (previous.index + 1) % (symbol.numerology == 0 ? SYMBOLS_30K : SYMBOLS_15K)) begin
        result = release_cycle(symbol);

      // Written ahead while the previous symbol is read; its part size rounds up to whole windows
      end else begin
        rounded = (previous.part_words() + WINDOW_WORDS - 1) / WINDOW_WORDS * WINDOW_WORDS;
        need = word + rounded - WINDOW_WORDS + 1;
        if (need > previous.part_words()) begin
          need = previous.part_words();
        end
        ahead = used_up_cycle(previous, need);
        result = ahead < release_cycle(symbol) ? ahead : release_cycle(symbol);
      end
      return result;
    endfunction

    // Strobes and released symbols
    function void build_strobes();
      longint cycle;
      int index;
      int subframe;
      tb_symbol symbol;
      int j;
      cycle = origin + preroll;
      index = first_index;
      subframe = first_subframe;
      for (int k = 0; k < strobe_count; k++) begin
        strobe_cycle.push_back(cycle);
        strobe_index.push_back(index);
        index = (index + 1) % 28;
        if (strobe_jump.exists(k + 1)) begin
          index = strobe_jump[k + 1];
        end
        if (index == 0) begin
          subframe = (subframe + 1) % 10;
        end
        cycle += strobe_gap(index);
      end
      for (int k = 0; k < strobe_count; k++) begin
        cut_cycle.push_back(k + 1 < strobe_count ? strobe_cycle[k + 1] : strobe_cycle[k] + 1000000);
      end

      // 30 kHz symbols, and 15 kHz symbols released at odd strobes
      subframe = first_subframe;
      for (int k = 0; k < strobe_count; k++) begin
        if (k > 0 && strobe_index[k] == 0) begin
          subframe = (subframe + 1) % 10;
        end
        if (strobe_index[k] == 0 && new_num_prb[0] >= 0 && k > 0) begin
          first_bin[0] = new_first_bin[0];
          num_prb[0] = new_num_prb[0];
        end
        if (strobe_index[k] == 27 && new_num_prb[1] >= 0 && k > 0) begin
          first_bin[1] = new_first_bin[1];
          num_prb[1] = new_num_prb[1];
        end
        symbol = new(0, strobe_index[k], k, first_bin[0], num_prb[0], subframe);
        if (symbols[0].size() > 0) begin
          symbol.previous = symbols[0][symbols[0].size() - 1];
        end
        symbol.traffic = (traffic_first[0] || symbols[0].size() > 0) && symbols[0].size() < traffic_symbols[0];
        symbols[0].push_back(symbol);
        release_30k[k] = symbol;
        by_key[key_of(0, subframe, strobe_index[k])] = symbol;
        j = released_15k(strobe_index[k]);
        if (j >= 0) begin
          symbol = new(1, j, k, first_bin[1], num_prb[1], strobe_index[k] == 27 ? (subframe + 1) % 10 : subframe);
          if (symbols[1].size() > 0) begin
            symbol.previous = symbols[1][symbols[1].size() - 1];
          end
          symbol.traffic = (traffic_first[1] || symbols[1].size() > 0) && symbols[1].size() < traffic_symbols[1];
          symbols[1].push_back(symbol);
          half0_15k[k] = symbol;
          if (k + 1 < strobe_count) begin
            half1_15k[k + 1] = symbol;
          end
          by_key[key_of(1, symbol.subframe_id, j)] = symbol;
        end
      end
    endfunction

    // Key of a symbol from numerology, subframe and symbol number
    static function int key_of(int numerology, int subframe, int symbol);
      return numerology * 1000 + subframe * 32 + symbol;
    endfunction

    // Frame header of a symbol
    function frame_header_t header_of(tb_symbol symbol, logic [15:0] eaxc);
      frame_header_t header;
      header = '0;
      header.destination = 48'h02AB_CD00_0001;
      header.source = 48'h02AB_CD00_0100;
      header.vlan = vlan;
      header.vlan_tci = 16'h6005;
      header.ether_type = 16'hAEFE;
      header.ecpri_revision = 8'h10;
      header.ecpri_message = 8'h00;
      header.eaxc = eaxc;
      header.sequence_id = 16'(sequence_number);
      header.oran_flags = 8'h90;
      header.frame_id = 8'(symbol.strobe / 28);
      header.subframe_id = 4'(symbol.subframe_id);
      header.slot_id = 6'(symbol.slot_id);
      header.symbol_id = 6'(symbol.symbol_id);
      sequence_number++;
      return header;
    endfunction

    // Random section content
    function byte_q_t random_section(int section_id, int start_prb, int prbs, int width);
      int_q_t exponents;
      int_q_t mantissas;
      int_q_t prb_mantissas;
      re_q_t res;
      int exponent;
      int amplitude;
      for (int prb = 0; prb < prbs; prb++) begin

        // Compress random REs of a random level, or draw the fields themselves
        if (compress) begin
          res = {};
          amplitude = 1 << $urandom_range(15, 4);
          for (int k = 0; k < 12; k++) begin
            res.push_back({16'($urandom_range(amplitude - 1, 0) - amplitude / 2), 16'($urandom_range(amplitude - 1, 0) - amplitude / 2)});
          end
          bfp_compress(res, width, exponent, prb_mantissas);
          exponents.push_back(exponent);
          mantissas = {mantissas, prb_mantissas};
        end else begin
          exponents.push_back($urandom_range(exponent_high, exponent_low));
          for (int n = 0; n < 24; n++) begin
            mantissas.push_back($urandom_range((1 << width) - 1, 0));
          end
        end
      end
      return build_section(section_id, start_prb, prbs, width, 1, exponents, mantissas);
    endfunction

    // Make a one-section frame of a symbol for an antenna
    function tb_frame make_frame(int lane, int antenna, tb_symbol symbol, int start_prb, int prbs, int width);
      tb_frame frame;
      byte_q_t section;
      frame = new(lane, antenna, symbol);
      section = random_section(start_prb, start_prb, prbs, width);
      frame.bytes = build_frame(header_of(symbol, eaxc_of(lane, antenna, symbol.numerology)), section, 0);
      frame.blocks = encode_frame(frame.bytes);
      frame.res = 12 * prbs;
      frame.start_prb = start_prb;
      return frame;
    endfunction

    // Cycles from a frame's start to the end of the block that carries a byte
    function real byte_arrival(int lane, int byte_position, real core_period_ns);
      return real'(byte_position / 8 + 2) * rx_cycles(lane, core_period_ns);
    endfunction

    // Sending window of a section frame: every word lands inside the window and before its first read
    function void frame_window(tb_frame frame, int start_prb, int prbs, int width, int header_bytes, real core_period_ns);
      int word;
      int last_byte;
      longint bound;
      frame.release_cycle = -FAR_CYCLES;
      frame.deadline_cycle = FAR_CYCLES;
      frame.group_deadline = FAR_CYCLES;
      for (int prb = 0; prb < prbs; prb++) begin
        for (int k = 0; k < 3; k++) begin
          word = 3 * (start_prb + prb) + k;
          last_byte = header_bytes + prb * (1 + 3 * width) + (k + 1) * width;
          bound = legal_cycle(frame.target, word, 8 * frame.lane + frame.antenna) + OPEN_MARGIN
                  - longint'(byte_arrival(frame.lane, last_byte, core_period_ns));
          if (bound > frame.release_cycle) begin
            frame.release_cycle = bound;
          end
          bound = round_start_cycle(frame.target, first_use(word, frame.target.first_bin), 8 * frame.lane + frame.antenna)
                  - latency_margin - longint'(byte_arrival(frame.lane, last_byte, core_period_ns) + 1.0);
          if (bound < frame.deadline_cycle) begin
            frame.deadline_cycle = bound;
          end

          // Deadline of the lane's antenna 0, which orders the groups
          bound = round_start_cycle(frame.target, first_use(word, frame.target.first_bin), 8 * frame.lane) - latency_margin
                  - longint'(byte_arrival(frame.lane, last_byte, core_period_ns) + 1.0);
          if (bound < frame.group_deadline) begin
            frame.group_deadline = bound;
          end

          // Latest cycle at which the lane may begin the section's REs, at W a cycle
          bound = round_start_cycle(frame.target, first_use(word, frame.target.first_bin), 8 * frame.lane + frame.antenna)
                  - latency_margin - (12 * prb + 4 * (k + 1) + gc_pkg::W - 1) / gc_pkg::W;
          if (bound < frame.drain_deadline) begin
            frame.drain_deadline = bound;
          end
        end
      end
      frame.drain_lead = int'($ceil(byte_arrival(frame.lane, header_bytes, core_period_ns)));
      frame.duration = int'($ceil(real'(frame.blocks.size() + 1) * rx_cycles(frame.lane, core_period_ns)));
    endfunction

    // Sections of every symbol with traffic, one frame each
    function void build_frames(real core_period_ns);
      tb_frame frame;
      int antenna;
      int prbs;
      int header_bytes;
      header_bytes = vlan ? 36 : 32;
      for (int n = 0; n < 2; n++) begin
        foreach (symbols[n][s]) begin
          if (!symbols[n][s].traffic) begin
            continue;
          end
          for (int start_prb = 0; start_prb < symbols[n][s].num_prb && start_prb < traffic_prbs[n]; start_prb += prbs) begin
            prbs = section_length(n, start_prb, symbols[n][s].num_prb);
            for (int lane = 0; lane < 4; lane++) begin
              for (int k = 0; k < 8; k++) begin
                antenna = (k + antenna_offset[lane]) % 8;
                if (!stream(lane, antenna, n)) begin
                  continue;
                end
                frame = make_frame(lane, antenna, symbols[n][s], start_prb, prbs, lane_width(lane, n));
                frame_window(frame, start_prb, prbs, lane_width(lane, n), header_bytes, core_period_ns);
                frames[lane].push_back(frame);
              end
            end
          end
        end
      end
    endfunction

    // Mantissa width of a lane's sections, stepped from lane to lane
    function int lane_width(int lane, int numerology);
      if (lane_width_override.exists(2 * lane + numerology)) begin
        return lane_width_override[2 * lane + numerology];
      end
      return (iq_width[numerology] - 1 + lane * width_step[numerology]) % 16 + 1;
    endfunction

    // PRBs of the section that starts at a PRB: the next listed start or the plain section size ends it
    function int section_length(int numerology, int start_prb, int num_prb);
      int length;
      length = num_prb - start_prb < section_prbs[numerology] ? num_prb - start_prb : section_prbs[numerology];
      foreach (section_starts[numerology][k]) begin
        if (section_starts[numerology][k] > start_prb) begin
          length = section_starts[numerology][k] - start_prb;
          break;
        end
      end
      if (section_starts[numerology].size() > 0 && start_prb >= section_starts[numerology][section_starts[numerology].size() - 1]) begin
        length = num_prb - start_prb;
      end
      return length;
    endfunction

    // Add the frame of one section, sent inside its window
    function tb_frame add_section(int lane, int antenna, tb_symbol symbol, int start_prb, int prbs, int width, real core_period_ns);
      tb_frame frame;
      frame = make_frame(lane, antenna, symbol, start_prb, prbs, width);
      frame_window(frame, start_prb, prbs, width, vlan ? 36 : 32, core_period_ns);
      frames[lane].push_back(frame);
      return frame;
    endfunction

    // Add the frame of one section, sent at a fixed cycle
    function tb_frame add_timed_section(int lane, int antenna, tb_symbol symbol, int start_prb, int prbs, int width,
                                        longint start, real core_period_ns);
      tb_frame frame;
      frame = make_frame(lane, antenna, symbol, start_prb, prbs, width);
      frame.start_cycle = start;
      frame.timed = 1;
      frame.duration = int'($ceil(real'(frame.blocks.size() + 1) * rx_cycles(lane, core_period_ns)));
      frames[lane].push_back(frame);
      sort_lane(lane);
      return frame;
    endfunction

    // Carry the sections of a second frame of the same stream and symbol in the first, and remove the second
    function void merge_frames(tb_frame frame, tb_frame extra);
      int header_bytes;
      byte_q_t sections;
      header_bytes = vlan ? 30 : 26;
      sections = {frame.bytes[header_bytes : frame.bytes.size() - 5], extra.bytes[header_bytes : extra.bytes.size() - 5]};
      set_bytes(frame, build_frame(header_of(frame.target, eaxc_of(frame.lane, frame.antenna, frame.target.numerology)),
                                   sections, 0));
      frame.deadline_cycle = frame.deadline_cycle < extra.deadline_cycle ? frame.deadline_cycle : extra.deadline_cycle;
      frame.group_deadline = frame.group_deadline < extra.group_deadline ? frame.group_deadline : extra.group_deadline;
      frame.release_cycle = frame.release_cycle > extra.release_cycle ? frame.release_cycle : extra.release_cycle;
      frame.duration += extra.duration;
      frame.res += extra.res;
      remove_frame(extra);
    endfunction

    // Remove a frame from its lane
    function void remove_frame(tb_frame frame);
      foreach (frames[frame.lane][f]) begin
        if (frames[frame.lane][f] == frame) begin
          frames[frame.lane].delete(f);
          return;
        end
      end
    endfunction

    // Cycles from a frame's start to the block that carries the last byte of word k of its n-th PRB
    function longint word_offset(int lane, int prb, int k, int width, real core_period_ns);
      return longint'(byte_arrival(lane, (vlan ? 36 : 32) + prb * (1 + 3 * width) + (k + 1) * width, core_period_ns));
    endfunction

    // Order a lane's frames by start cycle
    function void sort_lane(int lane);
      frames[lane].sort(f) with (f.start_cycle);
    endfunction

    // Schedule each lane earliest deadline first; skew is added on top of the shared plan, and timed frames keep their start
    function void schedule(longint skew_budget);
      tb_frame waiting [$];
      tb_frame ready [$];
      tb_frame fixed [$];
      tb_frame chosen;
      longint now;
      int best;
      longint burst_start;
      longint burst_free;
      longint lane_begin;
      longint lane_free;
      int burst_res;
      for (int lane = 0; lane < 4; lane++) begin
        waiting = {};
        fixed = {};
        foreach (frames[lane][f]) begin
          if (frames[lane][f].timed) begin
            fixed.push_back(frames[lane][f]);
          end else begin
            waiting.push_back(frames[lane][f]);
          end
        end
        waiting.sort(f) with (f.release_cycle);
        ready = {};
        now = origin;
        burst_start = origin;
        burst_res = 0;
        lane_free = origin;
        while (waiting.size() > 0 || ready.size() > 0) begin
          while (waiting.size() > 0 && waiting[0].release_cycle <= now) begin
            ready.push_back(waiting.pop_front());
          end
          if (ready.size() == 0) begin
            now = waiting[0].release_cycle;
            continue;
          end
          // Send groups in the order of their first reads, and a group's sections in antenna order
          best = 0;
          foreach (ready[r]) begin
            if (ready[r].order_deadline() < ready[best].order_deadline()
                || (ready[r].order_deadline() == ready[best].order_deadline() && ready[r].antenna < ready[best].antenna)
                || (ready[r].order_deadline() == ready[best].order_deadline() && ready[r].antenna == ready[best].antenna
                    && ready[r].deadline_cycle < ready[best].deadline_cycle)) begin
              best = r;
            end
          end
          chosen = ready[best];

          // Wait with a frame that would overfill the burst until the lane has taken the burst
          burst_free = burst_start + (burst_res + gc_pkg::W - 1) / gc_pkg::W;
          if (LANE_WAIT > 0 && burst_res + chosen.res > BURST_RES && now < burst_free) begin
            now = burst_free;
            continue;
          end

          // Keep clear of frames with a fixed start
          scratch_flag = 0;
          foreach (fixed[t]) begin
            if (fixed[t].start_cycle < now + skew[lane] + chosen.duration && fixed[t].start_cycle + fixed[t].duration > now + skew[lane]) begin
              now = fixed[t].start_cycle + fixed[t].duration - skew[lane];
              scratch_flag = 1;
            end
          end
          if (scratch_flag) begin
            continue;
          end
          ready.delete(best);
          chosen.start_cycle = now + skew[lane];
          if (now > chosen.deadline_cycle - skew_budget && failure == "") begin
            $sformat(failure, "lane %0d antenna %0d numerology %0d symbol %0d cannot be sent in its window (%0d cycles late)",
                     lane, chosen.antenna, chosen.target.numerology, chosen.target.index, now - (chosen.deadline_cycle - skew_budget));
          end

          // Start a new burst once the lane has taken the last one, and check that the lane
          // reaches the frame's REs in time
          if (LANE_WAIT > 0) begin
            if (burst_res == 0 || now >= burst_free || burst_res + chosen.res > BURST_RES) begin
              burst_start = now;
              burst_res = 0;
            end
            burst_res += chosen.res;
            lane_begin = now + chosen.drain_lead > lane_free ? now + chosen.drain_lead : lane_free;
            lane_free = lane_begin + (chosen.res + gc_pkg::W - 1) / gc_pkg::W;
            if (lane_begin > chosen.drain_deadline - skew_budget && failure == "") begin
              $sformat(failure, "lane %0d antenna %0d numerology %0d symbol %0d reaches the decompressor too late (%0d cycles)",
                       lane, chosen.antenna, chosen.target.numerology, chosen.target.index,
                       lane_begin - (chosen.drain_deadline - skew_budget));
            end
          end
          now += chosen.duration;
        end
        sort_lane(lane);
      end
    endfunction

    // Check the schedule: every planned frame inside its window and no two frames on a lane at once
    function void check_schedule(longint skew_budget);
      for (int lane = 0; lane < 4; lane++) begin
        foreach (frames[lane][f]) begin
          if (!frames[lane][f].timed && frames[lane][f].start_cycle < frames[lane][f].release_cycle + skew[lane] && failure == "") begin
            failure = $sformatf("lane %0d frame %0d starts before its window", lane, f);
          end
          if (!frames[lane][f].timed && frames[lane][f].start_cycle > frames[lane][f].deadline_cycle - skew_budget + skew[lane] && failure == "") begin
            failure = $sformatf("lane %0d frame %0d starts after its deadline", lane, f);
          end
          if (f > 0 && frames[lane][f].start_cycle < frames[lane][f - 1].start_cycle + frames[lane][f - 1].duration && failure == "") begin
            failure = $sformatf("lane %0d frames %0d and %0d overlap", lane, f - 1, f);
          end
        end
      end
    endfunction

    // Frame of a lane that carries a given section
    function tb_frame find_frame(int lane, int numerology, int ordinal, int antenna, int start_prb);
      bit same;
      foreach (frames[lane][f]) begin
        same = frames[lane][f].target == symbols[numerology][ordinal];
        if (same) begin
          if (frames[lane][f].antenna == antenna && frames[lane][f].start_prb == start_prb && !frames[lane][f].timed) begin
            return frames[lane][f];
          end
        end
      end
      failure = $sformatf("no frame on lane %0d for numerology %0d symbol %0d antenna %0d PRB %0d", lane, numerology, ordinal, antenna, start_prb);
      return frames[lane][0];
    endfunction

    // Extra frame with the bytes of another, sent at a fixed cycle
    function tb_frame add_timed_copy(tb_frame original, longint start, real core_period_ns);
      tb_frame frame;
      frame = new(original.lane, original.antenna, original.target);
      frame.bytes = original.bytes;
      frame.blocks = encode_frame(frame.bytes);
      frame.start_prb = original.start_prb;
      frame.start_cycle = start;
      frame.timed = 1;
      frame.duration = int'($ceil(real'(frame.blocks.size() + 1) * rx_cycles(frame.lane, core_period_ns)));
      frames[frame.lane].push_back(frame);
      sort_lane(frame.lane);
      return frame;
    endfunction

    // Frame bytes cut after a number of bytes, with a new FCS
    static function byte_q_t cut_frame(byte_q_t bytes, int length);
      byte_q_t result;
      logic [31:0] fcs;
      result = bytes[0 : length - 1];
      fcs = crc32(result);
      for (int k = 0; k < 4; k++) begin
        result.push_back(fcs[8*k +: 8]);
      end
      return result;
    endfunction

    // Frame bytes with another eAxC and a new FCS
    static function byte_q_t with_eaxc(byte_q_t bytes, logic [15:0] eaxc);
      byte_q_t result;
      byte_q_t covered;
      logic [31:0] fcs;
      result = bytes;
      result[18] = eaxc[15:8];
      result[19] = eaxc[7:0];
      covered = result[0 : result.size() - 5];
      fcs = crc32(covered);
      for (int k = 0; k < 4; k++) begin
        result[result.size() - 4 + k] = fcs[8*k +: 8];
      end
      return result;
    endfunction

    // Keep a lane quiet for a while at a fixed cycle
    function void add_gap(int lane, longint start, int cycles);
      tb_frame gap;
      gap = new(lane, 0, symbols[0][0]);
      gap.start_cycle = start;
      gap.duration = cycles;
      gap.timed = 1;
      frames[lane].push_back(gap);
      sort_lane(lane);
    endfunction

    // Make room for a new phasor table: no new subframe before the table is ready
    function void rebuild_after_changes();
      tb_frame frame;
      foreach (step_changes[c]) begin
        for (int lane = 0; lane < 4; lane++) begin
          foreach (frames[lane][f]) begin
            frame = frames[lane][f];
            if (!frame.timed) begin
              if (frame.target.subframe_id != first_subframe) begin
                if (frame.release_cycle < step_changes[c].cycle + STEP_SETTLE) begin
                  frame.release_cycle = step_changes[c].cycle + STEP_SETTLE;
                end
              end
            end
          end
        end
      end
    endfunction

    // Strobe that activates a map change: the first with sym_index 0 after the one that stages it
    function int activate_strobe(tb_map_change change);
      if (strobe_index[change.strobe] != 14 && failure == "") begin
        failure = $sformatf("the map change of lane %0d is staged at a strobe with sym_index %0d", change.lane,
                            strobe_index[change.strobe]);
      end
      for (int k = change.strobe + 1; k < strobe_cycle.size(); k++) begin
        if (strobe_index[k] == 0) begin
          return k;
        end
      end
      return strobe_cycle.size();
    endfunction

    // Give every frame of the subframes from the one that a map change starts the new eAxC of its antenna, whenever
    // it is sent; 15 kHz symbol 0 is released one strobe before that subframe's 30 kHz symbol 0
    function void retag_for_map_changes();
      int entry;
      int activate;
      tb_frame frame;
      foreach (map_changes[c]) begin
        activate = activate_strobe(map_changes[c]);
        if (activate >= strobe_cycle.size()) begin
          continue;
        end
        foreach (frames[map_changes[c].lane][f]) begin
          frame = frames[map_changes[c].lane][f];
          if (frame.bytes.size() > 0 && (frame.target.strobe >= activate
                                         || frame.target.subframe_id == release_30k[activate].subframe_id)) begin
            entry = 2 * frame.antenna + frame.target.numerology;
            set_bytes(frame, with_eaxc(frame.bytes, map_changes[c].entries[entry][15:0]));
          end
        end
      end
    endfunction

    // Replace a frame's bytes and blocks
    function void set_bytes(tb_frame frame, byte_q_t bytes);
      frame.bytes = bytes;
      frame.blocks = encode_frame(bytes);
    endfunction

    // Active and staged eAxC maps of a lane at a cycle, and whether the second half has begun
    // The read-out runs through a plan, so every strobe stages or activates as in traffic. A change is written
    // after the strobe with sym_index 14 before its own, so that strobe stages the latest change up to it.
    function void maps_at(int lane, longint cycle, output logic [31:0] active [16], output logic [31:0] staged [16],
                          output bit second_half);
      active = map[lane];
      staged = map[lane];
      second_half = 0;
      for (int k = 0; k < strobe_cycle.size() && strobe_cycle[k] + MAP_APPLY_CYCLES <= cycle; k++) begin
        if (strobe_index[k] == 14) begin
          foreach (map_changes[c]) begin
            if (map_changes[c].lane == lane && map_changes[c].strobe <= k) begin
              staged = map_changes[c].entries;
            end
          end
          second_half = 1;
        end else if (strobe_index[k] == 0) begin
          active = staged;
          second_half = 0;
        end
      end
    endfunction

    // Cycle at which a lane looks up the eAxC of a frame
    function longint lookup_cycle(tb_frame frame, real core_period_ns);
      return frame.start_cycle + longint'(byte_arrival(frame.lane, vlan ? 24 : 20, core_period_ns)) + EAXC_TO_LOOKUP;
    endfunction

    // Parse a frame with the lane's maps at its lookup, and fail the plan where the maps change close to it
    function void parse_at_lookup(tb_frame frame, decoded_frame_t decoded, real core_period_ns,
                                  inout lane_counts_t counts, output lane_write_q_t writes,
                                  output lane_write_t cut, output int cut_res);
      logic [31:0] active [16];
      logic [31:0] staged [16];
      bit second_half;
      lane_counts_t other_counts;
      lane_write_q_t other_writes;
      longint lookup;
      lookup = lookup_cycle(frame, core_period_ns);
      other_counts = counts;
      maps_at(frame.lane, lookup - LOOKUP_SPREAD, active, staged, second_half);
      parse_frame_staged(decoded.bytes, decoded.aborted, active, staged, second_half, other_counts, other_writes);
      maps_at(frame.lane, lookup + LOOKUP_SPREAD, active, staged, second_half);
      parse_frame_cut(decoded.bytes, decoded.aborted, active, staged, second_half, counts, writes, cut, cut_res);
      scratch_flag = other_counts != counts || other_writes.size() != writes.size();
      foreach (writes[w]) begin
        if (!scratch_flag && other_writes[w] != writes[w]) begin
          scratch_flag = 1;
        end
      end
      if (scratch_flag && failure == "") begin
        failure = $sformatf("lane %0d antenna %0d numerology %0d symbol %0d: the eAxC lookup near cycle %0d meets a map change",
                            frame.lane, frame.antenna, frame.target.numerology, frame.target.index, lookup);
      end
    endfunction

    // Run the lane model over every frame and fill the symbols
    function void run_model(real core_period_ns);
      decoded_frame_q_t decoded;
      lane_write_q_t writes;
      lane_write_t cut;
      int cut_res;
      int block_errors;
      int key;
      int antenna;
      int word;
      int numerology;
      bit change;
      tb_symbol symbol;
      tb_frame frame;
      logic [127:0] data;

      drop_out_of_part = 0;
      drop_outside = 0;
      drop_slot_full = 0;
      for (int lane = 0; lane < 4; lane++) begin
        counts[lane] = '0;
        lane_words[lane] = 0;
        lane_drops[lane] = 0;
        lane_unsure[lane] = 0;
        lane_margin[lane] = FAR_CYCLES;
        for (int e = 0; e < PHASOR_ENTRIES; e++) begin
          model_tables[0][e] = identity_entry();
          model_tables[1][e] = identity_entry();
        end
        model_active = '{0, 0};
        model_previous = '{-1, -1};
        model_pending = 0;
        model_steps = 0;
        model_written = 0;
        foreach (frames[lane][f]) begin
          frame = frames[lane][f];
          if (frame.unmodeled) begin
            continue;
          end

          // Take a committed table once the fill is surely done
          // The plan releases new subframes from the settle time on, so a frame that starts exactly then sees the commit.
          while (model_steps < step_changes.size() && step_changes[model_steps].cycle + STEP_SETTLE <= frame.start_cycle) begin
            model_written = 1 - model_active[0];
            for (int e = 0; e < PHASOR_ENTRIES; e++) begin
              model_tables[model_written][e] = phasor_entry(step_changes[model_steps].step, e);
            end
            model_pending = 1;
            model_steps++;
          end

          // Decode and parse
          decode_blocks(frame.blocks, decoded, block_errors);
          counts[lane].block_errors += block_errors;
          foreach (decoded[d]) begin
            parse_at_lookup(frame, decoded[d], core_period_ns, counts[lane], writes, cut, cut_res);

            // The whole REs of a cut last word reach the rotator after the frame's words, and write nothing
            if (cut_res > 0) begin
              writes.push_back(cut);
            end
            foreach (writes[w]) begin
              antenna = 8 * lane + int'(writes[w].antenna);
              numerology = int'(writes[w].numerology);

              // Switch tables at the first RE of a new subframe, where the first RE of the run counts as one
              change = model_previous[numerology] != int'(writes[w].subframe);
              if (model_pending && change) begin
                model_active[numerology] = model_written;
                if (model_active[0] == model_written && model_active[1] == model_written) begin
                  model_pending = 0;
                end
              end
              model_previous[numerology] = int'(writes[w].subframe);
              if (cut_res > 0 && w == writes.size() - 1) begin
                continue;
              end
              data = rotate_word(writes[w].data, model_tables[model_active[numerology]][phasor_index(numerology, writes[w].symbol)]);

              // Store into the symbol, or count the drop in the order of the bank's checks
              key = key_of(numerology, writes[w].subframe, writes[w].symbol);
              word = int'(writes[w].word);
              symbol = by_key.exists(key) ? by_key[key] : null;
              if (word >= part_limit(numerology, symbol, frame.start_cycle + frame.duration)) begin
                drop_out_of_part++;
                continue;
              end
              if (symbol == null) begin
                drop_outside++;
                continue;
              end
              lane_words[lane]++;
              if (!frame.timed && !frame.outside && word_margin(frame, symbol, antenna, word, core_period_ns) < lane_margin[lane]) begin
                lane_margin[lane] = word_margin(frame, symbol, antenna, word, core_period_ns);
              end
              if (frame.outside || word >= frame.outside_from) begin
                drop_outside++;
                lane_drops[lane]++;
                continue;
              end

              // A late sender's word is lost or kept by its margin, and in the few cycles between the bench takes
              // either outcome and counts it
              if (frame.late) begin
                case (late_outcome(frame, symbol, antenna, word, core_period_ns))
                  2: begin
                    drop_outside++;
                    lane_drops[lane]++;
                    continue;
                  end
                  1: begin
                    symbol.unsure[antenna][word] = 1;
                    symbol.margin[antenna][word] = int'(word_margin(frame, symbol, antenna, word, core_period_ns));
                    lane_unsure[lane]++;
                  end
                  default: begin
                  end
                endcase
              end

              // Words that fall into the silent grid words: discarded at the release, or late
              if (word < discarded_part_words(numerology, symbol.first_bin, symbol.num_prb)) begin
                if (frame.start_cycle + frame.duration >= release_cycle(symbol)) begin
                  drop_outside++;
                end
                continue;
              end
              if (frame.dont_care) begin
                symbol.care[antenna][word] = 0;
                continue;
              end
              if (symbol.valid[antenna][word]) begin
                drop_slot_full++;
                continue;
              end
              symbol.words[antenna][word] = data;
              symbol.valid[antenna][word] = 1;
            end
          end
        end

        // Every fill has ended by the end of the run, also in a lane that received no RE after it
        while (model_steps < step_changes.size()) begin
          model_written = 1 - model_active[0];
          model_pending = 1;
          model_steps++;
        end
        lane_pending[lane] = model_pending;
      end
    endfunction

    // Cycles from the block that carries a word's last byte to the start of its antenna's block that first reads it
    function longint word_margin(tb_frame frame, tb_symbol symbol, int antenna, int word, real core_period_ns);
      int n;
      int width;
      n = word - 3 * frame.start_prb;
      width = lane_width(frame.lane, symbol.numerology);
      return round_start_cycle(symbol, first_use(word, symbol.first_bin), antenna)
             - (frame.start_cycle + word_offset(frame.lane, n / 3, n % 3, width, core_period_ns));
    endfunction

    // Outcome of a late sender's word: 0 kept, 1 either, 2 lost
    function int late_outcome(tb_frame frame, tb_symbol symbol, int antenna, int word, real core_period_ns);
      longint margin;
      margin = word_margin(frame, symbol, antenna, word, core_period_ns);
      if (margin < LATE_LOST_BELOW) begin
        return 2;
      end
      if (margin > LATE_KEPT_ABOVE) begin
        return 0;
      end
      return 1;
    endfunction

    // Expected words of the period of a strobe, in read-out order
    function void expected_period(int strobe, output expected_q_t expected);
      tb_symbol symbol_30k;
      tb_symbol symbol_15k;
      word_q_t grid_30k [32];
      word_q_t grid_15k [32];
      bit_q_t care_30k [32];
      bit_q_t care_15k [32];
      expected_word_t entry;
      int antenna;
      int numerology;
      int grid_word;
      int half;
      int rounds;
      bit active;
      longint offset;
      longint cut;

      expected = {};
      symbol_30k = release_30k.exists(strobe) ? release_30k[strobe] : null;
      symbol_15k = null;
      half = 0;
      if (half0_15k.exists(strobe)) begin
        symbol_15k = half0_15k[strobe];
      end else if (half1_15k.exists(strobe)) begin
        symbol_15k = half1_15k[strobe];
        half = 1;
      end
      for (int a = 0; a < 32; a++) begin
        if (symbol_30k != null) begin
          grid_30k[a] = grid_symbol(symbol_30k.words[a], symbol_30k.valid[a], symbol_30k.first_bin, symbol_30k.num_prb, fft_size(), 0);
          care_30k[a] = grid_care(symbol_30k, a);
        end
        if (symbol_15k != null) begin
          grid_15k[a] = grid_symbol(symbol_15k.words[a], symbol_15k.valid[a], symbol_15k.first_bin, symbol_15k.num_prb, fft_size(), 1);
          care_15k[a] = grid_care(symbol_15k, a);
        end
      end

      // Slots of every round until the period ends or is cut
      rounds = fft_size() / 8;
      cut = cut_cycle[strobe] - strobe_cycle[strobe];
      for (int r = 0; r < rounds; r++) begin
        offset = round_offset(r, round_period);
        for (int slot = 0; slot < SLOTS_PER_ROUND; slot++) begin
          readout_slot(fft_size(), r, slot, half, antenna, numerology, grid_word);
          active = numerology == 0 ? symbol_30k != null : symbol_15k != null;
          if (!active) begin
            continue;
          end
          if (offset + slot >= cut) begin
            continue;
          end
          entry.base_cycle = strobe_cycle[strobe] + 2 + offset + slot;
          entry.period = strobe;
          entry.grid_word = grid_word;
          entry.antenna = 5'(antenna);
          entry.numerology = 1'(numerology);
          entry.first = grid_word == 0;
          entry.last = grid_word == fft_size() / 4 - 1;
          entry.data = numerology == 0 ? grid_30k[antenna][grid_word] : grid_15k[antenna][grid_word];
          entry.data_care = numerology == 0 ? care_30k[antenna][grid_word] : care_15k[antenna][grid_word];
          entry.optional = offset + slot >= cut - 2;
          entry.underruns = numerology == 0 ? empty_sources(symbol_30k, antenna, grid_word)
                                            : empty_sources(symbol_15k, antenna, grid_word);
          entry.either = numerology == 0 ? unsure_sources(symbol_30k, antenna, grid_word) > 0
                                         : unsure_sources(symbol_15k, antenna, grid_word) > 0;
          entry.late_margin = 0;
          if (entry.either) begin
            entry.late_margin = numerology == 0 ? late_margin_of(symbol_30k, antenna, grid_word)
                                                : late_margin_of(symbol_15k, antenna, grid_word);
            underrun_cycles.push_back(entry.base_cycle);
            underrun_counts.push_back(1);
            underrun_optional.push_back(1);
          end
          if (entry.underruns > 0) begin
            underrun_cycles.push_back(entry.base_cycle);
            underrun_counts.push_back(entry.underruns);
            underrun_optional.push_back(entry.optional);
          end
          expected.push_back(entry);
        end
      end
    endfunction

    // Grid words whose content the model predicts
    function bit_q_t grid_care(tb_symbol symbol, int antenna);
      bit_q_t care;
      int low_word;
      int high_word;
      for (int g = 0; g < fft_size() / 4; g++) begin
        grid_word_sources(g, symbol.first_bin, symbol.num_prb, symbol.numerology, low_word, high_word);
        care.push_back((low_word < 0 || symbol.care[antenna][low_word]) && (high_word < 0 || symbol.care[antenna][high_word]));
      end
      return care;
    endfunction

    // Least margin of the undecided part words that a grid word reads
    function int late_margin_of(tb_symbol symbol, int antenna, int grid_word);
      int low_word;
      int high_word;
      int result;
      grid_word_sources(grid_word, symbol.first_bin, symbol.num_prb, symbol.numerology, low_word, high_word);
      result = 1 << 30;
      if (low_word >= 0 && symbol.unsure[antenna][low_word] && symbol.margin[antenna][low_word] < result) begin
        result = symbol.margin[antenna][low_word];
      end
      if (high_word >= 0 && symbol.unsure[antenna][high_word] && symbol.margin[antenna][high_word] < result) begin
        result = symbol.margin[antenna][high_word];
      end
      return result;
    endfunction

    // Part words of a late sender that a grid word reads and that may or may not have been kept
    function int unsure_sources(tb_symbol symbol, int antenna, int grid_word);
      int low_word;
      int high_word;
      int count;
      grid_word_sources(grid_word, symbol.first_bin, symbol.num_prb, symbol.numerology, low_word, high_word);
      count = 0;
      if (low_word >= 0 && symbol.unsure[antenna][low_word]) begin
        count++;
      end
      if (high_word >= 0 && symbol.unsure[antenna][high_word]) begin
        count++;
      end
      return count;
    endfunction

    // Empty part words that a grid word reads
    function int empty_sources(tb_symbol symbol, int antenna, int grid_word);
      int low_word;
      int high_word;
      int empty;
      grid_word_sources(grid_word, symbol.first_bin, symbol.num_prb, symbol.numerology, low_word, high_word);
      empty = 0;
      if (low_word >= 0 && !symbol.valid[antenna][low_word]) begin
        empty++;
      end
      if (high_word >= 0 && !symbol.valid[antenna][high_word]) begin
        empty++;
      end
      return empty;
    endfunction

  endclass

  // Elastic buffer fill of each lane while a plan runs, noted by the fill probe of the RTL bench
  // The sign-off bench runs without the probe too, so the lines say when nothing was noted.
  bit probe_active;
  bit probe_seen [4];
  int probe_fill_min [4];
  int probe_fill_max [4];

  // Start the fill range of every lane again
  function automatic void clear_fill();
    for (int lane = 0; lane < 4; lane++) begin
      probe_seen[lane] = 0;
      probe_fill_min[lane] = 1 << 30;
      probe_fill_max[lane] = 0;
    end
  endfunction

  // Note one lane's fill in one core cycle
  function automatic void note_fill(int lane, int fill);
    if (probe_active && lane >= 0 && lane < 4) begin
      probe_seen[lane] = 1;
      if (fill < probe_fill_min[lane]) begin
        probe_fill_min[lane] = fill;
      end
      if (fill > probe_fill_max[lane]) begin
        probe_fill_max[lane] = fill;
      end
    end
  endfunction

  // Transit of each word from the block that carries its last byte at rx_data to its first check at the head of its
  // landing FIFO. The bench notes the block and the transit probe of the RTL bench the check; the netlist bench has no
  // probe, so it notes no check.
  typedef struct {
    longint arrival;
    longint check;
    int     antenna;
    int     numerology;
    int     symbol;
    int     word;
  } transit_word_t;

  bit transit_bound;
  bit transit_active;
  longint bench_cycle;
  int transit_mismatches;
  transit_word_t transit_arrived [4][$];
  transit_word_t transit_checked [4][$];

  // Start noting words again
  function automatic void clear_transit();
    transit_mismatches = 0;
    for (int lane = 0; lane < 4; lane++) begin
      transit_arrived[lane] = {};
      transit_checked[lane] = {};
    end
  endfunction

  // Note the first check of a lane's head, which is the lane's oldest word that has arrived and is not yet checked
  function automatic void note_check(int lane, int antenna, int numerology, int symbol, int word);
    transit_word_t entry;
    if (!transit_active) begin
      return;
    end
    if (transit_arrived[lane].size() == 0) begin
      transit_mismatches++;
      return;
    end
    entry = transit_arrived[lane].pop_front();
    if (entry.antenna != antenna || entry.numerology != numerology || entry.symbol != symbol || entry.word != word) begin
      transit_mismatches++;
    end
    entry.check = bench_cycle - 1;
    transit_checked[lane].push_back(entry);
  endfunction

endpackage
