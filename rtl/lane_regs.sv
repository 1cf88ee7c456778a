// Lane registers and counters

module lane_regs (
  input  logic               clk,
  input  logic               rst,

  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [7:0]         reg_address,
  // Reserved bits of a map entry are dropped on a write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]         reg_apply,
  output logic [31:0]        reg_read_data,
  output logic               reg_ready,

  output logic [15:0]        active_valid,
  output logic [15:0][15:0]  active_eaxc,
  output logic [15:0][2:0]   active_antenna,
  output logic [15:0]        active_numerology,
  output logic [15:0]        staged_valid,
  output logic [15:0][15:0]  staged_eaxc,
  output logic [15:0][2:0]   staged_antenna,
  output logic [15:0]        staged_numerology,
  output logic               second_half,

  input  logic               block_error_event,
  input  logic               frame_event,
  input  logic               fcs_error_event,
  input  logic               unknown_event,
  input  logic               format_event,
  input  logic               fcs_format_event,
  input  logic               aborted_event,
  input  logic               overflow_event,
  input  logic               section_event,
  input  logic               other_event,
  input  logic [gc_pkg::EB_LEVEL_BITS-1:0] high_water
);

  localparam int MAP_ENTRIES = 16;
  localparam int COUNTERS = 9;
  localparam int HIGH_WATER_ADDRESS = 23;

  // Counter addresses, in the order of the increments below
  localparam logic [COUNTERS-1:0][7:0] COUNTER_ADDRESS = {8'd25, 8'd24, 8'd22, 8'd21, 8'd20, 8'd19, 8'd18, 8'd17, 8'd16};

  // Decode the request
  logic write_request;

  assign write_request = reg_valid && reg_write;

  // Shadow, staged and active eAxC maps, {valid, numerology, antenna, eAxC}
  // A stage (bit 0) copies the shadow and an activate (bit 1) the staged map, so the next subframe's frames find
  // their entries before the active map changes. Both at once copy the shadow into both and end the second half.
  logic [MAP_ENTRIES-1:0][20:0] shadow;
  logic [MAP_ENTRIES-1:0][20:0] staged;
  logic [MAP_ENTRIES-1:0][20:0] active;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow <= '0;
      staged <= '0;
      active <= '0;
      second_half <= 1'b0;
    end else begin
      if (reg_apply[0]) begin
        staged <= shadow;
        second_half <= 1'b1;
      end
      if (reg_apply[1]) begin
        active <= reg_apply[0] ? shadow : staged;
        second_half <= 1'b0;
      end
      for (int k = 0; k < MAP_ENTRIES; k++) begin
        if (write_request && reg_address == 8'(k)) begin
          shadow[k] <= {reg_write_data[31], reg_write_data[19:0]};
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < MAP_ENTRIES; k++) begin
      {active_valid[k], active_numerology[k], active_antenna[k], active_eaxc[k]} = active[k];
      {staged_valid[k], staged_numerology[k], staged_antenna[k], staged_eaxc[k]} = staged[k];
    end
  end

  // Count events; a write clears a counter and keeps an event of the same cycle
  // The lower half flags when it is within two of wrapping, and the upper half takes its next value from
  // flops that follow it two cycles late, a byte at a time, so no carry runs through the counter. The lower
  // half needs over 30,000 cycles between two wraps, so those flops are always ready.
  logic [COUNTERS-1:0][15:0] counts_low;
  logic [COUNTERS-1:0][15:0] counts_high;
  logic [COUNTERS-1:0][8:0] high_low_byte;
  logic [COUNTERS-1:0][7:0] high_upper_byte;
  logic [COUNTERS-1:0][15:0] counts_high_next;
  logic [COUNTERS-1:0] near_wrap;
  logic [COUNTERS-1:0][1:0] increments;
  logic [COUNTERS-1:0][31:0] counters;

  assign increments[0] = {1'b0, block_error_event};
  assign increments[1] = {1'b0, frame_event};
  assign increments[2] = {1'b0, fcs_error_event};
  assign increments[3] = {1'b0, unknown_event};
  assign increments[4] = 2'(format_event) + 2'(fcs_format_event);
  assign increments[5] = {1'b0, aborted_event};
  assign increments[6] = {1'b0, overflow_event};
  assign increments[7] = {1'b0, section_event};
  assign increments[8] = {1'b0, other_event};

  // Add with a carry network of logarithmic depth, as a plain sum of these widths is built as a long chain
  function automatic logic [15:0] prefix_sum(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 16; distance = 2 * distance) begin
      for (int i = 15; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] || (propagate_bits[i] && generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] && propagate_bits[i - distance];
      end
    end
    return (a ^ b) ^ {generate_bits[14:0], 1'b0};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      counts_low <= '0;
      counts_high <= '0;
      high_low_byte <= {COUNTERS{9'd1}};
      high_upper_byte <= '0;
      counts_high_next <= {COUNTERS{16'd1}};
      near_wrap <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        logic wrap;
        logic [15:0] low_next;
        wrap = near_wrap[c] && (counts_low[c][0] ? increments[c] != 2'd0 : increments[c] == 2'd2);
        low_next = prefix_sum(counts_low[c], {14'd0, increments[c]});
        if (write_request && reg_address == COUNTER_ADDRESS[c]) begin
          counts_low[c] <= {14'd0, increments[c]};
          counts_high[c] <= '0;
          near_wrap[c] <= 1'b0;
        end else begin
          counts_low[c] <= low_next;
          counts_high[c] <= wrap ? counts_high_next[c] : counts_high[c];
          near_wrap[c] <= low_next[15:1] == 15'h7FFF;
        end
        high_low_byte[c] <= {1'b0, counts_high[c][7:0]} + 9'd1;
        high_upper_byte[c] <= counts_high[c][15:8];
        counts_high_next[c] <= {high_upper_byte[c] + {7'd0, high_low_byte[c][8]}, high_low_byte[c][7:0]};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counters[c] = {counts_high[c], counts_low[c]};
    end
  end

  // Answer one cycle after the request
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int k = 0; k < MAP_ENTRIES; k++) begin
      if (reg_address == 8'(k)) begin
        read_value = {shadow[k][20], 11'd0, shadow[k][19:0]};
      end
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (reg_address == COUNTER_ADDRESS[c]) begin
        read_value = counters[c];
      end
    end
    if (reg_address == 8'(HIGH_WATER_ADDRESS)) begin
      read_value = 32'(high_water);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ready <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ready <= reg_valid;
      reg_read_data <= reg_valid && !reg_write ? read_value : 32'd0;
    end
  end

endmodule
