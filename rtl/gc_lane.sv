// Fronthaul lane

module gc_lane (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic          rx_clk,
  input  logic          rx_rst_n,
  input  logic [65:0]   rx_data,

  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [7:0]    reg_address,
  input  logic [31:0]   reg_write_data,
  input  logic [1:0]    reg_apply,
  output logic [31:0]   reg_read_data,
  output logic          reg_ready,

  input  logic          phs_valid,
  input  logic [5:0]    phs_index,
  input  logic [31:0]   phs_data,
  input  logic          phs_commit,
  output logic          phs_pending,

  output logic          wr_valid,
  output logic [2:0]    wr_antenna,
  output logic          wr_numerology,
  output logic [4:0]    wr_symbol,
  output logic [9:0]    wr_word,
  output logic [127:0]  wr_data,
  input  logic          wr_credit,

  input  logic          scan_en,
  // Scan inputs connect when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out
);

  localparam int W = gc_pkg::W;

  // Cycles from a decompressor issue to its rotated group
  localparam int DECOMPRESS_LATENCY = 4;
  localparam int ROTATE_LATENCY = 6;
  localparam int PIPELINE_GROUPS = DECOMPRESS_LATENCY + ROTATE_LATENCY + 2;

  assign scan_out = '0;

  // Register the core reset once more
  logic core_reset;

  always_ff @(posedge core_clk) begin
    core_reset <= core_rst;
  end

  // Synchronize the link reset
  logic rx_rst_n_sync;
  logic rx_reset;

  gc_reset_sync u_rx_reset_sync (
    .clk(rx_clk),
    .rst_n_in(rx_rst_n),
    .rst_n_out(rx_rst_n_sync)
  );

  assign rx_reset = !rx_rst_n_sync;

  // Register the core inputs at the pins
  logic reg_valid_in;
  logic reg_write_in;
  logic [7:0] reg_address_in;
  logic [31:0] reg_write_data_in;
  logic [1:0] reg_apply_in;
  logic phs_valid_in;
  logic [5:0] phs_index_in;
  logic [31:0] phs_data_in;
  logic phs_commit_in;
  logic wr_credit_in;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reg_valid_in <= 1'b0;
      reg_apply_in <= '0;
      phs_valid_in <= 1'b0;
      phs_commit_in <= 1'b0;
      wr_credit_in <= 1'b0;
    end else begin
      reg_valid_in <= reg_valid;
      reg_apply_in <= reg_apply;
      phs_valid_in <= phs_valid;
      phs_commit_in <= phs_commit;
      wr_credit_in <= wr_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    reg_write_in <= reg_write;
    reg_address_in <= reg_address;
    reg_write_data_in <= reg_write_data;
    phs_index_in <= phs_index;
    phs_data_in <= phs_data;
  end

  // Decode blocks on the link clock
  logic decode_valid;
  logic [gc_pkg::EB_WORD_BITS-1:0] decode_word;
  logic decode_block_error;
  logic write_hold;

  lane_block_decode u_block_decode (
    .clk(rx_clk),
    .rst(rx_reset),
    .rx_data(rx_data),
    .hold(write_hold),
    .word_valid(decode_valid),
    .word(decode_word),
    .block_error_event(decode_block_error)
  );

  // Cross into the core clock
  logic buffer_valid;
  logic [gc_pkg::EB_WORD_BITS-1:0] buffer_word;
  logic buffer_ready;
  logic block_error_event;
  logic overflow_event;
  logic [gc_pkg::EB_LEVEL_BITS-1:0] high_water;

  lane_elastic_buffer u_elastic_buffer (
    .rx_clk(rx_clk),
    .rx_rst(rx_reset),
    .write_valid(decode_valid),
    .write_word(decode_word),
    .block_error(decode_block_error),
    .core_clk(core_clk),
    .core_rst(core_reset),
    .write_hold(write_hold),
    .read_valid(buffer_valid),
    .read_word(buffer_word),
    .read_ready(buffer_ready),
    .block_error_event(block_error_event),
    .overflow_event(overflow_event),
    .high_water(high_water),
    .scan_en(scan_en)
  );

  // Parse frames
  logic [15:0] active_valid;
  logic [15:0][15:0] active_eaxc;
  logic [15:0][2:0] active_antenna;
  logic [15:0] active_numerology;
  logic [15:0] staged_valid;
  logic [15:0][15:0] staged_eaxc;
  logic [15:0][2:0] staged_antenna;
  logic [15:0] staged_numerology;
  logic second_half;
  logic chunk_valid;
  logic chunk_ready;
  logic [63:0] chunk_data;
  logic [3:0] chunk_count;
  logic chunk_start;
  logic chunk_end;
  logic [3:0] chunk_width;
  logic [2:0] chunk_antenna;
  logic chunk_numerology;
  logic [4:0] chunk_symbol;
  logic [9:0] chunk_start_prb;
  logic [3:0] chunk_subframe;
  logic release_valid;
  logic [gc_pkg::EB_WORD_BITS-1:0] release_word;
  logic release_check;
  logic [16:0] release_length;
  logic frame_event;
  logic other_event;
  logic unknown_event;
  logic format_event;
  logic aborted_event;
  logic section_event;

  lane_uplane_parser u_parser (
    .clk(core_clk),
    .rst(core_reset),
    .read_valid(buffer_valid),
    .read_word(buffer_word),
    .read_ready(buffer_ready),
    .active_valid(active_valid),
    .active_eaxc(active_eaxc),
    .active_antenna(active_antenna),
    .active_numerology(active_numerology),
    .staged_valid(staged_valid),
    .staged_eaxc(staged_eaxc),
    .staged_antenna(staged_antenna),
    .staged_numerology(staged_numerology),
    .second_half(second_half),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk_data(chunk_data),
    .chunk_count(chunk_count),
    .chunk_start(chunk_start),
    .chunk_end(chunk_end),
    .chunk_width(chunk_width),
    .chunk_antenna(chunk_antenna),
    .chunk_numerology(chunk_numerology),
    .chunk_symbol(chunk_symbol),
    .chunk_start_prb(chunk_start_prb),
    .chunk_subframe(chunk_subframe),
    .release_valid(release_valid),
    .release_word(release_word),
    .release_check(release_check),
    .release_length(release_length),
    .frame_event(frame_event),
    .other_event(other_event),
    .unknown_event(unknown_event),
    .format_event(format_event),
    .aborted_event(aborted_event),
    .section_event(section_event)
  );

  // Check each frame's FCS
  logic fcs_error_event;
  logic fcs_format_event;

  lane_fcs_check u_fcs_check (
    .clk(core_clk),
    .rst(core_reset),
    .word_valid(release_valid),
    .word(release_word),
    .check_enable(release_check),
    .crc_length(release_length),
    .fcs_error_event(fcs_error_event),
    .format_error_event(fcs_format_event)
  );

  // Expand mantissas
  logic issue_enable;
  logic expand_valid;
  logic [2:0] expand_count;
  logic expand_start;
  logic [W-1:0][15:0] expand_i;
  logic [W-1:0][15:0] expand_q;
  logic [2:0] expand_antenna;
  logic expand_numerology;
  logic [4:0] expand_symbol;
  logic [9:0] expand_start_prb;
  logic [3:0] expand_subframe;

  lane_bfp_decompress u_decompress (
    .clk(core_clk),
    .rst(core_reset),
    .in_valid(chunk_valid),
    .in_ready(chunk_ready),
    .in_data(chunk_data),
    .in_count(chunk_count),
    .in_start(chunk_start),
    .in_end(chunk_end),
    .in_width(chunk_width),
    .in_antenna(chunk_antenna),
    .in_numerology(chunk_numerology),
    .in_symbol(chunk_symbol),
    .in_start_prb(chunk_start_prb),
    .in_subframe(chunk_subframe),
    .issue_enable(issue_enable),
    .out_valid(expand_valid),
    .out_count(expand_count),
    .out_start(expand_start),
    .out_i(expand_i),
    .out_q(expand_q),
    .out_antenna(expand_antenna),
    .out_numerology(expand_numerology),
    .out_symbol(expand_symbol),
    .out_start_prb(expand_start_prb),
    .out_subframe(expand_subframe)
  );

  // Rotate by the symbol's phasor
  logic pending;
  logic rotate_valid;
  logic [2:0] rotate_count;
  logic rotate_start;
  logic [W-1:0][31:0] rotate_re;
  logic [2:0] rotate_antenna;
  logic rotate_numerology;
  logic [4:0] rotate_symbol;
  logic [9:0] rotate_start_word;

  lane_rotator u_rotator (
    .clk(core_clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .phs_valid(phs_valid_in),
    .phs_index(phs_index_in),
    .phs_data(phs_data_in),
    .phs_commit(phs_commit_in),
    .phs_pending(pending),
    .in_valid(expand_valid),
    .in_count(expand_count),
    .in_start(expand_start),
    .in_i(expand_i),
    .in_q(expand_q),
    .in_antenna(expand_antenna),
    .in_numerology(expand_numerology),
    .in_symbol(expand_symbol),
    .in_start_prb(expand_start_prb),
    .in_subframe(expand_subframe),
    .out_valid(rotate_valid),
    .out_count(rotate_count),
    .out_start(rotate_start),
    .out_re(rotate_re),
    .out_antenna(rotate_antenna),
    .out_numerology(rotate_numerology),
    .out_symbol(rotate_symbol),
    .out_start_word(rotate_start_word)
  );

  // Pack bank words and send them with credits
  logic send;
  logic [2:0] send_antenna;
  logic send_numerology;
  logic [4:0] send_symbol;
  logic [9:0] send_word;
  logic [127:0] send_data;

  lane_word_pack #(
    .PIPELINE_GROUPS(PIPELINE_GROUPS)
  ) u_word_pack (
    .clk(core_clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .in_valid(rotate_valid),
    .in_count(rotate_count),
    .in_start(rotate_start),
    .in_re(rotate_re),
    .in_antenna(rotate_antenna),
    .in_numerology(rotate_numerology),
    .in_symbol(rotate_symbol),
    .in_start_word(rotate_start_word),
    .issue_enable(issue_enable),
    .send(send),
    .send_antenna(send_antenna),
    .send_numerology(send_numerology),
    .send_symbol(send_symbol),
    .send_word(send_word),
    .send_data(send_data),
    .credit_return(wr_credit_in)
  );

  // Registers and counters
  logic [31:0] read_data;
  logic read_ready;

  lane_regs u_regs (
    .clk(core_clk),
    .rst(core_reset),
    .reg_valid(reg_valid_in),
    .reg_write(reg_write_in),
    .reg_address(reg_address_in),
    .reg_write_data(reg_write_data_in),
    .reg_apply(reg_apply_in),
    .reg_read_data(read_data),
    .reg_ready(read_ready),
    .active_valid(active_valid),
    .active_eaxc(active_eaxc),
    .active_antenna(active_antenna),
    .active_numerology(active_numerology),
    .staged_valid(staged_valid),
    .staged_eaxc(staged_eaxc),
    .staged_antenna(staged_antenna),
    .staged_numerology(staged_numerology),
    .second_half(second_half),
    .block_error_event(block_error_event),
    .frame_event(frame_event),
    .fcs_error_event(fcs_error_event),
    .unknown_event(unknown_event),
    .format_event(format_event),
    .fcs_format_event(fcs_format_event),
    .aborted_event(aborted_event),
    .overflow_event(overflow_event),
    .section_event(section_event),
    .other_event(other_event),
    .high_water(high_water)
  );

  // Register the core outputs at the pins
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reg_read_data <= '0;
      reg_ready <= 1'b0;
      phs_pending <= 1'b0;
      wr_valid <= 1'b0;
      wr_antenna <= '0;
      wr_numerology <= 1'b0;
      wr_symbol <= '0;
      wr_word <= '0;
      wr_data <= '0;
    end else begin
      reg_read_data <= read_data;
      reg_ready <= read_ready;
      phs_pending <= pending;
      wr_valid <= send;
      wr_antenna <= send ? send_antenna : 3'd0;
      wr_numerology <= send && send_numerology;
      wr_symbol <= send ? send_symbol : 5'd0;
      wr_word <= send ? send_word : 10'd0;
      wr_data <= send ? send_data : 128'd0;
    end
  end

endmodule
