// Grid bank unit testbench

module gc_bank_tb;

  localparam int LANES = gc_pkg::LANES;
  localparam int BANK_INDEX = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic                          read_hi_select;
  logic                          read_lo_select;
  logic [7:0]                    read_hi_address;
  logic [7:0]                    read_lo_address;
  logic                          read_hi_last;
  logic                          discard_hit_hi;
  logic                          discard_hit_lo;
  logic [LANES-1:0]              write_valid;
  logic [LANES-1:0][3:0]         write_bank;
  logic [LANES-1:0][7:0]         write_address;
  logic [LANES-1:0][127:0]       write_data;
  logic [1:0]                    clear_apply;
  logic [1:0][63:0]              clear_mask;
  logic [127:0]                  gather_hi;
  logic [127:0]                  gather_lo;
  logic                          gather_hi_present;
  logic                          gather_lo_present;
  logic                          drop_slot_full;

  gc_bank #(
    .BANK_INDEX (BANK_INDEX)
  ) u_bank (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .read_hi_select    (read_hi_select),
    .read_lo_select    (read_lo_select),
    .read_hi_address   (read_hi_address),
    .read_lo_address   (read_lo_address),
    .read_hi_last      (read_hi_last),
    .discard_hit_hi    (discard_hit_hi),
    .discard_hit_lo    (discard_hit_lo),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .clear_apply       (clear_apply),
    .clear_mask        (clear_mask),
    .clear_mask_moved  ('0),
    .clear_block_moved ('0),
    .gather_hi         (gather_hi),
    .gather_lo         (gather_lo),
    .gather_hi_present (gather_hi_present),
    .gather_lo_present (gather_lo_present),
    .drop_slot_full    (drop_slot_full)
  );

  int errors;
  int full_drops;
  bit seen_hi;
  bit seen_lo;
  logic [127:0] seen_hi_data;
  logic [127:0] seen_lo_data;
  logic [127:0] seen_any_data;

  // Catch what the gather buses carry
  always @(posedge clk) begin
    seen_any_data <= seen_any_data | gather_hi | gather_lo;
    if (gather_hi_present) begin
      seen_hi <= 1'b1;
      seen_hi_data <= gather_hi;
    end
    if (gather_lo_present) begin
      seen_lo <= 1'b1;
      seen_lo_data <= gather_lo;
    end
  end

  always @(posedge clk) begin
    if (!rst && drop_slot_full) begin
      full_drops++;
    end
  end

  // Put every input in its idle state
  task automatic idle();
    read_hi_select <= 1'b0;
    read_lo_select <= 1'b0;
    read_hi_address <= '0;
    read_lo_address <= '0;
    read_hi_last <= 1'b0;
    discard_hit_hi <= 1'b0;
    discard_hit_lo <= 1'b0;
    write_valid <= '0;
    clear_apply <= '0;
  endtask

  // Write one word from one lane, its data a cycle after the grant as the crossbar sends it
  // Inputs change on the falling edge, away from the gated clocks' rising edge.
  task automatic write_word(int lane, logic [7:0] address, logic [127:0] data);
    @(negedge clk);
    idle();
    write_valid[lane] <= 1'b1;
    write_bank[lane] <= 4'(BANK_INDEX);
    write_address[lane] <= address;
    @(negedge clk);
    idle();
    write_data[lane] <= data;
    @(negedge clk);
    write_data[lane] <= ~data;
  endtask

  // Read one word as the upper or lower word of a grid word and check it
  task automatic read_word(logic [7:0] address, bit upper, bit last, bit expect_found, logic [127:0] expected,
    string what);
    @(negedge clk);
    idle();
    seen_hi <= 1'b0;
    seen_lo <= 1'b0;
    seen_any_data <= '0;
    if (upper) begin
      read_hi_select <= 1'b1;
      read_hi_address <= address;
      read_hi_last <= last;
      read_lo_address <= ~address;
    end else begin
      read_lo_select <= 1'b1;
      read_lo_address <= address;
      read_hi_address <= ~address;
    end
    @(negedge clk);
    idle();
    repeat (5) @(posedge clk);
    if ((upper ? seen_hi : seen_lo) !== expect_found || (upper ? seen_lo : seen_hi) !== 1'b0
        || seen_any_data !== (expect_found ? expected : '0)) begin
      $display("FAIL %s: address %h found %b/%b data %h, expected found %b data %h", what, address, seen_hi,
        seen_lo, seen_any_data, expect_found, expected);
      errors++;
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // Find the address of part word w of window j, which must lie in this bank
  function automatic logic [7:0] word_address(int window, int word);
    if ((word + window) % 16 != BANK_INDEX) begin
      $display("FAIL bench: word %0d of window %0d is not in bank %0d", word, window, BANK_INDEX);
      errors++;
    end
    return 8'(4 * window + (word / 16) % 4);
  endfunction

  initial begin
    logic [127:0] pattern;
    int           drops_before;
    errors = 0;
    full_drops = 0;
    idle();
    clear_mask <= '0;
    write_bank <= '0;
    write_address <= '0;
    write_data <= '0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Write a slot twice with complementary data, reading it back in between
    pattern = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
    write_word(1, 8'h45, pattern);
    read_word(8'h45, 1'b1, 1'b1, 1'b1, pattern, "first write read back and cleared");
    read_word(8'h45, 1'b1, 1'b1, 1'b0, '0, "cleared slot reads empty");
    write_word(1, 8'h45, ~pattern);
    read_word(8'h45, 1'b0, 1'b1, 1'b1, ~pattern, "complementary rewrite replaces the word");

    // Refuse a write to a full slot and keep the first word
    drops_before = full_drops;
    write_word(2, 8'h83, pattern);
    write_word(2, 8'h83, ~pattern);
    repeat (2) @(posedge clk);
    if (full_drops - drops_before != 1) begin
      $display("FAIL slot full: %0d drops counted, expected 1", full_drops - drops_before);
      errors++;
    end else begin
      $display("ok   slot full counted once");
    end
    read_word(8'h83, 1'b1, 1'b1, 1'b1, pattern, "full slot keeps the first word");

    // Keep a slot on a first read and clear it on the last
    write_word(3, 8'hc2, pattern ^ {4{32'h5a5a_5a5a}});
    read_word(8'hc2, 1'b1, 1'b0, 1'b1, pattern ^ {4{32'h5a5a_5a5a}}, "first use keeps the slot");
    read_word(8'hc2, 1'b0, 1'b1, 1'b1, pattern ^ {4{32'h5a5a_5a5a}}, "last use as lower word");
    read_word(8'hc2, 1'b0, 1'b1, 1'b0, '0, "slot empty after last use");

    // Write two lanes' quarters in consecutive cycles, while a third lane writes another bank
    @(negedge clk);
    idle();
    for (int l = 0; l < LANES; l++) begin
      write_bank[l] <= 4'(BANK_INDEX);
      write_address[l] <= 8'(64 * l + 9);
      write_data[l] <= {4{32'(l + 100)}};
    end
    write_bank[1] <= 4'(BANK_INDEX + 1);
    write_valid <= 4'b0011;
    @(negedge clk);
    write_valid <= 4'b0100;
    @(negedge clk);
    idle();
    @(negedge clk);
    read_word(8'd9, 1'b1, 1'b1, 1'b1, {4{32'd100}}, "lane 0 quarter");
    read_word(8'd137, 1'b1, 1'b1, 1'b1, {4{32'd102}}, "lane 2 quarter");
    read_word(8'd73, 1'b1, 1'b1, 1'b0, '0, "write to another bank ignored");

    // Discard one slot of one numerology while its read looks it up
    // Word 43 of window 10 is slot 43 of numerology 0; window 11 and 12 keep other slots.
    write_word(0, word_address(10, 43), pattern);
    write_word(0, word_address(11, 42), ~pattern);
    write_word(0, word_address(12, 41), pattern);
    @(negedge clk);
    idle();
    seen_hi <= 1'b0;
    seen_any_data <= '0;
    read_hi_select <= 1'b1;
    read_hi_address <= word_address(10, 43);
    read_hi_last <= 1'b0;
    @(negedge clk);
    idle();
    @(negedge clk);
    discard_hit_hi <= 1'b1;
    clear_apply <= 2'b01;
    clear_mask[0] <= 64'(1) << 43;
    clear_mask[1] <= 64'(1) << 42;
    @(negedge clk);
    idle();
    repeat (3) @(posedge clk);
    if (seen_hi !== 1'b0 || seen_any_data !== '0) begin
      $display("FAIL read in the discard cycle found the discarded word");
      errors++;
    end else begin
      $display("ok   read in the discard cycle sees an empty slot");
    end
    read_word(word_address(10, 43), 1'b1, 1'b1, 1'b0, '0, "discarded slot is empty");
    read_word(word_address(11, 42), 1'b1, 1'b1, 1'b1, ~pattern, "other numerology keeps its slot");
    read_word(word_address(12, 41), 1'b1, 1'b1, 1'b1, pattern, "other slot of the numerology kept");

    if (errors == 0) begin
      $display("PASS gc_bank_tb");
    end else begin
      $display("FAIL gc_bank_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
