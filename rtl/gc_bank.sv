// Grid bank with its slot valid bits

module gc_bank #(
  parameter int BANK_INDEX = 0
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Reads of the read-out, two cycles before they reach the macro pins
  input  logic                                read_hi_select,
  input  logic                                read_lo_select,
  input  logic [7:0]                          read_hi_address,
  input  logic [7:0]                          read_lo_address,
  input  logic                                read_hi_last,

  // Slots of a release's own read that the release discards, in the cycle of its lookup
  input  logic                                discard_hit_hi,
  input  logic                                discard_hit_lo,

  // Writes granted by the arbiter, two cycles before they reach the macro pins
  input  logic [gc_pkg::LANES-1:0]            write_valid,
  input  logic [gc_pkg::LANES-1:0][3:0]       write_bank,
  input  logic [gc_pkg::LANES-1:0][7:0]       write_address,

  // Write data of each lane, a cycle before its write reaches the macro pins
  input  logic [gc_pkg::LANES-1:0][127:0]     write_data,

  // Discards at a release, a cycle before they clear the slots
  input  logic [1:0]                          clear_apply,
  input  logic [1:0][63:0]                    clear_mask,
  input  logic [63:0]                         clear_mask_moved,
  input  logic [31:0]                         clear_block_moved,

  // Read data towards the gather buses
  output logic [127:0]                        gather_hi,
  output logic [127:0]                        gather_lo,
  output logic                                gather_hi_present,
  output logic                                gather_lo_present,

  // Writes dropped on a full slot
  output logic                                drop_slot_full
);

  localparam int LANES = gc_pkg::LANES;
  localparam int WORDS = gc_pkg::BANK_WORDS;
  localparam int ADDRESS_BITS = gc_pkg::BANK_ADDRESS_BITS;
  localparam int WORD_BITS = gc_pkg::WORD_BITS;

  localparam int BANK_SLOTS = 32;
  localparam int ROWS = WORDS / 16;

  logic [WORDS-1:0]        slot_valid;

  logic                    mask_clk;
  logic [1:0]              discard_apply;
  logic [1:0][BANK_SLOTS-1:0] discard_mask;
  logic [BANK_SLOTS-1:0]   discard_mask_moved;
  logic [31:0]             discard_block_moved;

  logic [LANES-1:0]        write_match;
  logic                    next_write;
  logic [ADDRESS_BITS-1:0] next_write_address;
  logic                    command_write;
  logic [ADDRESS_BITS-1:0] command_write_address;
  logic                    command_read;
  logic [ADDRESS_BITS-1:0] command_read_address;
  logic                    command_read_clears;
  logic                    command_read_hi;
  logic [ROWS-1:0]         command_write_row;
  logic [15:0]             command_write_column;
  logic [ROWS-1:0]         pending_read_row;
  logic [15:0]             pending_read_column;
  logic [ROWS-1:0]         write_row_full;
  logic [ROWS-1:0]         read_row_found;

  logic                    write_full;
  logic                    write_ok;
  logic                    write_set;
  logic [1:0]              write_lane;

  logic                    pin_chip_enable;
  logic                    pin_write_enable;
  logic [ADDRESS_BITS-1:0] pin_address;
  logic [WORD_BITS-1:0]    pin_write_data;
  logic                    data_clk;
  logic [WORD_BITS-1:0]    read_data;

  logic                    read_pending;
  logic                    read_role_hi;
  logic                    read_pending_clears;
  logic                    read_found;
  logic                    present_hi;
  logic                    present_lo;

  // Pick this bank's write from the granted heads
  always_comb begin
    next_write_address = '0;
    for (int l = 0; l < LANES; l++) begin
      write_match[l] = write_valid[l] && write_bank[l] == 4'(BANK_INDEX);
      next_write_address |= write_match[l] ? write_address[l] : '0;
    end
  end

  assign next_write = write_match != '0;

  // Decode a slot address into one-hot row and column halves
  function automatic logic [15:0] one_hot(input logic [3:0] value);
    return 16'(1) << value;
  endfunction

  // Take both commands into flops next to the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      command_write <= 1'b0;
      command_read <= 1'b0;
    end else begin
      command_write <= next_write;
      command_read <= read_hi_select || read_lo_select;
    end
  end

  always_ff @(posedge clk) begin
    command_write_address <= next_write_address;
    command_write_row <= next_write ? one_hot(next_write_address[7:4]) : '0;
    command_write_column <= one_hot(next_write_address[3:0]);
    command_read_address <= read_hi_select ? read_hi_address : read_lo_address;
    command_read_clears <= read_hi_select ? read_hi_last : 1'b1;
    command_read_hi <= read_hi_select;
  end

  // Look up the slot of the write through its registered one-hot halves
  // The read-out never takes a bank that a granted write reaches, so the read only wins here by mistake.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      write_row_full[r] = command_write_row[r] && (slot_valid[16*r +: 16] & command_write_column) != '0;
    end
  end

  assign write_full = write_row_full != '0;
  assign write_ok = command_write && !write_full && !command_read;
  assign write_set = command_write && !command_read;
  assign write_lane = command_write_address[ADDRESS_BITS-1 -: 2];

  // Drive the macro pins from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_chip_enable <= 1'b0;
      pin_write_enable <= 1'b0;
      pin_address <= '0;
    end else begin
      pin_chip_enable <= command_read || write_ok;
      pin_write_enable <= write_ok;
      pin_address <= command_read ? command_read_address : command_write_address;
    end
  end

  gc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (command_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pin_write_data <= write_data[write_lane];
  end

  gc_sram u_sram (
    .clk          (clk),
    .chip_enable  (pin_chip_enable),
    .write_enable (pin_write_enable),
    .address      (pin_address),
    .write_data   (pin_write_data),
    .read_data    (read_data)
  );

  // Count a write that finds its slot full
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_slot_full <= 1'b0;
    end else begin
      drop_slot_full <= command_write && write_full && !command_read;
    end
  end

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_role_hi <= 1'b0;
      read_pending_clears <= 1'b0;
    end else begin
      read_pending <= command_read;
      read_role_hi <= command_read_hi;
      read_pending_clears <= command_read && command_read_clears;
    end
  end

  always_ff @(posedge clk) begin
    pending_read_row <= one_hot(command_read_address[7:4]);
    pending_read_column <= one_hot(command_read_address[3:0]);
  end

  // Sample the slot while the macro reads it
  // A slot that a release discards in this very cycle counts as empty already.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      read_row_found[r] = pending_read_row[r] && (slot_valid[16*r +: 16] & pending_read_column) != '0;
    end
  end

  assign read_found = read_row_found != '0 && !(read_role_hi ? discard_hit_hi : discard_hit_lo);

  always_ff @(posedge clk) begin
    if (rst) begin
      present_hi <= 1'b0;
      present_lo <= 1'b0;
    end else begin
      present_hi <= read_pending && read_role_hi && read_found;
      present_lo <= read_pending && !read_role_hi && read_found;
    end
  end

  // Keep this bank's share of the discards next to its slots
  // A numerology's windows put 32 of its 64 slots into each bank, those whose low bit matches the bank's.
  gc_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (clear_apply != '0),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_apply <= '0;
    end else begin
      discard_apply <= clear_apply;
    end
  end

  always_ff @(posedge mask_clk) begin
    for (int n = 0; n < 2; n++) begin
      for (int k = 0; k < BANK_SLOTS; k++) begin
        discard_mask[n][k] <= clear_mask[n][{k[4:0], 1'((BANK_INDEX - n) & 1)}];
      end
    end
  end

  // Keep the 15 kHz discards of the blocks that the cut round has passed
  always_ff @(posedge mask_clk) begin
    for (int k = 0; k < BANK_SLOTS; k++) begin
      discard_mask_moved[k] <= clear_mask_moved[{k[4:0], 1'((BANK_INDEX - 1) & 1)}];
    end
    discard_block_moved <= clear_block_moved;
  end

  // Set on a write, clear on a last read or a discard
  // A write to a full slot sets nothing new, so the set does not wait for the lookup. A clear wins over a set in
  // the same cycle; the window keeps them on different slots.
  always_ff @(posedge clk) begin
    for (int a = 0; a < WORDS; a++) begin
      logic       numerology;
      logic [4:0] slot;
      logic [4:0] block;
      logic       discard;
      logic       set;
      logic       clear;

      // Name the slot by its quarter and the upper bits of its bank offset
      numerology = 1'((a >> 2) & 1);
      slot = {2'(a & 3), 3'(((BANK_INDEX - (a >> 2)) & 15) >> 1)};
      block = {3'((a >> 3) & 7), 2'((a >> 6) & 3)};
      if (numerology && discard_block_moved[block]) begin
        discard = discard_mask_moved[slot];
      end else begin
        discard = discard_mask[numerology][slot];
      end
      set = write_set && command_write_row[a / 16] && command_write_column[a % 16];
      clear = (read_pending_clears && pending_read_row[a / 16] && pending_read_column[a % 16])
        || (discard_apply[numerology] && discard);

      if (rst) begin
        slot_valid[a] <= 1'b0;
      end else begin
        slot_valid[a] <= (slot_valid[a] || set) && !clear;
      end
    end
  end

  // Gate the read data onto the gather buses
  assign gather_hi = present_hi ? read_data : '0;
  assign gather_lo = present_lo ? read_data : '0;
  assign gather_hi_present = present_hi;
  assign gather_lo_present = present_lo;

endmodule
