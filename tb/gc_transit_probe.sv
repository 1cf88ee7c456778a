// Landing FIFO check probe

// Bound into the write crossbar by the project's RTL bench, so the testbench itself reaches into nothing
module gc_transit_probe (
  input logic                            clk,
  input logic                            rst,
  input logic [gc_pkg::LANES-1:0]        head_valid,
  input logic [gc_pkg::LANES-1:0]        checked,
  input logic [gc_pkg::LANES-1:0]        pop,
  input logic [gc_pkg::LANES-1:0][2:0]   head_antenna,
  input logic [gc_pkg::LANES-1:0]        head_numerology,
  input logic [gc_pkg::LANES-1:0][4:0]   head_symbol,
  input logic [gc_pkg::LANES-1:0][9:0]   head_word
);

  bit noted [gc_pkg::LANES];

  initial begin
    gc_tb_pkg::transit_bound = 1'b1;
  end

  // Note each head once, in the first cycle that holds its registered check
  always @(posedge clk) begin
    for (int lane = 0; lane < gc_pkg::LANES; lane++) begin
      if (rst) begin
        noted[lane] = 1'b0;
      end else begin
        if (head_valid[lane] && checked[lane] && !noted[lane]) begin
          gc_tb_pkg::note_check(lane, int'(head_antenna[lane]), int'(head_numerology[lane]), int'(head_symbol[lane]),
                                int'(head_word[lane]));
          noted[lane] = 1'b1;
        end
        if (pop[lane]) begin
          noted[lane] = 1'b0;
        end
      end
    end
  end

endmodule

bind gc_write_xbar gc_transit_probe u_transit_probe (
  .clk             (clk),
  .rst             (rst),
  .head_valid      (head_valid),
  .checked         (checked),
  .pop             (pop),
  .head_antenna    (head_antenna),
  .head_numerology (head_numerology),
  .head_symbol     (head_symbol),
  .head_word       (head_word)
);
