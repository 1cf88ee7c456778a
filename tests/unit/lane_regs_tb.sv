// Lane register unit testbench

module lane_regs_tb;

  parameter int SEED = 1;
  parameter int LONG_COUNT_CYCLES = 4_195_304;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // Device under test
  logic reg_valid;
  logic reg_write;
  logic [7:0] reg_address;
  logic [31:0] reg_write_data;
  logic [1:0] reg_apply;
  logic [31:0] reg_read_data;
  logic reg_ready;
  logic [15:0] active_valid;
  logic [15:0][15:0] active_eaxc;
  logic [15:0][2:0] active_antenna;
  logic [15:0] active_numerology;
  logic [15:0] staged_valid;
  logic [15:0][15:0] staged_eaxc;
  logic [15:0][2:0] staged_antenna;
  logic [15:0] staged_numerology;
  logic second_half;
  logic block_error_event;
  logic frame_event;
  logic fcs_error_event;
  logic unknown_event;
  logic format_event;
  logic fcs_format_event;
  logic aborted_event;
  logic overflow_event;
  logic section_event;
  logic other_event;
  logic [6:0] high_water;

  lane_regs dut (.*);

  int errors = 0;
  logic [31:0] shadow [16];
  logic [31:0] staged [16];
  logic [31:0] active [16];
  bit half;
  longint counts [26];
  int ready_delay;

  // Issue one request and check the answer a cycle later
  task automatic access(input bit write, input int address, input logic [31:0] data, output logic [31:0] result);
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = 8'(address);
    reg_write_data = data;
    @(negedge clk);
    reg_valid = 1'b0;
    if (!reg_ready) begin
      $display("FAIL no answer one cycle after the request to %0d", address);
      errors++;
    end
    result = reg_read_data;
    @(negedge clk);
    if (reg_ready) begin
      $display("FAIL answer held for a second cycle");
      errors++;
    end
  endtask

  // Write every shadow entry with random values
  task automatic write_shadow();
    logic [31:0] value;
    logic [31:0] result;
    for (int k = 0; k < 16; k++) begin
      value = $urandom();
      shadow[k] = value & 32'h800F_FFFF;
      access(1'b1, k, value, result);
    end
  endtask

  // Pulse the stage and activate bits for one cycle and follow them in the model
  task automatic apply(input logic [1:0] bits);
    reg_apply = bits;
    @(negedge clk);
    reg_apply = 2'b00;
    if (bits[1]) begin
      active = bits[0] ? shadow : staged;
      half = 0;
    end else if (bits[0]) begin
      half = 1;
    end
    if (bits[0]) begin
      staged = shadow;
    end
  endtask

  // Compare both copies and the second-half flag with the model
  task automatic check_maps(input string step);
    for (int k = 0; k < 16; k++) begin
      if ({active_valid[k], active_numerology[k], active_antenna[k], active_eaxc[k]} != {active[k][31], active[k][19:0]}) begin
        $display("FAIL %s: active map entry %0d", step, k);
        errors++;
      end
      if ({staged_valid[k], staged_numerology[k], staged_antenna[k], staged_eaxc[k]} != {staged[k][31], staged[k][19:0]}) begin
        $display("FAIL %s: staged map entry %0d", step, k);
        errors++;
      end
    end
    if (second_half != half) begin
      $display("FAIL %s: second half %0d, expected %0d", step, second_half, half);
      errors++;
    end
  endtask

  // Drive random events and count them as the counters should
  task automatic random_events(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      {block_error_event, frame_event, fcs_error_event, unknown_event, format_event, fcs_format_event,
       aborted_event, overflow_event, section_event, other_event} = 10'($urandom());
      counts[16] += block_error_event;
      counts[17] += frame_event;
      counts[18] += fcs_error_event;
      counts[19] += unknown_event;
      counts[20] += format_event + fcs_format_event;
      counts[21] += aborted_event;
      counts[22] += overflow_event;
      counts[24] += section_event;
      counts[25] += other_event;
      @(negedge clk);
    end
    {block_error_event, frame_event, fcs_error_event, unknown_event, format_event, fcs_format_event,
     aborted_event, overflow_event, section_event, other_event} = '0;
  endtask

  logic [31:0] result;
  logic [31:0] value;

  initial begin
    void'($urandom(SEED));
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_address = '0;
    reg_write_data = '0;
    reg_apply = 2'b00;
    high_water = 7'd0;
    {block_error_event, frame_event, fcs_error_event, unknown_event, format_event, fcs_format_event,
     aborted_event, overflow_event, section_event, other_event} = '0;
    for (int k = 0; k < 26; k++) begin
      counts[k] = 0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    $display("lane_regs_tb: map, stage and activate, counters");

    // Write the shadow map and read it back
    for (int k = 0; k < 16; k++) begin
      staged[k] = '0;
      active[k] = '0;
    end
    half = 0;
    write_shadow();
    for (int k = 0; k < 16; k++) begin
      access(1'b0, k, '0, result);
      if (result != shadow[k]) begin
        $display("FAIL map entry %0d reads %h, expected %h", k, result, shadow[k]);
        errors++;
      end
    end
    check_maps("before any apply");

    // Stage, write a new shadow, then activate the staged map
    apply(2'b01);
    check_maps("stage");
    write_shadow();
    check_maps("shadow write after the stage");
    apply(2'b10);
    check_maps("activate");

    // Stage twice and activate once more
    apply(2'b01);
    write_shadow();
    apply(2'b01);
    check_maps("second stage");
    apply(2'b10);
    check_maps("activate after two stages");

    // Both bits at once, from the second half, copy the shadow into both maps
    write_shadow();
    apply(2'b01);
    write_shadow();
    apply(2'b11);
    check_maps("stage and activate at once");

    // An activate alone with nothing staged keeps the active map
    write_shadow();
    apply(2'b10);
    check_maps("activate without a stage");

    // A stage in the cycle of an entry write copies the entry as it was
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = 8'd9;
    reg_write_data = ~shadow[9];
    apply(2'b01);
    reg_valid = 1'b0;
    shadow[9] = ~shadow[9] & 32'h800F_FFFF;
    @(negedge clk);
    check_maps("stage with a write in its cycle");
    apply(2'b10);
    check_maps("activate after a stage with a write in its cycle");

    // Count, read, clear
    random_events(500);
    high_water = 7'd37;
    for (int a = 16; a < 26; a++) begin
      access(1'b0, a, '0, result);
      if (a == 23 ? result != 32'd37 : result != 32'(counts[a])) begin
        $display("FAIL counter %0d reads %0d, expected %0d", a, result, a == 23 ? 37 : counts[a]);
        errors++;
      end
    end
    access(1'b1, 20, 32'hFFFF_FFFF, result);
    counts[20] = 0;
    access(1'b0, 20, '0, result);
    if (result != 0) begin
      $display("FAIL counter 20 not cleared by a write");
      errors++;
    end
    access(1'b0, 200, '0, result);
    if (result != 0) begin
      $display("FAIL unmapped address reads %h", result);
      errors++;
    end

    // Count past the wrap of each counter's lower half, twice for the busiest one
    random_events(140000);
    for (int a = 16; a < 26; a++) begin
      access(1'b0, a, '0, result);
      if (a != 23 && result != 32'(counts[a])) begin
        $display("FAIL counter %0d reads %0d after many events, expected %0d", a, result, counts[a]);
        errors++;
      end
    end

    // Count two format errors a cycle until the upper half passes 128, so its top bit of the low byte is set
    // No bench of the lane or the top runs this long. Write the counter first to clear it.
    access(1'b1, 20, '0, result);
    counts[20] = 0;
    format_event = 1'b1;
    fcs_format_event = 1'b1;
    for (int c = 0; c < LONG_COUNT_CYCLES; c++) begin
      @(negedge clk);
    end
    format_event = 1'b0;
    fcs_format_event = 1'b0;
    counts[20] = 2 * LONG_COUNT_CYCLES;
    access(1'b0, 20, '0, result);
    $display("counter 20 reads %h after %0d double events", result, LONG_COUNT_CYCLES);
    if (result != 32'(counts[20])) begin
      $display("FAIL counter 20 reads %h after two events a cycle, expected %h", result, 32'(counts[20]));
      errors++;
    end

    if (errors == 0) begin
      $display("PASS lane_regs_tb");
    end else begin
      $display("FAIL lane_regs_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
