// Lane block decoder

module lane_block_decode (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [65:0]                   rx_data,
  input  logic                          hold,
  output logic                          word_valid,
  output logic [gc_pkg::EB_WORD_BITS-1:0] word,
  output logic                          block_error_event
);

  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_ORDERED_SET = 8'h4B;
  localparam logic [7:0] TYPE_START = 8'h78;

  // Terminate types, index k carries k frame bytes
  localparam logic [7:0] TYPE_TERMINATE [8] = '{
    8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF
  };

  // Capture the link straight into flops
  logic [65:0] input_block;
  logic input_valid;

  always_ff @(posedge clk) begin
    input_block <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= 1'b1;
    end
  end

  // Extend the payload with the previous scrambled payload
  logic [63:0] previous_payload;
  logic [127:0] scrambled_history;
  logic [63:0] descrambled_next;

  assign scrambled_history = {input_block[65:2], previous_payload};

  // Descramble with x^58 + x^39 + 1, bit 0 first in time
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      descrambled_next[i] = scrambled_history[64+i] ^ scrambled_history[64+i-39] ^ scrambled_history[64+i-58];
    end
  end

  // Register the descrambled block
  logic [63:0] payload;
  logic [1:0] header;
  logic payload_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_payload <= '0;
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= input_valid;
      if (input_valid) begin
        previous_payload <= input_block[65:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      payload <= descrambled_next;
      header <= input_block[1:0];
    end
  end

  // Classify the block
  logic [7:0] block_type;
  logic is_data;
  logic is_control;
  logic is_idle;
  logic is_start;
  logic is_terminate;
  logic [3:0] terminate_count;

  assign block_type = payload[7:0];
  assign is_data = header == HEADER_DATA;
  assign is_control = header == HEADER_CONTROL;
  assign is_idle = is_control && (block_type == TYPE_IDLE || block_type == TYPE_ORDERED_SET);
  assign is_start = is_control && block_type == TYPE_START;

  always_comb begin
    is_terminate = 1'b0;
    terminate_count = '0;
    for (int k = 0; k < 8; k++) begin
      if (is_control && block_type == TYPE_TERMINATE[k]) begin
        is_terminate = 1'b1;
        terminate_count = 4'(k);
      end
    end
  end

  // Keep the bytes that a terminate block carries
  logic [63:0] terminate_data;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      if (n < 7 && 4'(n) < terminate_count) begin
        terminate_data[8*n +: 8] = payload[8*n+8 +: 8];
      end else begin
        terminate_data[8*n +: 8] = 8'h00;
      end
    end
  end

  // Follow the frame. A frame is taken only when its start block comes while the elastic buffer's
  // write side takes words, and a hold drops it, so that a start block dropped in a hold leaves no word.
  logic in_frame;
  logic first_pending;
  logic frame_taken;
  logic is_error;

  assign is_error = !is_data && !is_idle && !is_start && !is_terminate;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      first_pending <= 1'b0;
      frame_taken <= 1'b0;
      word_valid <= 1'b0;
      block_error_event <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      block_error_event <= 1'b0;
      if (payload_valid) begin
        if (is_start) begin
          word_valid <= in_frame && frame_taken;
          in_frame <= 1'b1;
          first_pending <= 1'b1;
          frame_taken <= 1'b1;
        end else if (is_data || is_terminate) begin
          word_valid <= in_frame && frame_taken;
          block_error_event <= !in_frame;
          in_frame <= in_frame && is_data;
          first_pending <= 1'b0;
        end else if (is_error) begin
          word_valid <= in_frame && frame_taken;
          block_error_event <= 1'b1;
          in_frame <= 1'b0;
          first_pending <= 1'b0;
        end
      end
      if (hold) begin
        frame_taken <= 1'b0;
      end
    end
  end

  // Build the output word
  logic [63:0] word_data;
  logic [3:0] word_count;
  logic word_last;
  logic word_abort;

  always_ff @(posedge clk) begin
    if (payload_valid) begin
      if (is_data) begin
        word_data <= payload;
        word_count <= 4'd8;
        word_last <= 1'b0;
        word_abort <= 1'b0;
      end else if (is_terminate) begin
        word_data <= terminate_data;
        word_count <= terminate_count;
        word_last <= 1'b1;
        word_abort <= 1'b0;
      end else begin
        word_data <= '0;
        word_count <= 4'd0;
        word_last <= 1'b1;
        word_abort <= 1'b1;
      end
    end
  end

  // Mark the first word of a frame
  logic word_first;

  always_ff @(posedge clk) begin
    if (payload_valid) begin
      word_first <= first_pending;
    end
  end

  assign word = {word_abort, word_last, word_first, word_count, word_data};

endmodule
