// Block decoder unit test
`timescale 1ps/1ps

module lane_block_decode_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [65:0] rx_data = '0;
  logic hold;
  logic word_valid;
  logic [70:0] word;
  logic block_error_event;

  always #640 clk = ~clk;

  lane_block_decode u_dut (
    .clk(clk),
    .rst(rst),
    .rx_data(rx_data),
    .hold(hold),
    .word_valid(word_valid),
    .word(word),
    .block_error_event(block_error_event)
  );

  localparam logic [7:0] TERMINATE_TYPES [8] = '{
    8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF
  };

  // Scrambler state, bit 0 the newest scrambled bit
  logic [57:0] scrambler;

  // The elastic buffer's hold, set with a block and seen by the decoder two edges later, when it takes that block
  logic hold_send = 1'b0;
  logic hold_block = 1'b0;
  logic hold_taken = 1'b0;

  always @(posedge clk) begin
    hold_taken <= hold_block;
    hold <= hold_taken;
  end

  initial hold = 1'b0;

  // Reference decoder state. A frame writes words only if no block of it from its start on came in a hold.
  logic model_in_frame;
  logic model_first;
  logic model_taken;
  logic [70:0] expected [$];
  int expected_errors = 0;
  int received_errors = 0;
  int received_words = 0;
  int errors = 0;
  int terminate_seen [8];

  function automatic logic [63:0] scramble(input logic [63:0] plain);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = plain[i] ^ scrambler[38] ^ scrambler[57];
      scrambler = {scrambler[56:0], result[i]};
    end
    return result;
  endfunction

  function automatic logic [70:0] make_word(input logic [63:0] data, input int count, input logic first,
                                            input logic last, input logic abort);
    return {abort, last, first, 4'(count), data};
  endfunction

  // Apply the block format rules to a plain block
  function automatic void model_block(input logic [1:0] header, input logic [63:0] plain);
    logic [7:0] block_type;
    int terminate_count;
    logic [63:0] data;
    block_type = plain[7:0];
    terminate_count = -1;
    for (int k = 0; k < 8; k++) begin
      if (block_type == TERMINATE_TYPES[k]) begin
        terminate_count = k;
      end
    end
    if (header == 2'b10) begin
      if (model_in_frame) begin
        if (model_taken) begin
          expected.push_back(make_word(plain, 8, model_first, 1'b0, 1'b0));
        end
        model_first = 1'b0;
      end else begin
        expected_errors++;
      end
    end else if (header == 2'b01 && (block_type == 8'h1E || block_type == 8'h4B)) begin
    end else if (header == 2'b01 && block_type == 8'h78) begin
      if (model_in_frame && model_taken) begin
        expected.push_back(make_word('0, 0, model_first, 1'b1, 1'b1));
      end
      model_in_frame = 1'b1;
      model_first = 1'b1;
      model_taken = 1'b1;
    end else if (header == 2'b01 && terminate_count >= 0) begin
      if (model_in_frame) begin
        data = '0;
        for (int n = 0; n < terminate_count; n++) begin
          data[8*n +: 8] = plain[8*n+8 +: 8];
        end
        if (model_taken) begin
          expected.push_back(make_word(data, terminate_count, model_first, 1'b1, 1'b0));
          terminate_seen[terminate_count]++;
        end
        model_in_frame = 1'b0;
        model_first = 1'b0;
      end else begin
        expected_errors++;
      end
    end else begin
      expected_errors++;
      if (model_in_frame && model_taken) begin
        expected.push_back(make_word('0, 0, model_first, 1'b1, 1'b1));
      end
      model_in_frame = 1'b0;
      model_first = 1'b0;
    end
    if (hold_send) begin
      model_taken = 1'b0;
    end
  endfunction

  // Drive one block for the next rising edge
  task automatic send(input logic [1:0] header, input logic [63:0] plain, input bit processed = 1'b1);
    @(negedge clk);
    rx_data = {scramble(plain), header};
    hold_block = hold_send;
    if (processed) begin
      model_block(header, plain);
    end
  endtask

  function automatic logic [63:0] random_payload();
    return {$urandom, $urandom};
  endfunction

  task automatic send_control(input logic [7:0] block_type);
    send(2'b01, {56'(random_payload() >> 8), block_type});
  endtask

  task automatic send_idle();
    send(2'b01, {56'd0, 8'h1E});
  endtask

  task automatic send_start();
    send(2'b01, {56'hD5_5555_5555_5555, 8'h78});
  endtask

  task automatic send_data();
    send(2'b10, random_payload());
  endtask

  task automatic send_terminate(input int count);
    send_control(TERMINATE_TYPES[count]);
  endtask

  // Send a whole frame
  task automatic send_frame(input int data_blocks, input int count);
    send_start();
    for (int i = 0; i < data_blocks; i++) begin
      send_data();
    end
    send_terminate(count);
  endtask

  // Send one of the error cases
  task automatic send_error();
    case ($urandom % 6)
      0: send(2'b00, random_payload());
      1: send(2'b11, random_payload());
      2: send_control(8'h2D);
      3: send_control(8'h55);
      4: send_data();
      default: send_terminate($urandom % 8);
    endcase
  endtask

  // Restart after a reset
  task automatic start_link();
    @(negedge clk);
    rst = 1'b0;
    scrambler = '0;
    model_in_frame = 1'b0;
    model_first = 1'b0;
    model_taken = 1'b0;
    rx_data = {scramble({56'd0, 8'h1E}), 2'b01};
  endtask

  // Compare every output word in order
  bit rst_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_seen && $isunknown({word_valid, block_error_event})) begin
      $error("control output unknown after reset");
      errors++;
    end
    rst_seen = rst_seen || rst;
    if (word_valid) begin
      received_words++;
      if (expected.size() == 0) begin
        $error("unexpected word %h", word);
        errors++;
      end else begin
        if (word !== expected[0]) begin
          $error("word %0d is %h, expected %h", received_words, word, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
    if (block_error_event) begin
      received_errors++;
    end
  end

  task automatic drain_and_compare(input string what);
    repeat (6) send_idle();
    if (expected.size() != 0) begin
      $error("%s: %0d words missing", what, expected.size());
      errors++;
      expected.delete();
    end
    if (received_errors != expected_errors) begin
      $error("%s: %0d block errors, expected %0d", what, received_errors, expected_errors);
      errors++;
    end
  endtask

  initial begin
    $display("lane_block_decode_tb: reset");
    repeat (4) @(negedge clk);
    start_link();

    $display("lane_block_decode_tb: every terminate type");
    for (int k = 0; k < 8; k++) begin
      send_frame(k % 3, k);
      send_idle();
    end
    send_start();
    send_terminate(0);
    drain_and_compare("terminate types");

    $display("lane_block_decode_tb: back to back frames with ordered sets");
    for (int i = 0; i < 200; i++) begin
      send_frame($urandom % 6, $urandom % 8);
      if ($urandom % 3 == 0) begin
        send_control(8'h4B);
      end
    end
    drain_and_compare("back to back");

    $display("lane_block_decode_tb: start inside a frame and errors");
    send_start();
    send_data();
    send_start();
    send_data();
    send_terminate(3);
    send_start();
    send(2'b00, random_payload());
    send_data();
    send_terminate(2);
    send_start();
    send_data();
    send_control(8'h2D);
    drain_and_compare("directed errors");

    $display("lane_block_decode_tb: frames begun or cut in a hold");
    hold_send = 1'b1;
    send_start();
    repeat (3) send_idle();
    hold_send = 1'b0;
    send_start();
    send_data();
    send_terminate(5);
    send_start();
    send_data();
    hold_send = 1'b1;
    repeat (2) send_data();
    hold_send = 1'b0;
    send_data();
    send_terminate(1);
    hold_send = 1'b1;
    send_start();
    hold_send = 1'b0;
    repeat (2) send_data();
    send_start();
    send_terminate(0);
    hold_send = 1'b1;
    send_start();
    hold_send = 1'b0;
    send_start();
    send_start();
    send_control(8'h2D);
    send_start();
    send_control(8'h55);
    drain_and_compare("holds");

    $display("lane_block_decode_tb: random traffic with errors and holds");
    for (int i = 0; i < 3000; i++) begin
      if ($urandom % 40 == 0) begin
        hold_send = !hold_send;
      end
      case ($urandom % 10)
        0: send_error();
        1: send_idle();
        2: send_control(8'h4B);
        3: send_start();
        default: begin
          if ($urandom % 2 == 0) begin
            send_data();
          end else begin
            send_frame($urandom % 4, $urandom % 8);
          end
        end
      endcase
    end
    hold_send = 1'b0;
    drain_and_compare("random");

    $display("lane_block_decode_tb: reset inside a frame");
    send_start();
    repeat (3) send_data();
    send(2'b10, random_payload(), 1'b0);
    send(2'b10, random_payload(), 1'b0);
    @(negedge clk);
    rst = 1'b1;
    repeat (5) @(negedge clk);
    start_link();
    for (int i = 0; i < 50; i++) begin
      send_frame($urandom % 4, $urandom % 8);
    end
    drain_and_compare("after reset");

    for (int k = 0; k < 8; k++) begin
      if (terminate_seen[k] == 0) begin
        $error("terminate type %0d never decoded", k);
        errors++;
      end
    end
    if (errors == 0 && received_words > 2000) begin
      $display("lane_block_decode_tb: PASS, %0d words, %0d block errors", received_words, received_errors);
      $finish;
    end else begin
      $fatal(1, "lane_block_decode_tb: FAIL, %0d errors, %0d words", errors, received_words);
    end
  end

endmodule
