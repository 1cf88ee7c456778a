// APB register port

module gc_apb (
  // Register port clock and reset
  input  logic                   pclk,
  input  logic                   presetn,

  // APB slave
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [15:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Core clock and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   core_rst,

  // Top registers
  output logic                   readout_enable,
  output logic [3:0]             fft_size_log2,
  output logic [15:0]            round_period,
  output logic [1:0][11:0]       part_first_bin,
  output logic [1:0][8:0]        part_num_prb,
  output logic [31:0]            carrier_step,
  output logic                   carrier_step_write,
  input  logic                   phasor_busy,
  input  logic [5:0][31:0]       counter_value,
  output logic [5:0]             counter_clear,

  // Lane register buses
  input  logic [1:0]             reg_apply,
  output logic [gc_pkg::LANES-1:0]       lane_reg_valid,
  output logic [gc_pkg::LANES-1:0]       lane_reg_write,
  output logic [gc_pkg::LANES-1:0][7:0]  lane_reg_address,
  output logic [gc_pkg::LANES-1:0][31:0] lane_reg_write_data,
  output logic [gc_pkg::LANES-1:0][1:0]  lane_reg_apply,
  input  logic [gc_pkg::LANES-1:0][31:0] lane_reg_read_data,
  input  logic [gc_pkg::LANES-1:0]       lane_reg_ready
);

  localparam int APPLY_STAGES = 2;
  localparam int LANE_REGISTERS = 26;
  localparam logic [31:0] ID_VALUE = 32'h4743_0001;

  // Top register word indices
  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CONTROL = 5'd1;
  localparam logic [4:0] INDEX_FFT_SIZE = 5'd2;
  localparam logic [4:0] INDEX_ROUND_PERIOD = 5'd3;
  localparam logic [4:0] INDEX_PART0_FIRST_BIN = 5'd4;
  localparam logic [4:0] INDEX_PART0_NUM_PRB = 5'd5;
  localparam logic [4:0] INDEX_PART1_FIRST_BIN = 5'd6;
  localparam logic [4:0] INDEX_PART1_NUM_PRB = 5'd7;
  localparam logic [4:0] INDEX_CARRIER_STEP = 5'd8;
  localparam logic [4:0] INDEX_PHASOR_STATUS = 5'd9;
  localparam logic [4:0] INDEX_FIRST_COUNTER = 5'd12;
  localparam logic [4:0] INDEX_LAST_COUNTER = 5'd17;

  // Reset values
  localparam logic [3:0] FFT_SIZE_RESET = 4'd12;
  localparam logic [15:0] ROUND_PERIOD_RESET = 16'd1644;

  logic apb_rst_n;
  logic apb_core_rst_n;
  logic apb_rst;

  // Synchronize both resets to pclk
  // The core reset is taken from its pin, so this side is already in reset when the core side is reset.
  gc_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  gc_reset_sync u_apb_core_reset_sync (
    .clk       (pclk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (apb_core_rst_n)
  );

  assign apb_rst = !apb_rst_n || !apb_core_rst_n;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_LOAD,
    APB_WAIT,
    APB_RELEASE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        acknowledge_apb;
  logic [15:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_write_data;
  logic [31:0] response_data;
  logic        response_error;

  // Hold the access while the request crosses
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && apb_psel && apb_penable) begin
      hold_address <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_write_data <= apb_pwdata;
    end
  end

  // Raise the request one cycle after the hold, answer on the acknowledge
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && apb_penable) begin
            apb_state <= APB_LOAD;
          end
        end
        APB_LOAD: begin
          request <= 1'b1;
          apb_state <= APB_WAIT;
        end
        APB_WAIT: begin
          if (acknowledge_apb) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
            apb_state <= APB_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_apb) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  logic core_apb_rst_n;
  logic crossing_rst;
  logic request_core;
  logic acknowledge;

  // Hold the crossing's core side while the register port is in reset; the registers keep their values
  gc_reset_sync u_core_apb_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (presetn),
    .rst_n_out (core_apb_rst_n)
  );

  assign crossing_rst = core_rst || !core_apb_rst_n;

  // Synchronize request and acknowledge
  gc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (core_clk),
    .rst (crossing_rst),
    .d   (request),
    .q   (request_core)
  );

  gc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_EXECUTE,
    CORE_LANE,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_write_data;
  logic [4:0]  register_index;
  logic        top_hit;
  logic        lane_hit;
  logic [1:0]  access_lane;
  logic        lane_outstanding;
  logic [31:0] read_value;
  logic [2:0]  counter_index;

  logic                   issue_valid;
  logic [1:0]             issue_lane;
  logic                   issue_write;
  logic [7:0]             issue_address;
  logic [31:0]            issue_write_data;
  logic                   returned_ready;
  logic [31:0]            returned_data;

  logic [5:0][31:0] counter_copy;
  logic             phasor_busy_copy;

  // Copy the far status inputs
  always_ff @(posedge core_clk) begin
    counter_copy <= counter_value;
    phasor_busy_copy <= phasor_busy;
  end

  // Select the top register
  always_comb begin
    read_value = '0;
    case (register_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CONTROL: read_value = {31'b0, readout_enable};
      INDEX_FFT_SIZE: read_value = {28'b0, fft_size_log2};
      INDEX_ROUND_PERIOD: read_value = {16'b0, round_period};
      INDEX_PART0_FIRST_BIN: read_value = {20'b0, part_first_bin[0]};
      INDEX_PART0_NUM_PRB: read_value = {23'b0, part_num_prb[0]};
      INDEX_PART1_FIRST_BIN: read_value = {20'b0, part_first_bin[1]};
      INDEX_PART1_NUM_PRB: read_value = {23'b0, part_num_prb[1]};
      INDEX_CARRIER_STEP: read_value = carrier_step;
      INDEX_PHASOR_STATUS: read_value = {31'b0, phasor_busy_copy};
      default: begin
        if (register_index >= INDEX_FIRST_COUNTER && register_index <= INDEX_LAST_COUNTER) begin
          read_value = counter_copy[counter_index];
        end
      end
    endcase
  end

  // Track a lane access until its answer returns
  // Only the core reset clears it, so no access can overtake an answer still on its way back.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_outstanding <= 1'b0;
    end else if (core_state == CORE_EXECUTE && lane_hit) begin
      lane_outstanding <= 1'b1;
    end else if (returned_ready) begin
      lane_outstanding <= 1'b0;
    end
  end

  // Take the held access once the request is seen
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_core) begin
      access_address <= hold_address;
      access_write <= hold_write;
      access_write_data <= hold_write_data;
    end
  end

  // Decode the byte address
  always_ff @(posedge core_clk) begin
    register_index <= access_address[6:2];
    counter_index <= 3'(access_address[6:2] - INDEX_FIRST_COUNTER);
    access_lane <= access_address[9:8];
    top_hit <= 1'b0;
    lane_hit <= 1'b0;
    if (access_address[1:0] == 2'b00) begin
      if (access_address[15:7] == 9'b0) begin
        top_hit <= access_address[6:2] <= INDEX_PHASOR_STATUS
                   || (access_address[6:2] >= INDEX_FIRST_COUNTER && access_address[6:2] <= INDEX_LAST_COUNTER);
      end
      if (access_address[15:10] == 6'b000100) begin
        lane_hit <= access_address[7:2] < 6'(LANE_REGISTERS);
      end
    end
  end

  // Sequence one access at a time
  always_ff @(posedge core_clk) begin
    if (crossing_rst) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_core && !lane_outstanding) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          core_state <= CORE_EXECUTE;
        end
        CORE_EXECUTE: begin
          if (lane_hit) begin
            core_state <= CORE_LANE;
          end else begin
            acknowledge <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        CORE_LANE: begin
          if (returned_ready) begin
            acknowledge <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_core) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Load the answer for the register port
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_EXECUTE && !lane_hit) begin
      response_data <= access_write || !top_hit ? 32'b0 : read_value;
      response_error <= !top_hit;
    end else if (core_state == CORE_LANE && returned_ready) begin
      response_data <= access_write ? 32'b0 : returned_data;
      response_error <= 1'b0;
    end
  end

  // Write the top registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      readout_enable <= 1'b0;
      fft_size_log2 <= FFT_SIZE_RESET;
      round_period <= ROUND_PERIOD_RESET;
      part_first_bin <= '0;
      part_num_prb <= '0;
      carrier_step <= '0;
      carrier_step_write <= 1'b0;
      counter_clear <= '0;
    end else begin
      carrier_step_write <= 1'b0;
      counter_clear <= '0;
      if (core_state == CORE_EXECUTE && top_hit && access_write) begin
        case (register_index)
          INDEX_CONTROL: readout_enable <= access_write_data[0];
          INDEX_FFT_SIZE: fft_size_log2 <= access_write_data[3:0];
          INDEX_ROUND_PERIOD: round_period <= access_write_data[15:0];
          INDEX_PART0_FIRST_BIN: part_first_bin[0] <= access_write_data[11:0];
          INDEX_PART0_NUM_PRB: part_num_prb[0] <= access_write_data[8:0];
          INDEX_PART1_FIRST_BIN: part_first_bin[1] <= access_write_data[11:0];
          INDEX_PART1_NUM_PRB: part_num_prb[1] <= access_write_data[8:0];
          INDEX_CARRIER_STEP: begin
            carrier_step <= access_write_data;
            carrier_step_write <= 1'b1;
          end
          default: begin
            if (register_index >= INDEX_FIRST_COUNTER) begin
              counter_clear[counter_index] <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Issue a lane access
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= core_state == CORE_EXECUTE && lane_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_EXECUTE) begin
      issue_lane <= access_lane;
      issue_write <= access_write;
      issue_address <= {2'b00, access_address[7:2]};
      issue_write_data <= access_write_data;
    end
  end

  // Carry the requests east along the strip, one stage for each lane
  // Lane l takes its request from stage l through a tap register of its own, so the wire from the chain to the lane
  // has two stages. The core state machine waits for the answer, so the lanes' latencies may differ.
  localparam int LANES = gc_pkg::LANES;

  logic [LANES-1:0]            request_valid;
  logic [LANES-1:0][1:0]       request_lane;
  logic [LANES-1:0]            request_write;
  logic [LANES-1:0][7:0]       request_address;
  logic [LANES-1:0][31:0]      request_write_data;
  logic [LANES-1:0]            tap_valid;
  logic [LANES-1:0]            tap_write;
  logic [LANES-1:0][7:0]       tap_address;
  logic [LANES-1:0][31:0]      tap_write_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_valid <= '0;
    end else begin
      request_valid[0] <= issue_valid;
      for (int lane = 1; lane < LANES; lane++) begin
        request_valid[lane] <= request_valid[lane-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    request_lane[0] <= issue_lane;
    request_write[0] <= issue_write;
    request_address[0] <= issue_address;
    request_write_data[0] <= issue_write_data;
    for (int lane = 1; lane < LANES; lane++) begin
      request_lane[lane] <= request_lane[lane-1];
      request_write[lane] <= request_write[lane-1];
      request_address[lane] <= request_address[lane-1];
      request_write_data[lane] <= request_write_data[lane-1];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_rst) begin
        tap_valid[lane] <= 1'b0;
      end else begin
        tap_valid[lane] <= request_valid[lane] && request_lane[lane] == 2'(lane);
      end
      tap_write[lane] <= request_write[lane];
      tap_address[lane] <= request_address[lane];
      tap_write_data[lane] <= request_write_data[lane];
    end
  end

  assign lane_reg_valid = tap_valid;
  assign lane_reg_write = tap_write;
  assign lane_reg_address = tap_address;
  assign lane_reg_write_data = tap_write_data;

  // Send the map stage and activate to every lane through two stages
  for (genvar lane = 0; lane < LANES; lane++) begin : g_apply
    gc_control_pipe #(
      .WIDTH  (2),
      .STAGES (APPLY_STAGES)
    ) u_apply (
      .clk (core_clk),
      .rst (core_rst),
      .d   (reg_apply),
      .q   (lane_reg_apply[lane])
    );
  end

  // Carry the answers west, merged by OR at each lane's stage after a tap register
  // Only the lane with the open access answers, and each lane's data is zeroed outside its ready cycle.
  logic [LANES-1:0]       answer_tap_ready;
  logic [LANES-1:0][31:0] answer_tap_data;
  logic [LANES-1:0]       answer_ready;
  logic [LANES-1:0][31:0] answer_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      answer_tap_ready <= '0;
      answer_ready <= '0;
    end else begin
      answer_tap_ready <= lane_reg_ready;
      for (int lane = 0; lane < LANES; lane++) begin
        answer_ready[lane] <= (lane < LANES - 1 && answer_ready[(lane + 1) % LANES]) || answer_tap_ready[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      answer_tap_data[lane] <= lane_reg_ready[lane] ? lane_reg_read_data[lane] : 32'b0;
      answer_data[lane] <= (lane < LANES - 1 ? answer_data[(lane + 1) % LANES] : 32'b0) | answer_tap_data[lane];
    end
  end

  assign returned_ready = answer_ready[0];
  assign returned_data = answer_data[0];

endmodule
