// Landing FIFO of one lane

module gc_landing_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Entries from the lane's write pipeline
  input  logic         push_valid,
  input  logic [2:0]   push_antenna,
  input  logic         push_numerology,
  input  logic [4:0]   push_symbol,
  input  logic [9:0]   push_word,
  input  logic [3:0]   push_bank,
  input  logic [127:0] push_data,

  // Oldest entry, from flops
  output logic         head_valid,
  output logic [2:0]   head_antenna,
  output logic         head_numerology,
  output logic [4:0]   head_symbol,
  output logic [9:0]   head_word,
  output logic [3:0]   head_bank,

  // Entry that follows the oldest one, from flops
  output logic         follow_valid,
  output logic [2:0]   follow_antenna,
  output logic         follow_numerology,
  output logic [4:0]   follow_symbol,
  output logic [9:0]   follow_word,

  // Remove the oldest entry
  input  logic         pop,

  // Data of the oldest entry of the previous cycle
  output logic [127:0] head_data
);

  localparam int DEPTH = gc_pkg::LANDING_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [2:0] antenna;
    logic       numerology;
    logic [4:0] symbol;
    logic [9:0] word;
    logic [3:0] bank;
  } fields_t;

  logic [DEPTH-1:0]            write_pointer;
  logic [DEPTH-1:0]            third_pointer;
  logic [DEPTH-1:0]            data_pointer;
  logic                        popped;
  logic [COUNT_BITS-1:0]       count;
  logic                        third_valid;

  fields_t [DEPTH-1:0]         entry_fields;
  logic [DEPTH-1:0][127:0]     entry_data;

  fields_t                     pushed;
  fields_t                     head;
  fields_t                     follow;
  fields_t                     third;
  logic [COUNT_BITS:0]         kept;
  logic                        left_one;
  logic                        left_two;
  logic                        left_three;

  assign pushed = '{antenna: push_antenna, numerology: push_numerology, symbol: push_symbol, word: push_word,
    bank: push_bank};

  // Store each entry on its own gated clock
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    fields_t      fields;
    logic [127:0] data;

    gc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_valid && write_pointer[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= pushed;
      data <= push_data;
    end

    assign entry_fields[e] = fields;
    assign entry_data[e] = data;
  end

  // Advance the one-hot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= DEPTH'(1);
      third_pointer <= DEPTH'(4);
    end else begin
      if (push_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        third_pointer <= {third_pointer[DEPTH-2:0], third_pointer[DEPTH-1]};
      end
    end
  end

  // Count the entries left for both outcomes of the pop
  // The pop arrives late in the cycle, so it only selects between counts worked out from flops.
  assign kept = {1'b0, count} + (COUNT_BITS + 1)'(push_valid);

  always_comb begin
    if (pop) begin
      left_one = kept >= (COUNT_BITS + 1)'(2);
      left_two = kept >= (COUNT_BITS + 1)'(3);
      left_three = kept >= (COUNT_BITS + 1)'(4);
    end else begin
      left_one = kept >= (COUNT_BITS + 1)'(1);
      left_two = kept >= (COUNT_BITS + 1)'(2);
      left_three = kept >= (COUNT_BITS + 1)'(3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head_valid <= 1'b0;
      follow_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      count <= COUNT_BITS'(kept - (COUNT_BITS + 1)'(pop));
      head_valid <= left_one;
      follow_valid <= left_two;
      third_valid <= left_three;
    end
  end

  // Read the entry after the follower
  always_comb begin
    third = '0;
    for (int e = 0; e < DEPTH; e++) begin
      third |= third_pointer[e] ? entry_fields[e] : '0;
    end
  end

  // Load the head and its follower
  // On a pop both move up one place; an entry being pushed fills the first empty place.
  always_ff @(posedge clk) begin
    if (pop) begin
      head <= follow_valid ? follow : pushed;
      follow <= third_valid ? third : pushed;
    end else begin
      if (!head_valid) begin
        head <= pushed;
      end
      if (!follow_valid) begin
        follow <= pushed;
      end
    end
  end

  assign head_antenna = head.antenna;
  assign head_numerology = head.numerology;
  assign head_symbol = head.symbol;
  assign head_word = head.word;
  assign head_bank = head.bank;
  assign follow_antenna = follow.antenna;
  assign follow_numerology = follow.numerology;
  assign follow_symbol = follow.symbol;
  assign follow_word = follow.word;

  // Read the data of the head a cycle later
  // A removed entry is rewritten only after its credit has gone round the lane, many cycles later. The data
  // pointer moves a cycle after the pop, from a flop, because the pop is decided late beside the heads, far from
  // the entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
      data_pointer <= DEPTH'(1);
    end else begin
      popped <= pop;
      if (popped) begin
        data_pointer <= {data_pointer[DEPTH-2:0], data_pointer[DEPTH-1]};
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data |= data_pointer[e] ? entry_data[e] : '0;
    end
  end

endmodule
