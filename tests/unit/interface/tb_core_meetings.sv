// ============================================================================
// tb_core_meetings.sv: core-domain requests that meet in one cycle
// ============================================================================

`timescale 1ns/1ps

module tb_core_meetings;

  parameter int LANES = 4;

  localparam int  GROUP       = LANES / 4;
  localparam real HALF_PERIOD = 4.3475;
  localparam int  TIMEOUT     = 400;

  localparam logic [6:0] CTRL          = 7'h01;
  localparam logic [6:0] IRQ_FLAGS     = 7'h03;
  localparam logic [6:0] IRQ_ENABLE    = 7'h04;
  localparam logic [6:0] EDGE_SLOPE    = 7'h07;
  localparam logic [6:0] COEF_ADDR     = 7'h08;
  localparam logic [6:0] COEF_DATA     = 7'h09;
  localparam logic [6:0] FRAMES        = 7'h0A;
  localparam logic [6:0] UNDERRUNS     = 7'h0B;
  localparam logic [6:0] WINDOW_ERRORS = 7'h0C;
  localparam logic [6:0] LATENCY_MAX   = 7'h0D;
  localparam logic [6:0] LAST_POSITION = 7'h0E;
  localparam logic [6:0] MBIST_CTRL    = 7'h10;
  localparam logic [6:0] MBIST_STATUS  = 7'h11;

  localparam logic [31:0] HELD    = 32'h07;
  localparam logic [31:0] RUNNING = 32'h0D;
  localparam logic [31:0] IDLE    = 32'h05;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  // ==========================================================================
  // Inputs from the other clock domains
  // ==========================================================================

  logic        spi_request_read    = 1'b0;
  logic [6:0]  spi_request_address = '0;
  logic [31:0] spi_request_data    = '0;
  logic        spi_request_toggle  = 1'b0;
  logic        frame_toggle        = 1'b0;
  logic [95:0] frame_samples       = '0;
  logic [7:0]  frame_index         = '0;
  logic        request_toggle      = 1'b0;
  logic [26:0] request_word        = '0;
  logic        lock_mclk           = 1'b0;

  // ==========================================================================
  // Core domain, wired as in asrc_core
  // ==========================================================================

  logic [31:0]      spi_read_data;
  logic             tdm_srst;
  logic             core_srst;
  logic             mclk_srst;
  logic             rs_en;
  logic             fixed_ratio;
  logic             mute_force;
  logic [23:0]      ratio;
  logic [15:0]      loop_config;
  logic [11:0]      edge_slope;
  logic             coef_request;
  logic             coef_write;
  logic [11:0]      coef_address;
  logic [31:0]      coef_write_data;
  logic             coef_done;
  logic [31:0]      coef_read_data;
  logic             latency_clear;
  logic [15:0]      latency_max;
  logic [31:0]      frame_count;
  logic [31:0]      underrun_count;
  logic [31:0]      window_error_count;
  logic [25:0]      last_position;
  logic             underrun_event;
  logic             window_error_event;
  logic             mbist_start;
  logic             mbist_start_allowed;
  logic             mbist_busy;
  logic             mbist_done;
  logic             mbist_pass;
  logic             mbist_done_pulse;
  logic [7:0]       mbist_fail_map;
  logic             irq;
  logic [3:0]       hist_a_enable;
  logic [3:0]       hist_a_write;
  logic [3:0]       hist_a_read;
  logic [3:0][7:0]  hist_a_address;
  logic [3:0][31:0] hist_a_write_data;
  logic [3:0][31:0] hist_a_read_data;
  logic [3:0]       hist_b_enable;
  logic [3:0]       hist_b_read;
  logic [3:0][7:0]  hist_b_address;
  logic [3:0][31:0] hist_b_read_data;
  logic [7:0]       last_written_index;
  logic             history_valid;
  logic             history_busy;
  logic             history_read;
  logic [7:0]       history_address;
  logic [7:0]       history_address_second;
  logic             history_first;
  logic             history_last;
  logic             datapath_enable;
  logic             tap_valid;
  logic [6:0]       tap_index;
  logic [5:0]       frame_phase;
  logic [11:0]      frame_fraction;
  logic             results_valid;
  logic             frame_check;
  logic             zero_write;
  logic             frame_window_error;
  logic             frame_slot;
  logic [19:0]      coefficient_first;
  logic [19:0]      coefficient_second;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0]       bank_read;
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_mask;
  logic [3:0][63:0] bank_read_data;
  logic             result_toggle;
  logic [1:0][95:0] result_samples;
  logic [1:0]       result_window_error;
  logic [15:0]      mbist_bus;
  logic [3:0]       coef_fail;
  logic [3:0]       hist_fail;

  logic [LANES-1:0]       lane_sram_enable;
  logic [LANES-1:0]       lane_sram_read;
  logic [LANES-1:0][7:0]  lane_sram_address;
  logic [LANES-1:0][50:0] lane_sum;
  logic [LANES-1:0][50:0] lane_carry;
  logic [LANES-1:0][23:0] lane_result;
  logic [LANES-1:0]       lane_result_valid;
  logic [3:0][23:0]       channel_results;

  reg_bank u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .spi_request_read    (spi_request_read),
    .spi_request_address (spi_request_address),
    .spi_request_data    (spi_request_data),
    .spi_request_toggle  (spi_request_toggle),
    .spi_read_data       (spi_read_data),
    .tdm_srst            (tdm_srst),
    .core_srst           (core_srst),
    .mclk_srst           (mclk_srst),
    .rs_en               (rs_en),
    .fixed_ratio         (fixed_ratio),
    .mute_force          (mute_force),
    .ratio               (ratio),
    .loop_config         (loop_config),
    .edge_slope          (edge_slope),
    .coef_request        (coef_request),
    .coef_write          (coef_write),
    .coef_address        (coef_address),
    .coef_write_data     (coef_write_data),
    .coef_done           (coef_done),
    .coef_read_data      (coef_read_data),
    .latency_clear       (latency_clear),
    .latency_max         (latency_max),
    .frame_count         (frame_count),
    .underrun_count      (underrun_count),
    .window_error_count  (window_error_count),
    .last_position       (last_position),
    .underrun_event      (underrun_event),
    .window_error_event  (window_error_event),
    .lock_mclk           (lock_mclk),
    .mbist_start         (mbist_start),
    .mbist_start_allowed (mbist_start_allowed),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_pass          (mbist_pass),
    .mbist_done_pulse    (mbist_done_pulse),
    .mbist_fail_map      (mbist_fail_map),
    .irq                 (irq)
  );

  hist_writer #(.LANES(LANES)) u_hist_writer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .memory_test_active     (mbist_busy),
    .frame_toggle           (frame_toggle),
    .frame_samples          (frame_samples),
    .frame_index            (frame_index),
    .history_busy           (history_busy),
    .history_read           (history_read),
    .history_address_second (history_address_second),
    .sram_enable            (hist_a_enable),
    .sram_write             (hist_a_write),
    .sram_read              (hist_a_read),
    .sram_address           (hist_a_address),
    .sram_write_data        (hist_a_write_data),
    .last_written_index     (last_written_index),
    .history_valid          (history_valid)
  );

  frame_ctrl #(.LANES(LANES)) u_frame_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .soft_reset             (core_srst),
    .resampler_enable       (rs_en),
    .request_toggle         (request_toggle),
    .request_word           (request_word),
    .last_written_index     (last_written_index),
    .history_valid          (history_valid),
    .datapath_enable        (datapath_enable),
    .tap_valid              (tap_valid),
    .tap_index              (tap_index),
    .frame_phase            (frame_phase),
    .frame_fraction         (frame_fraction),
    .history_read           (history_read),
    .history_address        (history_address),
    .history_address_second (history_address_second),
    .history_first          (history_first),
    .history_last           (history_last),
    .history_busy           (history_busy),
    .results_valid          (results_valid),
    .frame_check            (frame_check),
    .zero_write             (zero_write),
    .frame_window_error     (frame_window_error),
    .frame_slot             (frame_slot),
    .latency_clear          (latency_clear),
    .latency_max            (latency_max),
    .frame_count            (frame_count),
    .underrun_count         (underrun_count),
    .window_error_count     (window_error_count),
    .last_position          (last_position),
    .underrun_event         (underrun_event),
    .window_error_event     (window_error_event)
  );

  coef_engine #(.LANES(LANES)) u_coef_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .soft_reset         (core_srst),
    .scan_en            (1'b0),
    .datapath_enable    (datapath_enable),
    .resampler_enable   (rs_en),
    .memory_test_active (mbist_busy),
    .edge_slope         (edge_slope),
    .tap_valid          (tap_valid),
    .tap_index          (tap_index),
    .frame_phase        (frame_phase),
    .frame_fraction     (frame_fraction),
    .coefficient_first  (coefficient_first),
    .coefficient_second (coefficient_second),
    .coef_request       (coef_request),
    .coef_write         (coef_write),
    .coef_address       (coef_address),
    .coef_write_data    (coef_write_data),
    .coef_done          (coef_done),
    .coef_read_data     (coef_read_data),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_read          (bank_read),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_mask          (bank_mask),
    .bank_read_data     (bank_read_data)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    localparam int CHANNEL = n / GROUP;
    localparam bit SECOND  = GROUP == 2 && n % 2 == 1;
    localparam bit FIRST   = GROUP == 2 && n % 2 == 0;

    mac_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .soft_reset        (core_srst),
      .scan_en           (1'b0),
      .datapath_enable   (datapath_enable),
      .history_read      (history_read),
      .history_address   (history_address),
      .history_first     (history_first),
      .history_last      (history_last),
      .sram_enable       (lane_sram_enable[n]),
      .sram_read         (lane_sram_read[n]),
      .sram_address      (lane_sram_address[n]),
      .sram_data         (SECOND ? hist_a_read_data[CHANNEL][23:0] : hist_b_read_data[CHANNEL][23:0]),
      .coefficient       (SECOND ? coefficient_second : coefficient_first),
      .partner_sum       (FIRST ? lane_sum[(n + 1) % LANES] : 51'd0),
      .partner_carry     (FIRST ? lane_carry[(n + 1) % LANES] : 51'd0),
      .accumulator_sum   (lane_sum[n]),
      .accumulator_carry (lane_carry[n]),
      .result            (lane_result[n]),
      .result_valid      (lane_result_valid[n])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign hist_b_enable[c]   = lane_sram_enable[c * GROUP];
    assign hist_b_read[c]     = lane_sram_read[c * GROUP];
    assign hist_b_address[c]  = lane_sram_address[c * GROUP];
    assign channel_results[c] = lane_result[c * GROUP];
  end

  assign results_valid = lane_result_valid[0];

  result_buffer u_result_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .results_valid       (results_valid),
    .channel_results     (channel_results),
    .frame_check         (frame_check),
    .zero_write          (zero_write),
    .frame_window_error  (frame_window_error),
    .frame_slot          (frame_slot),
    .result_toggle       (result_toggle),
    .result_samples      (result_samples),
    .result_window_error (result_window_error)
  );

  mbist_ctrl u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mbist_start),
    .start_allowed (mbist_start_allowed),
    .sram_fail     ({hist_fail, coef_fail}),
    .mbist_bus     (mbist_bus),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .done_pulse    (mbist_done_pulse),
    .fail_map      (mbist_fail_map)
  );

  for (genvar b = 0; b < 4; b++) begin : g_coef
    coef_sram u_coef (
      .clk        (clk),
      .rst_n      (rst_n),
      .men        (bank_enable[b]),
      .wen        (bank_write[b]),
      .ren        (bank_read[b]),
      .addr       (bank_address[b]),
      .din        (bank_write_data[b]),
      .bm         (bank_mask[b]),
      .dout_q     (bank_read_data[b]),
      .mbist_bus  (mbist_bus),
      .mbist_fail (coef_fail[b])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_hist
    hist_sram u_hist (
      .clk        (clk),
      .rst_n      (rst_n),
      .a_men      (hist_a_enable[c]),
      .a_wen      (hist_a_write[c]),
      .a_ren      (hist_a_read[c]),
      .a_addr     (hist_a_address[c]),
      .a_din      (hist_a_write_data[c]),
      .a_dout_q   (hist_a_read_data[c]),
      .b_men      (hist_b_enable[c]),
      .b_ren      (hist_b_read[c]),
      .b_addr     (hist_b_address[c]),
      .b_dout_q   (hist_b_read_data[c]),
      .mbist_bus  (mbist_bus),
      .mbist_fail (hist_fail[c])
    );
  end

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR: cycle %0d %s", cycle, message);
    end
  endtask

  // irq is the OR of the enabled flags one cycle later, in every cycle
  logic irq_expected = 1'b0;
  int   irq_wrong    = 0;

  always @(posedge clk) begin
    irq_expected <= rst_n && |(u_regs.irq_flags_q & u_regs.irq_enable_q);
  end

  always @(negedge clk) begin
    if (rst_n && irq !== irq_expected) begin
      irq_wrong++;
    end
  end

  // History port A writes and port B reads never meet on one address, and
  // with eight lanes a port A write never falls inside a frame.
  int port_meetings = 0;
  int busy_writes   = 0;

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (hist_a_enable[c] && hist_a_write[c] && hist_b_enable[c] && hist_a_address[c] == hist_b_address[c]) begin
        port_meetings++;
        $display("ERROR: cycle %0d channel %0d port A write meets a port B read at %0d", cycle, c,
                 hist_a_address[c]);
      end
    end
    if (LANES == 8 && hist_a_write != '0 && (history_read || hist_a_read != '0)) begin
      busy_writes++;
    end
  end

  // A coefficient bank register never carries a write in a cycle after a
  // tap was issued.
  int bank_meetings = 0;
  logic tap_valid_q = 1'b0;

  always @(posedge clk) begin
    tap_valid_q <= tap_valid;
  end

  always @(negedge clk) begin
    if (bank_write != '0 && tap_valid_q) begin
      bank_meetings++;
    end
  end

  // Result writes, as the MCLK side would see them
  int   result_count = 0;
  logic result_slot;

  always @(posedge clk) begin
    if (rst_n && (results_valid || zero_write)) begin
      result_count++;
      result_slot = frame_slot;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Every task runs from a falling edge. A toggle flipped at the falling
  // edge of cycle n reaches its synchronizer output at the rising edge that
  // starts cycle n + 2.
  task automatic at_cycle(input int target);
    if (cycle > target) begin
      errors++;
      $display("ERROR: cycle %0d is past the scheduled cycle %0d", cycle, target);
    end
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic spi_flip(input logic read, input logic [6:0] address, input logic [31:0] data);
    spi_request_read    = read;
    spi_request_address = address;
    spi_request_data    = data;
    spi_request_toggle  = ~spi_request_toggle;
  endtask

  // A register access event falls in cycle event_cycle.
  task automatic spi_at(input int event_cycle, input logic read, input logic [6:0] address,
                        input logic [31:0] data);
    at_cycle(event_cycle - 2);
    spi_flip(read, address, data);
  endtask

  task automatic settle();
    cycles(4);
    while (u_regs.coef_pending_q) begin
      @(negedge clk);
    end
    cycles(2);
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [31:0] data);
    spi_flip(1'b0, address, data);
    settle();
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [31:0] data);
    spi_flip(1'b1, address, '0);
    settle();
    data = spi_read_data;
  endtask

  task automatic coef_store(input logic [11:0] entry, input logic [31:0] word);
    write_reg(COEF_ADDR, 32'(entry));
    write_reg(COEF_DATA, word);
  endtask

  task automatic coef_load(input logic [11:0] entry, output logic [31:0] word);
    write_reg(COEF_ADDR, 32'(entry));
    read_reg(COEF_DATA, word);
  endtask

  logic [7:0] next_index = '0;

  function automatic logic [95:0] samples_of(input logic [7:0] index);
    logic [95:0] samples;
    for (int c = 0; c < 4; c++) begin
      samples[24*c +: 24] = 24'((32'(index) * 32'h9E3779B1 + 32'(c) * 32'h7F4A7C15) >> 9);
    end
    return samples;
  endfunction

  task automatic tdm_flip();
    frame_index   = next_index;
    frame_samples = samples_of(next_index);
    frame_toggle  = ~frame_toggle;
    next_index++;
  endtask

  task automatic tdm_frame();
    tdm_flip();
    cycles(8);
  endtask

  function automatic logic [26:0] word_at(input int lag, input logic [5:0] phase, input logic [11:0] fraction,
                                          input bit underrun);
    return {underrun, 8'(int'(last_written_index) - lag), phase, fraction};
  endfunction

  // The frame's result lands in slot request_toggle.
  task automatic request_flip(input logic [26:0] word);
    request_word   = word;
    request_toggle = ~request_toggle;
  endtask

  // Waits for the next result write, if any, after the call.
  task automatic await_result(input int count_before, output bit answered, output logic [95:0] samples,
                              output logic window_error);
    int waited;
    waited = 0;
    while (result_count == count_before && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    answered = result_count != count_before;
    samples = result_samples[result_slot];
    window_error = result_window_error[result_slot];
    cycles(20);
  endtask

  task automatic frame(input logic [26:0] word, output bit answered, output logic [95:0] samples);
    int results_before;
    logic window_error;
    results_before = result_count;
    request_flip(word);
    await_result(results_before, answered, samples, window_error);
  endtask

  // ==========================================================================
  // Cycles of internal events after a request flip
  // ==========================================================================

  int check_offset;
  int result_offset;
  int frames_offset;

  task automatic probe_frame(input logic [26:0] word);
    int base;
    int found_check;
    int found_result;
    int found_frames;
    logic [31:0] frames;
    base = cycle;
    frames = frame_count;
    found_check = -1;
    found_result = -1;
    found_frames = -1;
    request_flip(word);
    for (int k = 0; k < TIMEOUT; k++) begin
      @(negedge clk);
      if (frame_check && found_check < 0) begin
        found_check = cycle - base;
      end
      if (results_valid && found_result < 0) begin
        found_result = cycle - base;
      end
      if (frame_count != frames && found_frames < 0) begin
        found_frames = cycle - base;
      end
    end
    check_offset = found_check;
    result_offset = found_result;
    frames_offset = found_frames;
    $display("probe: window check %0d, result %0d, FRAMES visible %0d cycles after the request flip",
             check_offset, result_offset, frames_offset);
    check(check_offset > 0 && result_offset > check_offset && frames_offset > result_offset, "probe of a frame");
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  localparam logic [5:0]  PHASE      = 6'd5;
  localparam logic [11:0] FRACTION   = 12'd1000;
  localparam logic [11:0] LATE_ENTRY = 12'd505;

  logic [95:0] reference;

  // CTRL.rs_en written in the cycles around the window check. The check
  // uses the value before the write takes effect, and the frame is either
  // computed and counted or answered with zeros, never a mix.
  task automatic rs_en_against_check();
    bit answered;
    logic [95:0] samples;
    logic [31:0] frames;
    logic [31:0] window_errors;
    int base;
    int results_before;
    logic window_error;
    bit computed;

    for (int direction = 0; direction < 2; direction++) begin
      for (int d = -3; d <= 3; d++) begin
        write_reg(CTRL, direction == 0 ? RUNNING : IDLE);
        frames = frame_count;
        window_errors = window_error_count;
        results_before = result_count;
        base = cycle + 8;
        fork
          begin
            at_cycle(base);
            request_flip(word_at(64, PHASE, FRACTION, 1'b0));
          end
          spi_at(base + check_offset + d, 1'b0, CTRL, direction == 0 ? IDLE : RUNNING);
        join
        await_result(results_before, answered, samples, window_error);
        computed = frame_count == frames + 1;
        check(answered && !window_error && window_error_count == window_errors,
              $sformatf("rs_en %0d to %0d written %0d cycles from the window check: answered %b, window error %b",
                        direction, 1 - direction, d, answered, window_error));
        check(computed == (direction == 0 ? d >= 0 : d < 0),
              $sformatf("rs_en %0d to %0d written %0d cycles from the window check: frame computed %b", direction,
                        1 - direction, d, computed));
        check(computed ? samples === reference : samples === '0,
              $sformatf("rs_en switched %0d cycles from the window check: result %h", d, samples));
      end
    end
  endtask

  // LATENCY_MAX written in the cycles around a frame's result. The clear
  // acts in the cycle after the write is carried out, and a frame that
  // completes in that cycle or later is kept.
  task automatic latency_against_result();
    bit answered;
    logic [95:0] samples;
    logic [31:0] value;
    logic [15:0] latency;
    int base;

    latency = latency_max;
    for (int d = -3; d <= 3; d++) begin
      base = cycle + 8;
      fork
        begin
          at_cycle(base);
          request_flip(word_at(64, PHASE, FRACTION, 1'b0));
        end
        spi_at(base + result_offset - 1 - d, 1'b0, LATENCY_MAX, '1);
      join
      cycles(TIMEOUT);
      read_reg(LATENCY_MAX, value);
      check(value == (d >= 0 ? 32'(latency) : 32'h0),
            $sformatf("LATENCY_MAX cleared %0d cycles before the result: %0d, expected %0d", d, value,
                      d >= 0 ? latency : 0));
    end
  endtask

  // A register read in the cycles around a change of its value gives the
  // old or the new value, whole, the new one when it is visible in the
  // cycle the read is carried out.
  task automatic reads_against_counts();
    logic [6:0] addresses [5] = '{FRAMES, LATENCY_MAX, LAST_POSITION, UNDERRUNS, WINDOW_ERRORS};
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [26:0] word;
    int offset;
    int base;

    foreach (addresses[a]) begin
      for (int d = -3; d <= 3; d++) begin
        word = word_at(addresses[a] == WINDOW_ERRORS ? 200 : 64, PHASE, FRACTION + 12'(d + 4 * a),
                       addresses[a] == UNDERRUNS);
        if (addresses[a] == LATENCY_MAX) begin
          write_reg(LATENCY_MAX, '0);
        end
        read_reg(addresses[a], old_value);
        case (addresses[a])
          FRAMES:        offset = frames_offset;
          LATENCY_MAX:   offset = result_offset + 1;
          LAST_POSITION: offset = check_offset;
          default:       offset = check_offset + 1;
        endcase
        base = cycle + 8;
        fork
          begin
            at_cycle(base);
            request_flip(word);
          end
          spi_at(base + offset + d, 1'b1, addresses[a], '0);
        join
        cycles(8);
        value = spi_read_data;
        cycles(TIMEOUT);
        read_reg(addresses[a], new_value);
        check(old_value != new_value, $sformatf("address 0x%02h did not change in the frame", addresses[a]));
        check(value === (d >= 0 ? new_value : old_value),
              $sformatf("address 0x%02h read %0d cycles from its change: 0x%08h, old 0x%08h, new 0x%08h",
                        addresses[a], d, value, old_value, new_value));
      end
    end
  endtask

  // IRQ_FLAGS written with ones in the cycles around an event. A flag set in
  // the cycle of the clear, or later, stays set.
  task automatic clear_against_event(input int flag, input int set_cycle, input int d);
    logic [31:0] flags;
    spi_at(set_cycle + d, 1'b0, IRQ_FLAGS, '1);
    cycles(6);
    read_reg(IRQ_FLAGS, flags);
    check(flags[flag] == (d <= 0),
          $sformatf("IRQ_FLAGS bit %0d cleared %0d cycles after its event: %b", flag, d, flags[flag]));
    write_reg(IRQ_FLAGS, '1);
  endtask

  task automatic clears_against_events();
    int base;
    int set_offset;
    logic [26:0] word;

    write_reg(IRQ_ENABLE, 32'hF);
    for (int flag = 0; flag < 3; flag++) begin
      // the event's cycle after a flip in cycle base
      base = cycle;
      set_offset = -1;
      word = word_at(flag == 1 ? 200 : 64, PHASE, FRACTION, flag == 0);
      if (flag == 2) begin
        lock_mclk = 1'b1;
        cycles(8);
        base = cycle;
        lock_mclk = 1'b0;
      end else begin
        request_flip(word);
      end
      for (int k = 0; k < TIMEOUT && set_offset < 0; k++) begin
        @(negedge clk);
        if (u_regs.irq_set[flag]) begin
          set_offset = cycle - base;
        end
      end
      check(set_offset > 0, $sformatf("IRQ_FLAGS bit %0d has no event", flag));
      cycles(TIMEOUT);
      write_reg(IRQ_FLAGS, '1);

      for (int d = -3; d <= 3; d++) begin
        if (flag == 2) begin
          lock_mclk = 1'b1;
          cycles(8);
        end
        base = cycle + 8;
        fork
          begin
            at_cycle(base);
            if (flag == 2) begin
              lock_mclk = 1'b0;
            end else begin
              request_flip(word);
            end
          end
          clear_against_event(flag, base + set_offset, d);
        join
        cycles(TIMEOUT);
        write_reg(IRQ_FLAGS, '1);
      end
    end
    write_reg(IRQ_ENABLE, '0);
  endtask

  // A COEF_DATA access that arrives while a frame reads the coefficient
  // SRAMs, after rs_en was cleared, waits for the end of the frame. The
  // frame keeps the old entry, and the access is then carried out whole.
  task automatic access_against_frame();
    bit answered;
    logic [95:0] samples;
    logic [95:0] changed;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    logic [31:0] address;
    logic window_error;
    int results_before;
    int base;

    write_reg(CTRL, IDLE);
    coef_load(LATE_ENTRY, old_word);
    new_word = old_word ^ 32'h0804_0000;

    // new word at the entry read by tap 120
    coef_store(LATE_ENTRY, new_word);
    write_reg(CTRL, RUNNING);
    frame(word_at(64, PHASE, FRACTION, 1'b0), answered, changed);
    check(answered && changed !== reference, "a new word at the late entry did not change the frame's result");
    write_reg(CTRL, IDLE);
    coef_store(LATE_ENTRY, old_word);

    for (int d = 3; d <= 138; d += 5) begin
      write_reg(CTRL, RUNNING);
      write_reg(COEF_ADDR, 32'(LATE_ENTRY));
      results_before = result_count;
      base = cycle + 8;
      fork
        begin
          at_cycle(base);
          request_flip(word_at(64, PHASE, FRACTION, 1'b0));
        end
        begin
          spi_at(base + check_offset, 1'b0, CTRL, IDLE);
          spi_at(base + check_offset + d, 1'b0, COEF_DATA, new_word);
        end
      join
      await_result(results_before, answered, samples, window_error);
      settle();
      check(answered && samples === reference,
            $sformatf("COEF_DATA write %0d cycles after the window check changed the frame's result", d));
      read_reg(COEF_ADDR, address);
      check(address == 32'(LATE_ENTRY) + 1, $sformatf("COEF_ADDR 0x%03h after a write that met a frame", address));
      coef_load(LATE_ENTRY, value);
      check(value === new_word, $sformatf("entry %0d reads 0x%08h after a write that met a frame", LATE_ENTRY,
                                          value));
      coef_store(LATE_ENTRY, old_word);
    end
  endtask

  // COEF_DATA read at the earliest point the SPI timing allows after the
  // CTRL write that cleared rs_en. The request edge follows edge 40 of the
  // write by 900 ns, which is at least 103 core cycles between the two
  // events. The read returns the entry and its data is ready within 31 core
  // cycles of the event.
  localparam int READ_AFTER_CTRL = 103;
  localparam int READ_LATENCY    = 31;

  int worst_read_latency = 0;

  task automatic read_against_frame();
    bit answered;
    logic [95:0] samples;
    logic [31:0] old_word;
    logic [31:0] value;
    logic window_error;
    int results_before;
    int base;
    int read_cycle;
    int ready;

    write_reg(CTRL, IDLE);
    coef_load(LATE_ENTRY, old_word);
    for (int j = 0; j <= 4; j += 2) begin
      for (int m = 0; m <= 28; m += 2) begin
        write_reg(CTRL, RUNNING);
        write_reg(COEF_ADDR, 32'(LATE_ENTRY));
        read_reg(CTRL, value);
        results_before = result_count;
        base = cycle + 8;
        read_cycle = base + check_offset + j + READ_AFTER_CTRL + m;
        fork
          begin
            at_cycle(base);
            request_flip(word_at(64, PHASE, FRACTION, 1'b0));
          end
          begin
            spi_at(base + check_offset + j, 1'b0, CTRL, IDLE);
            spi_at(read_cycle, 1'b1, COEF_DATA, '0);
            ready = -1;
            for (int k = 0; k < TIMEOUT && ready < 0; k++) begin
              @(negedge clk);
              if (spi_read_data === old_word) begin
                ready = cycle - read_cycle;
              end
            end
          end
        join
        await_result(results_before, answered, samples, window_error);
        check(ready > 0 && ready <= READ_LATENCY,
              $sformatf("COEF_DATA read %0d cycles after the CTRL write: data after %0d cycles", READ_AFTER_CTRL + m,
                        ready));
        worst_read_latency = ready > worst_read_latency ? ready : worst_read_latency;
        read_reg(COEF_ADDR, value);
        check(value == 32'(LATE_ENTRY) + 1, $sformatf("COEF_ADDR 0x%03h after a read that met a frame", value));
        check(answered && samples === reference, "a COEF_DATA read changed the frame's result");
      end
    end
    $display("COEF_DATA read at the SPI's shortest spacing after rs_en was cleared: data within %0d core cycles",
             worst_read_latency);
  endtask

  // EDGE_SLOPE written at points swept through a frame that reads the edge
  // entry (phase 63, tap 127). The frame takes the old or the new slope,
  // whole, and no other result.
  task automatic slope_against_frame();
    bit answered;
    logic [95:0] samples;
    logic [95:0] old_result;
    logic [95:0] new_result;
    logic [26:0] word;
    logic window_error;
    int results_before;
    int base;
    int old_seen;
    int new_seen;
    int order_wrong;

    write_reg(CTRL, RUNNING);
    word = word_at(64, 6'd63, FRACTION, 1'b0);
    write_reg(EDGE_SLOPE, 32'h123);
    frame(word, answered, old_result);
    write_reg(EDGE_SLOPE, 32'hE45);
    frame(word, answered, new_result);
    check(old_result !== new_result, "EDGE_SLOPE does not change the result at phase 63");
    old_seen = 0;
    new_seen = 0;
    order_wrong = 0;
    for (int d = -4; d <= 144; d += 4) begin
      write_reg(EDGE_SLOPE, 32'h123);
      results_before = result_count;
      base = cycle + 8;
      fork
        begin
          at_cycle(base);
          request_flip(word);
        end
        spi_at(base + check_offset + d, 1'b0, EDGE_SLOPE, 32'hE45);
      join
      await_result(results_before, answered, samples, window_error);
      check(samples === old_result || samples === new_result,
            $sformatf("EDGE_SLOPE written %0d cycles after the window check: result %h is neither slope's", d,
                      samples));
      order_wrong += samples === new_result && old_seen > 0;
      old_seen += samples === old_result;
      new_seen += samples === new_result;
    end
    $display("EDGE_SLOPE written during a phase-63 frame: %0d frames took the new slope, %0d the old", new_seen,
             old_seen);
    check(old_seen > 0 && new_seen > 0 && order_wrong == 0, "EDGE_SLOPE writes did not split into new, then old");
  endtask

  // A TDM frame written into port A in each cycle of a frame at the edges of
  // the window. The port monitor above flags any meeting, and the frame's
  // result must not change.
  task automatic writes_against_frame();
    int lags [2] = '{8, 119};
    bit answered;
    logic [95:0] samples;
    logic [95:0] expected;
    logic [26:0] word;
    logic window_error;
    int results_before;
    int base;

    write_reg(CTRL, RUNNING);
    foreach (lags[l]) begin
      for (int d = 0; d <= 140; d += 2) begin
        word = word_at(lags[l], PHASE, FRACTION, 1'b0);
        frame(word, answered, expected);
        check(answered && expected !== '0, $sformatf("frame at lag %0d", lags[l]));
        results_before = result_count;
        base = cycle + 8;
        fork
          begin
            at_cycle(base);
            request_flip(word);
          end
          begin
            at_cycle(base + d);
            tdm_flip();
          end
        join
        await_result(results_before, answered, samples, window_error);
        check(answered && !window_error && samples === expected,
              $sformatf("TDM frame %0d cycles into a frame at lag %0d changed its result", d, lags[l]));
      end
    end
  endtask

  // core_srst released in the cycles around the arrival of a request. The
  // request is taken if its synchronized toggle changes in the first cycle
  // after the release or later, and never if it changes while the reset
  // is held.
  task automatic release_against_request();
    bit answered;
    logic [95:0] samples;
    logic [95:0] expected;
    logic [26:0] word;
    logic window_error;
    int results_before;
    int base;

    write_reg(CTRL, RUNNING);
    word = word_at(64, PHASE, FRACTION, 1'b0);
    frame(word, answered, expected);
    for (int d = -3; d <= 3; d++) begin
      write_reg(CTRL, RUNNING | 32'h2);
      results_before = result_count;
      base = cycle + 8;
      fork
        begin
          at_cycle(base);
          request_flip(word);
        end
        spi_at(base + 2 + d - 1, 1'b0, CTRL, RUNNING);
      join
      await_result(results_before, answered, samples, window_error);
      check(answered == (d <= 0),
            $sformatf("core_srst released %0d cycles before the request arrived: answered %b", -d, answered));
      check(!answered || samples === expected, "a request taken at the core_srst release gave a wrong result");
      cycles(TIMEOUT);
    end
  endtask

  // core_srst set at points swept through a frame. A frame cut by the reset
  // gives no result and is not counted, and a frame that gives its result
  // is counted in FRAMES.
  task automatic reset_against_frame();
    bit answered;
    logic [95:0] samples;
    logic [95:0] expected;
    logic [26:0] word;
    logic [31:0] frames;
    logic window_error;
    int results_before;
    int base;
    int cut;
    int delivered;

    write_reg(CTRL, RUNNING);
    word = word_at(64, PHASE, FRACTION, 1'b0);
    frame(word, answered, expected);
    cut = 0;
    delivered = 0;
    for (int d = -2; d <= result_offset + 2; d++) begin
      if (d > 8 && d < result_offset - 8 && d % 16 != 0) begin
        continue;
      end
      write_reg(CTRL, RUNNING);
      frames = frame_count;
      results_before = result_count;
      base = cycle + 8;
      fork
        begin
          at_cycle(base);
          request_flip(word);
        end
        spi_at(base + d - 1, 1'b0, CTRL, RUNNING | 32'h2);
      join
      await_result(results_before, answered, samples, window_error);
      cut += !answered;
      delivered += answered;
      check(!answered || samples === expected,
            $sformatf("core_srst %0d cycles after the request flip: a result was written, %h", d, samples));
      check(frame_count == frames + 32'(answered),
            $sformatf("core_srst %0d cycles after the request flip: answered %b, FRAMES grew by %0d", d, answered,
                      frame_count - frames));
    end
    $display("core_srst set through a frame: %0d frames cut, %0d delivered", cut, delivered);
    write_reg(CTRL, RUNNING);
  endtask

  // A COEF_DATA write in the cycles around the end of a march is dropped
  // while the march is busy and carried out after it, whole either way. TDM
  // frames that arrive during the march are written once it ends.
  task automatic access_against_march_end();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] address;
    logic [7:0] written;
    int base;
    int end_offset;
    bit carried;

    write_reg(CTRL, HELD);
    base = cycle;
    spi_flip(1'b0, MBIST_CTRL, 32'h1);
    end_offset = -1;
    for (int k = 0; k < 6000 && end_offset < 0; k++) begin
      @(negedge clk);
      if (k > 8 && !mbist_busy) begin
        end_offset = cycle - base;
      end
    end
    $display("probe: march ends %0d cycles after the MBIST_CTRL flip", end_offset);
    check(end_offset > 5132, "march end");

    for (int d = -3; d <= 3; d++) begin
      write_reg(COEF_ADDR, 32'h40);
      written = last_written_index;
      base = cycle + 8;
      fork
        begin
          at_cycle(base);
          spi_flip(1'b0, MBIST_CTRL, 32'h1);
          cycles(100);
          tdm_flip();
          cycles(1000);
          check(last_written_index == written, "a TDM frame was written during a march");
          tdm_flip();
        end
        spi_at(base + end_offset + d, 1'b0, COEF_DATA, 32'hC0FF_EE00 + 32'(d + 3));
      join
      settle();
      carried = d >= 0;
      read_reg(COEF_ADDR, address);
      check(address == (carried ? 32'h41 : 32'h40),
            $sformatf("COEF_ADDR 0x%03h after a write %0d cycles from the march end", address, d));
      coef_load(12'h40, value);
      check(value === (carried ? 32'hC0FF_EE00 + 32'(d + 3) : 32'h0),
            $sformatf("entry 0x40 reads 0x%08h after a write %0d cycles from the march end", value, d));
      read_reg(MBIST_STATUS, status);
      check(status == 32'h6, $sformatf("MBIST_STATUS 0x%08h with a write %0d cycles from the march end", status, d));
      check(last_written_index == next_index - 8'd1,
            $sformatf("write index %0d after the march, newest frame %0d", last_written_index, next_index - 1));
    end
  endtask

  // IRQ_FLAGS cleared in the cycles around the end of a march
  task automatic clear_against_march_end();
    int base;
    int set_offset;
    logic [31:0] flags;

    write_reg(CTRL, HELD);
    write_reg(IRQ_FLAGS, '1);
    base = cycle;
    spi_flip(1'b0, MBIST_CTRL, 32'h1);
    set_offset = -1;
    for (int k = 0; k < 6000 && set_offset < 0; k++) begin
      @(negedge clk);
      if (u_regs.irq_set[3]) begin
        set_offset = cycle - base;
      end
    end
    cycles(10);
    for (int d = -3; d <= 3; d++) begin
      write_reg(IRQ_FLAGS, '1);
      base = cycle + 8;
      fork
        begin
          at_cycle(base);
          spi_flip(1'b0, MBIST_CTRL, 32'h1);
        end
        clear_against_event(3, base + set_offset, d);
      join
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] image_word;
    bit answered;

    cycles(4);
    rst_n = 1'b1;
    cycles(4);

    // coefficient image with slopes, loaded with the core held
    // Small coefficients keep every sum clear of saturation, so a change of
    // one entry shows in the result.
    for (int e = 0; e < 4096; e++) begin
      image_word = 32'(e) * 32'h2545F491;
      image_word = {{8{image_word[30]}}, image_word[30:19], 4'd0, image_word[7:0]};
      coef_store(12'(e), image_word);
    end

    // history, deep enough for every lag of the window
    for (int f = 0; f < 250; f++) begin
      tdm_frame();
    end

    write_reg(CTRL, RUNNING);
    probe_frame(word_at(64, PHASE, FRACTION, 1'b0));
    cycles(20);
    frame(word_at(64, PHASE, FRACTION, 1'b0), answered, reference);
    check(answered && reference !== '0, "reference frame");

    rs_en_against_check();
    latency_against_result();
    reads_against_counts();
    clears_against_events();
    access_against_frame();
    read_against_frame();
    slope_against_frame();
    writes_against_frame();
    release_against_request();
    reset_against_frame();
    access_against_march_end();
    clear_against_march_end();

    check(irq_wrong == 0, $sformatf("irq differed from the enabled flags in %0d cycles", irq_wrong));
    check(port_meetings == 0, $sformatf("%0d port A writes met a port B read", port_meetings));
    check(busy_writes == 0, $sformatf("%0d port A writes inside an eight-lane frame", busy_writes));
    check(bank_meetings == 0, $sformatf("%0d coefficient bank writes next to a tap read", bank_meetings));

    if (errors == 0) begin
      $display("PASS tb_core_meetings: lanes %0d, %0d checks", LANES, checks);
    end else begin
      $display("FAIL tb_core_meetings: lanes %0d, %0d errors in %0d checks", LANES, errors, checks);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20ms);
    $display("FAIL tb_core_meetings: watchdog");
    $finish;
  end

endmodule
