// Lane elastic buffer

module lane_elastic_buffer (
  input  logic                             rx_clk,
  input  logic                             rx_rst,
  input  logic                             write_valid,
  input  logic [gc_pkg::EB_WORD_BITS-1:0]  write_word,
  input  logic                             block_error,
  input  logic                             core_clk,
  input  logic                             core_rst,
  output logic                             write_hold,
  output logic                             read_valid,
  output logic [gc_pkg::EB_WORD_BITS-1:0]  read_word,
  input  logic                             read_ready,
  output logic                             block_error_event,
  output logic                             overflow_event,
  output logic [gc_pkg::EB_LEVEL_BITS-1:0] high_water,
  input  logic                             scan_en
);

  localparam int DEPTH = gc_pkg::EB_DEPTH;
  localparam int WORD_BITS = gc_pkg::EB_WORD_BITS;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // Word fields
  localparam int FIRST_BIT = 68;
  localparam int LAST_BIT = 69;
  localparam logic [WORD_BITS-1:0] ABORT_WORD = {1'b1, 1'b1, 1'b0, 4'd0, 64'd0};

  // A side stays out of use for this many of its cycles after its reset ends.
  // The other side must see the reset and clear its own pointer well within it.
  localparam int QUIET_CYCLES = 31;

  // A side clears its own pointer this many cycles after its reset begins, so the
  // other side has already stopped reading the pointer when it jumps to zero.
  localparam int CLEAR_DELAY = 8;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Time the write side's own reset
  logic [4:0] rx_quiet_count;
  logic rx_ready;
  logic [CLEAR_DELAY-1:0] rx_reset_delay;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_quiet_count <= '0;
      rx_ready <= 1'b0;
    end else begin
      if (rx_quiet_count != 5'(QUIET_CYCLES)) begin
        rx_quiet_count <= rx_quiet_count + 5'd1;
      end
      rx_ready <= rx_quiet_count == 5'(QUIET_CYCLES);
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_reset_delay <= {rx_reset_delay[CLEAR_DELAY-2:0], rx_rst};
  end

  // Time the read side's own reset
  logic [4:0] core_quiet_count;
  logic core_ready;
  logic [CLEAR_DELAY-1:0] core_reset_delay;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_quiet_count <= '0;
      core_ready <= 1'b0;
    end else begin
      if (core_quiet_count != 5'(QUIET_CYCLES)) begin
        core_quiet_count <= core_quiet_count + 5'd1;
      end
      core_ready <= core_quiet_count == 5'(QUIET_CYCLES);
    end
  end

  always_ff @(posedge core_clk) begin
    core_reset_delay <= {core_reset_delay[CLEAR_DELAY-2:0], core_rst};
  end

  // Show each side the other's reset. No synchronizer here has a reset of its own,
  // so only the foreign signal reaches a first stage.
  logic core_ready_at_rx;
  logic rx_ready_at_core;

  gc_sync u_core_ready_sync (
    .clk(rx_clk),
    .rst(1'b0),
    .d(core_ready),
    .q(core_ready_at_rx)
  );

  gc_sync u_rx_ready_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(rx_ready),
    .q(rx_ready_at_core)
  );

  // Hold each side while either is in reset
  logic rx_hold;
  logic write_clear;
  logic core_hold;
  logic read_clear;

  assign rx_hold = rx_rst || !rx_ready || !core_ready_at_rx;
  assign write_clear = rx_reset_delay[CLEAR_DELAY-1] || !core_ready_at_rx;
  assign core_hold = core_rst || !core_ready || !rx_ready_at_core;
  assign read_clear = core_reset_delay[CLEAR_DELAY-1] || !rx_ready_at_core;
  assign write_hold = rx_hold;

  // Bring the pointers across
  logic [ADDRESS_BITS-1:0] write_address;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray_at_rx;
  logic [POINTER_BITS-1:0] write_pointer_gray_at_core;

  gc_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk(rx_clk),
    .rst(1'b0),
    .d(read_pointer_gray),
    .q(read_pointer_gray_at_rx)
  );

  gc_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(write_pointer_gray),
    .q(write_pointer_gray_at_core)
  );

  // Decide what the write side does with each word
  logic full;
  logic abort_pending;
  logic in_frame;
  logic dropping;
  logic word_first;
  logic word_last;
  logic accept;
  logic blocked;
  logic overflow;
  logic discard;
  logic store_word;
  logic abort_write;
  logic write_enable;

  assign full = write_pointer_gray == {~read_pointer_gray_at_rx[POINTER_BITS-1:POINTER_BITS-2], read_pointer_gray_at_rx[POINTER_BITS-3:0]};
  assign word_first = write_word[FIRST_BIT];
  assign word_last = write_word[LAST_BIT];
  assign accept = write_valid && !rx_hold;
  assign blocked = full || abort_pending;
  assign overflow = accept && blocked;
  assign discard = accept && !blocked && dropping && !word_first;
  assign store_word = accept && !blocked && !(dropping && !word_first);
  assign abort_write = abort_pending && !full && !rx_hold;
  assign write_enable = store_word || abort_write;

  // Follow frames on the write side
  always_ff @(posedge rx_clk) begin
    if (rx_hold) begin
      in_frame <= 1'b0;
      abort_pending <= 1'b0;
      dropping <= 1'b1;
    end else begin
      if (abort_write) begin
        abort_pending <= 1'b0;
      end
      if (store_word) begin
        in_frame <= !word_last;
        dropping <= 1'b0;
      end else if (overflow || discard) begin
        if (in_frame) begin
          abort_pending <= 1'b1;
          in_frame <= 1'b0;
          dropping <= !word_last;
        end else begin
          dropping <= (word_first || dropping) && !word_last;
        end
      end
    end
  end

  // Advance the write pointer. Its top bit is the same in binary and Gray code, so
  // only the Gray register holds it.
  logic [POINTER_BITS-1:0] write_pointer_next;

  assign write_pointer_next = {write_pointer_gray[POINTER_BITS-1], write_address} + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      write_address <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_address <= write_pointer_next[ADDRESS_BITS-1:0];
      write_pointer_gray <= to_gray(write_pointer_next);
    end
  end

  // Store words, one clock gate for each entry
  logic [WORD_BITS-1:0] write_data;
  logic [DEPTH-1:0] read_select;
  logic [WORD_BITS-1:0] selected_words [DEPTH];

  assign write_data = abort_write ? ABORT_WORD : write_word;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WORD_BITS-1:0] entry_word;

    gc_clock_gate u_entry_gate (
      .clk(rx_clk),
      .enable(write_enable && write_address == ADDRESS_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_data;
    end

    // Mask the entry with its one-hot read select
    assign selected_words[entry] = entry_word & {WORD_BITS{read_select[entry]}};
  end

  // Gather the selected entry
  logic [WORD_BITS-1:0] entry_out;

  always_comb begin
    entry_out = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_out = entry_out | selected_words[i];
    end
  end

  // Decide what the read side does
  logic empty;
  logic slot_free;
  logic pop;
  logic popped_open;
  logic abort_owed;
  logic load_abort;

  assign slot_free = !read_valid || read_ready;
  assign pop = !core_hold && !abort_owed && !empty && slot_free;
  assign load_abort = abort_owed && slot_free;

  // Fill the output register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else if (pop || load_abort) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // Select the abort word by its flag, which excludes a pop in the same cycle
  always_ff @(posedge core_clk) begin
    if (pop || load_abort) begin
      read_word <= abort_owed ? ABORT_WORD : entry_out;
    end
  end

  // Close a frame that the write side's reset cut off
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      popped_open <= 1'b0;
      abort_owed <= 1'b0;
    end else begin
      if (pop) begin
        popped_open <= !entry_out[LAST_BIT];
      end else if (load_abort) begin
        popped_open <= 1'b0;
      end
      if (load_abort) begin
        abort_owed <= 1'b0;
      end else if (!rx_ready_at_core && popped_open) begin
        abort_owed <= 1'b1;
      end
    end
  end

  // Advance the read pointer, its top bit held only in Gray code
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_gray_next;

  assign read_pointer = {read_pointer_gray[POINTER_BITS-1], read_address};
  assign read_pointer_next = read_pointer + 1'b1;
  assign read_pointer_gray_next = pop ? to_gray(read_pointer_next) : read_pointer_gray;

  // Register the empty flag against the synchronized write pointer. It can lag a
  // write by a cycle, never a read, so it only errs towards empty.
  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      empty <= 1'b1;
    end else begin
      empty <= read_pointer_gray_next == write_pointer_gray_at_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_address <= '0;
      read_pointer_gray <= '0;
      read_select <= DEPTH'(1);
    end else if (pop) begin
      read_address <= read_pointer_next[ADDRESS_BITS-1:0];
      read_pointer_gray <= to_gray(read_pointer_next);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // Track the highest occupancy
  logic [POINTER_BITS-1:0] write_pointer_at_core;
  logic [POINTER_BITS-1:0] occupancy;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      write_pointer_at_core <= '0;
      occupancy <= '0;
    end else begin
      write_pointer_at_core <= from_gray(write_pointer_gray_at_core);
      occupancy <= write_pointer_at_core - read_pointer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      high_water <= '0;
    end else if (occupancy > high_water) begin
      high_water <= occupancy;
    end
  end

  // Carry the error events to the core side
  lane_event_sync u_block_error_sync (
    .source_clk(rx_clk),
    .source_clear(write_clear),
    .source_event(block_error && !rx_hold),
    .destination_clk(core_clk),
    .destination_hold(core_hold),
    .destination_event(block_error_event)
  );

  lane_event_sync u_overflow_sync (
    .source_clk(rx_clk),
    .source_clear(write_clear),
    .source_event(overflow),
    .destination_clk(core_clk),
    .destination_hold(core_hold),
    .destination_event(overflow_event)
  );

endmodule
