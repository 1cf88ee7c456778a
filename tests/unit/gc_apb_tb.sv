// Register port unit test
`timescale 1ps/1ps

module gc_apb_tb;

  localparam int LANES = gc_pkg::LANES;
  localparam int LANE_REGISTERS = 26;
  localparam int RESPONSE_LATENCY = 3;

  // Clocks at 10 ns and 678 ps; a second run takes a slow core clock
  logic pclk = 1'b0;
  logic core_clk = 1'b0;
  int   core_half_period = 339;

  // Hold each reset for two pclk cycles and eight core_clk cycles at least
  int   reset_width = 20000;

  initial begin
    #1234;
    forever #5000 pclk = !pclk;
  end

  initial begin
    if ($value$plusargs("core_half_period=%d", core_half_period)) begin
      $display("clocks: core_clk half period taken from the command line");
    end
    $display("clocks: pclk 10000 ps, core_clk %0d ps", 2 * core_half_period);
    reset_width = 16 * core_half_period > 20000 ? 16 * core_half_period : 20000;
    forever #(core_half_period) core_clk = !core_clk;
  end

  logic                   presetn = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   core_rst;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [15:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   readout_enable;
  logic [3:0]             fft_size_log2;
  logic [15:0]            round_period;
  logic [1:0][11:0]       part_first_bin;
  logic [1:0][8:0]        part_num_prb;
  logic [31:0]            carrier_step;
  logic                   carrier_step_write;
  logic                   phasor_busy = 1'b0;
  logic [5:0][31:0]       counter_value = '0;
  logic [5:0]             counter_clear;
  logic [1:0]             reg_apply = 2'b00;
  logic [LANES-1:0]       lane_reg_valid;
  logic [LANES-1:0]       lane_reg_write;
  logic [LANES-1:0][7:0]  lane_reg_address;
  logic [LANES-1:0][31:0] lane_reg_write_data;
  logic [LANES-1:0][1:0]  lane_reg_apply;
  logic [LANES-1:0][31:0] lane_reg_read_data;
  logic [LANES-1:0]       lane_reg_ready;

  gc_apb dut (.*);

  // Distribute the core reset as the top does
  logic [1:0] core_reset_sync;
  logic [gc_pkg::RESET_PIPE-1:0] core_reset_pipe;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_sync <= '0;
    end else begin
      core_reset_sync <= {core_reset_sync[0], 1'b1};
    end
  end

  always @(posedge core_clk) begin
    core_reset_pipe <= {core_reset_pipe[gc_pkg::RESET_PIPE-2:0], !core_reset_sync[1]};
  end

  assign core_rst = core_reset_pipe[gc_pkg::RESET_PIPE-1];

  int errors = 0;
  int accesses = 0;
  int finished_before_reset = 0;
  int finished_after_reset = 0;
  int abandoned = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 40) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Lane models: 16 map entries, then read-only counters, answering 3 cycles later
  logic [31:0] lane_map [LANES][16];
  int          answer_delay [LANES];
  logic [31:0] answer_data [LANES];
  int          lane_requests [LANES];
  int          lane_stages [LANES];
  int          lane_activates [LANES];
  logic [1:0]  apply_pattern [6] = '{2'b01, 2'b01, 2'b10, 2'b11, 2'b01, 2'b00};

  function automatic logic [31:0] lane_counter(int lane, int register);
    return {8'(lane), 8'(register), 16'hc0de};
  endfunction

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reg_ready[lane] <= 1'b0;
      lane_reg_read_data[lane] <= 32'hxxxx_xxxx;
      if (core_rst) begin
        answer_delay[lane] = 0;
        for (int k = 0; k < 16; k++) begin
          lane_map[lane][k] = '0;
        end
      end else begin
        if (answer_delay[lane] > 0) begin
          answer_delay[lane]--;
          if (answer_delay[lane] == 0) begin
            lane_reg_ready[lane] <= 1'b1;
            lane_reg_read_data[lane] <= answer_data[lane];
          end
        end
        if (lane_reg_valid[lane]) begin
          lane_requests[lane]++;
          if (answer_delay[lane] != 0) begin
            fail($sformatf("lane %0d request while one is open", lane));
          end
          if (lane_reg_address[lane] >= LANE_REGISTERS) begin
            fail($sformatf("lane %0d request to register %0d", lane, lane_reg_address[lane]));
          end
          answer_delay[lane] = RESPONSE_LATENCY - 1;
          if (lane_reg_write[lane]) begin
            if (lane_reg_address[lane] < 16) begin
              lane_map[lane][lane_reg_address[lane]] = lane_reg_write_data[lane];
            end
            answer_data[lane] = 32'hxxxx_xxxx;
          end else if (lane_reg_address[lane] < 16) begin
            answer_data[lane] = lane_map[lane][lane_reg_address[lane]];
          end else begin
            answer_data[lane] = lane_counter(lane, int'(lane_reg_address[lane]));
          end
        end
        if (lane_reg_apply[lane][0]) begin
          lane_stages[lane]++;
        end
        if (lane_reg_apply[lane][1]) begin
          lane_activates[lane]++;
        end
      end
    end
  end

  // Top register model
  logic [31:0] model_control;
  logic [31:0] model_fft_size;
  logic [31:0] model_round_period;
  logic [31:0] model_first_bin [2];
  logic [31:0] model_num_prb [2];
  logic [31:0] model_step;
  int          step_writes = 0;
  int          step_pulses = 0;
  int          clear_writes [6];
  int          clear_pulses [6];

  task automatic reset_model();
    model_control = 0;
    model_fft_size = 12;
    model_round_period = 1644;
    model_first_bin = '{0, 0};
    model_num_prb = '{0, 0};
    model_step = 0;
  endtask

  always @(posedge core_clk) begin
    if (carrier_step_write) begin
      step_pulses++;
    end
    for (int k = 0; k < 6; k++) begin
      if (counter_clear[k]) begin
        clear_pulses[k]++;
      end
    end
  end

  // Address classes
  function automatic bit mapped(logic [15:0] address);
    if (address[1:0] != 0) begin
      return 0;
    end
    if (address <= 16'h0024 || (address >= 16'h0030 && address <= 16'h0044)) begin
      return 1;
    end
    return address >= 16'h1000 && address < 16'h1400 && address[7:2] < LANE_REGISTERS;
  endfunction

  function automatic logic [31:0] expected_read(logic [15:0] address);
    int lane;
    int register;
    if (!mapped(address)) begin
      return 0;
    end
    if (address >= 16'h1000) begin
      lane = address[9:8];
      register = address[7:2];
      return register < 16 ? lane_map[lane][register] : lane_counter(lane, register);
    end
    case (address)
      16'h0000: return 32'h4743_0001;
      16'h0004: return model_control;
      16'h0008: return model_fft_size;
      16'h000c: return model_round_period;
      16'h0010: return model_first_bin[0];
      16'h0014: return model_num_prb[0];
      16'h0018: return model_first_bin[1];
      16'h001c: return model_num_prb[1];
      16'h0020: return model_step;
      16'h0024: return {31'b0, phasor_busy};
      default: return counter_value[(address - 16'h0030) / 4];
    endcase
  endfunction

  task automatic model_write(logic [15:0] address, logic [31:0] data);
    if (!mapped(address)) begin
      return;
    end
    case (address)
      16'h0004: model_control = data & 32'h1;
      16'h0008: model_fft_size = data & 32'hf;
      16'h000c: model_round_period = data & 32'hffff;
      16'h0010: model_first_bin[0] = data & 32'hfff;
      16'h0014: model_num_prb[0] = data & 32'h1ff;
      16'h0018: model_first_bin[1] = data & 32'hfff;
      16'h001c: model_num_prb[1] = data & 32'h1ff;
      16'h0020: begin
        model_step = data;
        step_writes++;
      end
      default: begin
        if (address >= 16'h0030 && address <= 16'h0044) begin
          clear_writes[(address - 16'h0030) / 4]++;
        end
      end
    endcase
  endtask

  // Check the exported registers against the model
  task automatic check_exports();
    if (readout_enable !== model_control[0] || fft_size_log2 !== model_fft_size[3:0]
        || round_period !== model_round_period[15:0] || carrier_step !== model_step
        || part_first_bin[0] !== model_first_bin[0][11:0] || part_first_bin[1] !== model_first_bin[1][11:0]
        || part_num_prb[0] !== model_num_prb[0][8:0] || part_num_prb[1] !== model_num_prb[1][8:0]) begin
      fail("exported registers differ from the model");
    end
  endtask

  // APB master; a register port reset abandons the access
  bit     in_access = 0;
  longint ready_time = 0;

  task automatic apb_transfer(bit write, logic [15:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    completed = 0;
    read_data = 'x;
    error = 0;
    if (!presetn) begin
      return;
    end
    in_access = 1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    if (presetn) begin
      apb_penable = 1'b1;
      forever begin
        @(negedge pclk);
        if (!presetn) begin
          break;
        end
        if (apb_pready) begin
          ready_time = $time;
          read_data = apb_prdata;
          error = apb_pslverr;
          @(posedge pclk);
          #1;
          completed = presetn;
          break;
        end
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    in_access = 0;
  endtask

  // Access and check against the model
  task automatic access(bit write, logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic [31:0] expected;
    bit          error;
    bit          completed;
    expected = expected_read(address);
    apb_transfer(write, address, data, read_data, error, completed);
    accesses++;
    if (!completed) begin
      fail($sformatf("access to %04h did not complete", address));
      return;
    end
    if (error != !mapped(address)) begin
      fail($sformatf("access to %04h pslverr %0d", address, error));
    end
    if (write) begin
      model_write(address, data);
    end else if (read_data !== expected) begin
      fail($sformatf("read of %04h gave %08h, expected %08h", address, read_data, expected));
    end
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  function automatic logic [15:0] random_address();
    case ($urandom_range(0, 5))
      0: return 16'(4 * $urandom_range(0, 9));
      1: return 16'(16'h0030 + 4 * $urandom_range(0, 5));
      2: return 16'(16'h1000 + 16'h100 * $urandom_range(0, 3) + 4 * $urandom_range(0, 15));
      3: return 16'(16'h1000 + 16'h100 * $urandom_range(0, 3) + 4 * $urandom_range(16, 25));
      4: return 16'(4 * $urandom_range(0, 16383));
      default: return 16'($urandom());
    endcase
  endfunction

  // The port never answers while either side has been in reset for a whole pclk cycle
  logic core_rst_n_seen = 1'b0;
  logic core_rst_seen = 1'b1;
  logic presetn_seen = 1'b0;
  int   answers_in_reset = 0;

  always @(posedge pclk) begin
    if (apb_pready && (!core_rst_n_seen || core_rst_seen || !presetn_seen)) begin
      answers_in_reset++;
      fail("pready while a side of the port is in reset");
    end
    core_rst_n_seen <= core_rst_n;
    core_rst_seen <= core_rst;
    presetn_seen <= presetn;
  end

  // Take over what an interrupted write left, since it may or may not have happened
  task automatic resynchronize(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          completed;
    if (!mapped(address)) begin
      return;
    end
    if (address >= 16'h1000 && address[7:2] < 16) begin
      apb_transfer(0, address, 0, read_data, error, completed);
      if (read_data !== data && read_data !== lane_map[address[9:8]][address[7:2]]) begin
        fail($sformatf("lane register %04h holds %08h after an interrupted write", address, read_data));
      end
    end else if (address >= 16'h0004 && address <= 16'h0020) begin
      apb_transfer(0, address, 0, read_data, error, completed);
      if (read_data !== expected_read(address)) begin
        model_write(address, data);
      end
      if (read_data !== expected_read(address)) begin
        fail($sformatf("register %04h holds %08h after an interrupted write", address, read_data));
      end
    end
    step_writes = step_pulses;
    for (int k = 0; k < 6; k++) begin
      clear_writes[k] = clear_pulses[k];
    end
  endtask

  // Reset the register port alone in mid-access; the master is reset with it
  task automatic register_port_reset(bit write, logic [15:0] address, logic [31:0] data, int delay);
    logic [31:0] read_data;
    bit          error;
    bit          completed;
    fork
      apb_transfer(write, address, data, read_data, error, completed);
      begin
        #(delay);
        presetn = 1'b0;
      end
    join
    if (completed && write) begin
      model_write(address, data);
    end
    if (completed) begin
      finished_before_reset++;
    end else begin
      abandoned++;
    end
    #(reset_width);
    presetn = 1'b1;
    @(posedge pclk);
    #1;
    if (!completed && write) begin
      resynchronize(address, data);
    end
  endtask

  // Reset the core alone in mid-access; the master keeps waiting
  task automatic core_reset(bit write, logic [15:0] address, logic [31:0] data, int delay, int length);
    logic [31:0] read_data;
    bit          error;
    bit          completed;
    longint      reset_time;
    bit          before_reset;
    reset_time = $time + delay;
    fork
      apb_transfer(write, address, data, read_data, error, completed);
      begin
        #(delay);
        core_rst_n = 1'b0;
        #(reset_width + length);
        core_rst_n = 1'b1;
      end
    join
    before_reset = completed && ready_time < reset_time;
    if (before_reset) begin
      finished_before_reset++;
    end else begin
      finished_after_reset++;
    end
    if (!completed) begin
      fail("access lost across a core reset");
    end
    wait (!core_rst);
    reset_model();
    if (!before_reset) begin
      // It waited for the reset, so it happened after it
      if (write) begin
        model_write(address, data);
      end else if (completed && !error && read_data !== expected_read(address)) begin
        fail($sformatf("read of %04h across a core reset gave %08h, expected %08h", address, read_data,
                       expected_read(address)));
      end
    end
    for (int k = 0; k < 6; k++) begin
      clear_writes[k] = clear_pulses[k];
    end
    step_writes = step_pulses;
  endtask

  initial begin
    #(64'd5000 * 10000 * 40);
    $display("FAIL gc_apb_tb: timeout");
    $fatal(1);
  end

  initial begin
    logic [15:0] address;
    logic [31:0] data;
    bit          write;
    logic [15:0] unmapped [13];
    unmapped = '{16'h0028, 16'h002c, 16'h0048, 16'h0ffc, 16'h0002, 16'h0005, 16'h1068, 16'h10fc, 16'h13fc,
                 16'h1400, 16'h2000, 16'hfffc, 16'h1001};
    for (int lane = 0; lane < LANES; lane++) begin
      answer_delay[lane] = 0;
      lane_requests[lane] = 0;
      lane_stages[lane] = 0;
      lane_activates[lane] = 0;
    end
    for (int k = 0; k < 6; k++) begin
      clear_writes[k] = 0;
      clear_pulses[k] = 0;
      counter_value[k] = $urandom();
    end
    reset_model();

    // Leave both resets
    #30000;
    presetn = 1'b1;
    #20000;
    core_rst_n = 1'b1;
    pclk_cycles(6);
    $display("reset: both sides out of reset");

    // Measure the length of a top and a lane access
    begin
      longint start;
      start = $time;
      access(0, 16'h0000, 0);
      $display("access: a top register read takes %0d pclk cycles from setup to completion",
               ($time - start + 9999) / 10000);
      start = $time;
      access(0, 16'h1340, 0);
      $display("access: a lane register read takes %0d pclk cycles from setup to completion",
               ($time - start + 9999) / 10000);
    end

    // Read every top register at its reset value
    for (int k = 0; k <= 16'h44; k += 4) begin
      access(0, 16'(k), 0);
    end
    check_exports();

    // Write and read back every writable register
    for (int k = 4; k <= 16'h20; k += 4) begin
      access(1, 16'(k), $urandom());
      access(0, 16'(k), 0);
    end
    check_exports();

    // Read the status and counters as they change
    phasor_busy = 1'b1;
    access(0, 16'h0024, 0);
    phasor_busy = 1'b0;
    access(0, 16'h0024, 0);
    for (int k = 0; k < 6; k++) begin
      counter_value[k] = $urandom();
      access(0, 16'(16'h30 + 4 * k), 0);
      access(1, 16'(16'h30 + 4 * k), $urandom());
    end

    // Write the read-only registers, then reach unmapped addresses
    access(1, 16'h0000, 32'hffff_ffff);
    access(1, 16'h0024, 32'hffff_ffff);
    foreach (unmapped[i]) begin
      address = unmapped[i];
      access(1, address, $urandom());
      access(0, address, 0);
    end
    check_exports();

    // Reach every lane register
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < LANE_REGISTERS; k++) begin
        access(1, 16'(16'h1000 + 16'h100 * lane + 4 * k), $urandom());
        access(0, 16'(16'h1000 + 16'h100 * lane + 4 * k), 0);
      end
    end
    $display("access: %0d accesses after the register checks", accesses);

    // Send stages, activates and both to every lane
    foreach (apply_pattern[i]) begin
      @(posedge core_clk);
      #1;
      reg_apply = apply_pattern[i];
      @(posedge core_clk);
      #1;
      reg_apply = 2'b00;
      repeat (3) @(posedge core_clk);
    end
    repeat (5) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_stages[lane] != 4 || lane_activates[lane] != 2) begin
        fail($sformatf("lane %0d saw %0d stages and %0d activates, expected 4 and 2", lane, lane_stages[lane],
                       lane_activates[lane]));
      end
    end

    // Run random traffic
    for (int i = 0; i < 400; i++) begin
      address = random_address();
      write = $urandom_range(0, 1);
      if ($urandom_range(0, 3) == 0) begin
        counter_value[$urandom_range(0, 5)] = $urandom();
      end
      phasor_busy = $urandom_range(0, 1);
      access(write, address, $urandom());
      if ($urandom_range(0, 2) == 0) begin
        pclk_cycles($urandom_range(1, 4));
      end
    end
    check_exports();
    $display("access: %0d accesses after random traffic", accesses);

    // Reset the register port alone at many points of an access
    for (int i = 0; i < 40; i++) begin
      address = random_address();
      write = $urandom_range(0, 1);
      data = $urandom();
      register_port_reset(write, address, data, $urandom_range(1000, 90000));
      access(0, 16'h0000, 0);
      address = random_address();
      access(1, address, data);
      access(0, address, 0);
    end
    check_exports();
    $display("reset: register port alone, 40 times, %0d accesses abandoned, %0d finished first", abandoned,
             finished_before_reset);
    finished_before_reset = 0;

    // An access in the first cycle after the register port leaves reset
    for (int i = 0; i < 8; i++) begin
      pclk_cycles(1);
      presetn = 1'b0;
      #(reset_width + $urandom_range(0, 9000));
      presetn = 1'b1;
      @(posedge pclk);
      #1;
      access(1, 16'h0010, $urandom());
      access(0, 16'h0010, 0);
      access(0, 16'h1004 + 16'h100 * 16'(i % 4), 0);
    end
    check_exports();

    // Reset the core alone at many points of an access, then in the first cycle after it
    for (int i = 0; i < 40; i++) begin
      address = random_address();
      write = $urandom_range(0, 1);
      data = $urandom();
      core_reset(write, address, data, $urandom_range(1000, 80000), $urandom_range(0, 40000));
      check_exports();
      address = random_address();
      access(1, address, data);
      access(0, address, 0);
    end
    for (int i = 0; i < 8; i++) begin
      core_rst_n = 1'b0;
      #(reset_width + $urandom_range(0, 20000));
      core_rst_n = 1'b1;
      wait (!core_rst);
      reset_model();
      step_writes = step_pulses;
      @(posedge pclk);
      #1;
      access(0, 16'h000c, 0);
      access(1, 16'h1000 + 16'h100 * 16'(i % 4), 32'h1234_0000 + i);
      access(0, 16'h1000 + 16'h100 * 16'(i % 4), 0);
    end
    check_exports();
    $display("reset: core alone, 48 times, %0d accesses waited across it, %0d finished first", finished_after_reset,
             finished_before_reset);

    // Compare the pulse counts
    repeat (10) @(posedge core_clk);
    if (step_pulses != step_writes) begin
      fail($sformatf("%0d step pulses for %0d writes", step_pulses, step_writes));
    end
    for (int k = 0; k < 6; k++) begin
      if (clear_pulses[k] != clear_writes[k]) begin
        fail($sformatf("counter %0d: %0d clears for %0d writes", k, clear_pulses[k], clear_writes[k]));
      end
    end

    $display("checked %0d accesses", accesses);
    if (errors == 0 && accesses > 900) begin
      $display("PASS gc_apb_tb");
    end else begin
      $display("FAIL gc_apb_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
