// ============================================================================
// tb_resampler.sv: resampler datapath against the model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_resampler;

  parameter int LANES = 4;

  localparam int    RECORDS     = 16384;
  localparam int    GROUP       = LANES / 4;
  localparam real   HALF_PERIOD = 4.3475;
  localparam int    TIMEOUT     = 2000;
  localparam int    LATENCY_MAX = 160;

  localparam bit [3:0] END        = 4'd0;
  localparam bit [3:0] HISTORY    = 4'd1;
  localparam bit [3:0] REQUEST    = 4'd2;
  localparam bit [3:0] COEF_WRITE = 4'd3;
  localparam bit [3:0] EDGE_SLOPE = 4'd4;
  localparam bit [3:0] COEF_READ  = 4'd5;
  localparam bit [3:0] IMAGE_FILE = 4'd6;
  localparam bit [3:0] FILL       = 4'd7;
  localparam bit [3:0] SOFT_RESET = 4'd8;
  localparam bit [3:0] TEST_PAUSE = 4'd9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus registers
  // --------------------------------------------------------------------------

  logic        soft_reset       = 1'b0;
  logic        memory_test      = 1'b0;
  logic        resampler_enable = 1'b0;
  logic [11:0] edge_slope       = '0;
  logic        request_toggle   = 1'b0;
  logic [26:0] request_word     = '0;
  logic        frame_toggle     = 1'b0;
  logic [95:0] frame_samples    = '0;
  logic [7:0]  frame_index      = '0;
  logic        coef_request     = 1'b0;
  logic        coef_write       = 1'b0;
  logic [11:0] coef_address     = '0;
  logic [31:0] coef_write_data  = '0;
  logic        latency_clear    = 1'b0;
  logic [7:0]  stored_address   = '0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic             datapath_enable;
  logic             tap_valid;
  logic [6:0]       tap_index;
  logic [5:0]       frame_phase;
  logic [11:0]      frame_fraction;
  logic             history_read;
  logic [7:0]       history_address;
  logic [7:0]       history_address_second;
  logic             history_first;
  logic             history_last;
  logic             history_busy;
  logic             results_valid;
  logic             frame_check;
  logic             zero_write;
  logic             frame_window_error;
  logic             frame_slot;
  logic [15:0]      latency_max;
  logic [31:0]      frame_count;
  logic [31:0]      underrun_count;
  logic [31:0]      window_error_count;
  logic [25:0]      last_position;
  logic             underrun_event;
  logic             window_error_event;
  logic [7:0]       last_written_index;
  logic             history_valid;
  logic [19:0]      coefficient_first;
  logic [19:0]      coefficient_second;
  logic             coef_done;
  logic [31:0]      coef_read_data;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0]       bank_read;
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_mask;
  logic [3:0][63:0] bank_read_data;
  logic [3:0]       port_a_enable;
  logic [3:0]       port_a_write;
  logic [3:0]       port_a_read;
  logic [3:0][7:0]  port_a_address;
  logic [3:0][31:0] port_a_write_data;
  logic [3:0][31:0] port_a_data;
  logic [3:0]       port_b_enable;
  logic [3:0]       port_b_read;
  logic [3:0][7:0]  port_b_address;
  logic [3:0][31:0] port_b_data;
  logic [3:0][23:0] channel_results;
  logic             result_toggle;
  logic [1:0][95:0] result_samples;
  logic [1:0]       result_window_error;
  logic [7:0]       memory_fail;
  logic [31:0]      stored_word [4];

  logic [LANES-1:0][50:0] lane_sum;
  logic [LANES-1:0][50:0] lane_carry;
  logic [LANES-1:0][23:0] lane_result;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       lane_read;
  logic [LANES-1:0][7:0]  lane_address;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  frame_ctrl #(.LANES(LANES)) u_frame_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .soft_reset             (soft_reset),
    .resampler_enable       (resampler_enable),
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
    .soft_reset         (soft_reset),
    .scan_en            (1'b0),
    .datapath_enable    (datapath_enable),
    .resampler_enable   (resampler_enable),
    .memory_test_active (1'b0),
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

  hist_writer #(.LANES(LANES)) u_hist_writer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .memory_test_active     (memory_test),
    .frame_toggle           (frame_toggle),
    .frame_samples          (frame_samples),
    .frame_index            (frame_index),
    .history_busy           (history_busy),
    .history_read           (history_read),
    .history_address_second (history_address_second),
    .sram_enable            (port_a_enable),
    .sram_write             (port_a_write),
    .sram_read              (port_a_read),
    .sram_address           (port_a_address),
    .sram_write_data        (port_a_write_data),
    .last_written_index     (last_written_index),
    .history_valid          (history_valid)
  );

  // Lane n serves channel n / GROUP; with eight lanes the odd lane takes the
  // odd taps from port A and hands its accumulator to the even lane.
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    localparam int  CHANNEL = n / GROUP;
    localparam bit  ODD     = GROUP == 2 && n % 2 == 1;
    localparam bit  PAIRED  = GROUP == 2 && n % 2 == 0;

    mac_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .soft_reset        (soft_reset),
      .scan_en           (1'b0),
      .datapath_enable   (datapath_enable),
      .history_read      (history_read),
      .history_address   (history_address),
      .history_first     (history_first),
      .history_last      (history_last),
      .sram_enable       (lane_enable[n]),
      .sram_read         (lane_read[n]),
      .sram_address      (lane_address[n]),
      .sram_data         (ODD ? port_a_data[CHANNEL][23:0] : port_b_data[CHANNEL][23:0]),
      .coefficient       (ODD ? coefficient_second : coefficient_first),
      .partner_sum       (PAIRED ? lane_sum[(n + 1) % LANES] : 51'd0),
      .partner_carry     (PAIRED ? lane_carry[(n + 1) % LANES] : 51'd0),
      .accumulator_sum   (lane_sum[n]),
      .accumulator_carry (lane_carry[n]),
      .result            (lane_result[n]),
      .result_valid      (lane_valid[n])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign port_b_enable[c]   = lane_enable[c * GROUP];
    assign port_b_read[c]     = lane_read[c * GROUP];
    assign port_b_address[c]  = lane_address[c * GROUP];
    assign channel_results[c] = lane_result[c * GROUP];
  end

  assign results_valid = lane_valid[0];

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
      .mbist_bus  (16'd0),
      .mbist_fail (memory_fail[b])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_hist
    hist_sram u_hist (
      .clk        (clk),
      .rst_n      (rst_n),
      .a_men      (port_a_enable[c]),
      .a_wen      (port_a_write[c]),
      .a_ren      (port_a_read[c]),
      .a_addr     (port_a_address[c]),
      .a_din      (port_a_write_data[c]),
      .a_dout_q   (port_a_data[c]),
      .b_men      (port_b_enable[c]),
      .b_ren      (port_b_read[c]),
      .b_addr     (port_b_address[c]),
      .b_dout_q   (port_b_data[c]),
      .mbist_bus  (16'd0),
      .mbist_fail (memory_fail[4 + c])
    );

    assign stored_word[c] = u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[stored_address];
  end

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------

  int port_conflicts = 0;
  int test_accesses  = 0;
  int result_writes  = 0;
  int toggle_changes = 0;
  int toggle_short   = 0;
  int toggle_held    = 0;

  always @(posedge clk) begin
    if (results_valid || zero_write) begin
      result_writes <= result_writes + 1;
    end
  end

  // A port A write and a port B read of one address in one cycle would read
  // a word that is being replaced.
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (port_a_enable[c] && port_a_write[c] && port_b_enable[c] && port_a_address[c] == port_b_address[c]) begin
        port_conflicts++;
        $display("ERROR: channel %0d port A write meets port B read at %0d", c, port_a_address[c]);
      end
    end
  end

  // The MCLK side samples the result toggle about every five core cycles,
  // so each level must last at least ten.
  logic toggle_previous = 1'b0;

  always @(negedge clk) begin
    toggle_held++;
    if (result_toggle !== toggle_previous) begin
      toggle_changes++;
      if (toggle_changes > 1 && toggle_held < 10) begin
        toggle_short++;
        $display("ERROR: result_toggle level lasted %0d cycles", toggle_held);
      end
      toggle_held = 0;
    end
    toggle_previous = result_toggle;
  end

  // The memory test owns the history macros, so port A stays idle.
  always @(posedge clk) begin
    if (memory_test && port_a_enable != '0) begin
      test_accesses++;
      $display("ERROR: port A access %b during the memory test", port_a_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [159:0] vectors [RECORDS];
  logic [31:0]  image   [4096];
  int           errors        = 0;
  int           requests      = 0;
  int           bench_latency = 0;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic access(input logic write, input logic [11:0] entry, input logic [31:0] word,
                        output logic [31:0] read_word);
    int cycles;
    @(negedge clk);
    coef_request    = 1'b1;
    coef_write      = write;
    coef_address    = entry;
    coef_write_data = word;
    @(negedge clk);
    coef_request = 1'b0;
    cycles = 0;
    while (!coef_done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (!coef_done) begin
      $display("ERROR: coefficient access to entry %0d timed out", entry);
      errors++;
    end
    read_word = coef_read_data;
  endtask

  task automatic raise_frame(input logic [7:0] index, input logic [95:0] samples);
    @(negedge clk);
    frame_index   = index;
    frame_samples = samples;
    #(3.0);
    frame_toggle = ~frame_toggle;
  endtask

  task automatic history(input logic [7:0] index, input logic [95:0] samples);
    raise_frame(index, samples);
    wait_cycles(8);
    while (history_busy || last_written_index != index || !history_valid) begin
      @(posedge clk);
    end
  endtask

  // Waits up to the given number of cycles for the frame to reach port A.
  task automatic written(input logic [7:0] index, input int limit, output bit done);
    int cycles;
    cycles = 0;
    while ((last_written_index != index || !history_valid) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    done = last_written_index == index && history_valid;
  endtask

  task automatic request(input logic [159:0] vector);
    logic        slot;
    logic [95:0] expected;
    logic [95:0] actual;
    int          cycles;
    int          writes;
    int          changes;

    resampler_enable = vector[152];
    request_word     = vector[122:96];
    writes           = result_writes;
    changes          = toggle_changes;
    #(5.1);
    request_toggle = ~request_toggle;
    slot           = request_toggle;

    // The first synchronizer stage takes the toggle at the next rising edge,
    // and each falling edge shows the state after one more rising edge.
    @(posedge clk);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (result_writes == writes && cycles < TIMEOUT);
    cycles--;
    requests++;
    if (result_writes == writes) begin
      $display("ERROR: request %0d got no result", requests);
      errors++;
      return;
    end
    if (cycles > bench_latency) begin
      bench_latency = cycles;
    end

    // The MCLK side takes the result on an edge of the toggle to the slot.
    cycles = 0;
    while ((toggle_changes == changes || result_toggle !== slot) && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    if (toggle_changes == changes || result_toggle !== slot) begin
      errors++;
      $display("ERROR: request %0d gave no result_toggle edge to slot %b", requests, slot);
    end

    expected = vector[95:0];
    actual   = result_samples[slot];
    if (actual !== expected || result_window_error[slot] !== vector[148] || result_toggle !== slot) begin
      errors++;
      $display("ERROR: request %0d i %0d p %0d f %0d: got %h error %b toggle %b, expected %h error %b",
               requests, vector[121:114], vector[113:108], vector[107:96],
               actual, result_window_error[slot], result_toggle, expected, vector[148]);
    end
    if (last_position !== vector[121:96]) begin
      errors++;
      $display("ERROR: request %0d LAST_POSITION %h", requests, last_position);
    end
    wait_cycles(4);
  endtask

  // The request is raised and the core soft reset follows while the frame
  // runs, so no result may be written. A TDM frame arrives during the reset
  // and must still be written.
  task automatic interrupted(input logic [159:0] vector);
    int writes;
    bit done;

    resampler_enable = vector[152];
    request_word     = vector[122:96];
    writes           = result_writes;
    #(5.1);
    request_toggle = ~request_toggle;
    wait_cycles(int'(vector[139:128]));
    @(negedge clk);
    soft_reset = 1'b1;
    wait_cycles(2);
    raise_frame(vector[147:140], vector[95:0]);
    written(vector[147:140], 40, done);
    if (!done) begin
      errors++;
      $display("ERROR: frame %0d not written during the soft reset", vector[147:140]);
    end
    wait_cycles(3);
    @(negedge clk);
    soft_reset = 1'b0;
    wait_cycles(200);
    requests++;
    if (result_writes != writes) begin
      errors++;
      $display("ERROR: request %0d answered across a soft reset", requests);
    end
  endtask

  // A TDM frame arrives while the memory test runs. Its write waits for the
  // end of the test and keeps the previous write index until then.
  task automatic paused(input logic [159:0] vector);
    logic [7:0] previous;
    bit         done;

    previous = last_written_index;
    @(negedge clk);
    memory_test = 1'b1;
    wait_cycles(2);
    raise_frame(vector[103:96], vector[95:0]);
    wait_cycles(int'(vector[139:128]));
    if (last_written_index != previous || !history_valid) begin
      errors++;
      $display("ERROR: write index %0d during the memory test, expected %0d", last_written_index, previous);
    end
    @(negedge clk);
    memory_test = 1'b0;
    written(vector[103:96], 4, done);
    if (!done) begin
      errors++;
      $display("ERROR: frame %0d not written after the memory test", vector[103:96]);
    end
  endtask

  // Samples that differ in every frame and channel
  function automatic logic [95:0] marked(input logic [7:0] index);
    logic [95:0] samples;
    for (int c = 0; c < 4; c++) begin
      samples[24*c +: 24] = {4'(c + 1), 4'hA, index, ~index};
    end
    return samples;
  endfunction

  task automatic raise_request(input logic [26:0] word);
    @(negedge clk);
    request_word = word;
    #(3.0);
    request_toggle = ~request_toggle;
  endtask

  // Word index of every history macro must hold the samples of frame index.
  task automatic compare(input logic [7:0] index);
    logic [95:0] samples;
    samples        = marked(index);
    stored_address = index;
    #(0.1);
    for (int c = 0; c < 4; c++) begin
      if (stored_word[c] !== {8'd0, samples[24*c +: 24]}) begin
        errors++;
        $display("ERROR: channel %0d history word %0d holds %h, expected %h", c, index, stored_word[c][23:0],
                 samples[24*c +: 24]);
      end
    end
  endtask

  // Frame N written after the wait, then words N-1 and N of every macro
  task automatic written_pair(input logic [7:0] index, input string after);
    bit done;
    written(index + 8'd1, 10, done);
    if (!done) begin
      errors++;
      $display("ERROR: frame %0d not written after %s", index + 8'd1, after);
    end
    wait_cycles(20);
    compare(index);
    compare(index + 8'd1);
  endtask

  // Called at the falling edge of the cycle in which the waiting write is
  // issued. A frame that is not pending there would let the test pass on a
  // design that still takes it at the issue edge.
  task automatic meeting(input logic [7:0] index);
    #(1.0);
    if (!u_hist_writer.write_issue || u_hist_writer.read_issue || !u_hist_writer.frame_pending) begin
      errors++;
      $display("ERROR: frame %0d missed the issue cycle of the waiting write", index);
    end
  endtask

  // Frame N-1 waits for the end of the memory test. The toggle of frame N
  // reaches frame_sync at the second rising edge after it, and the test
  // falls before the next one, so the write is issued in that cycle.
  task automatic resumed();
    logic [7:0] index;

    index = last_written_index + 8'd1;
    @(negedge clk);
    memory_test = 1'b1;
    wait_cycles(2);
    raise_frame(index, marked(index));
    wait_cycles(8);

    raise_frame(index + 8'd1, marked(index + 8'd1));
    wait_cycles(2);
    @(negedge clk);
    memory_test = 1'b0;
    meeting(index + 8'd1);

    written_pair(index, "the memory test");
  endtask

  // Raises a request and waits for the history to turn busy. Returns the
  // cycles waited, TIMEOUT where it never does.
  task automatic request_until_busy(input logic [26:0] word, output int cycles);
    raise_request(word);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!history_busy && cycles < TIMEOUT);
  endtask

  // With eight lanes frame N-1 arrives during a frame computation, and frame
  // N becomes pending in the first cycle with the history free. A first
  // request of the same word measures that cycle.
  task automatic freed();
    logic [7:0]  index;
    logic [26:0] word;
    int          length;
    int          cycles;

    index            = last_written_index + 8'd1;
    word             = {1'b0, last_written_index - 8'd16, 18'd0};
    resampler_enable = 1'b1;

    request_until_busy(word, length);
    while (history_busy && length < TIMEOUT) begin
      @(negedge clk);
      length++;
    end
    wait_cycles(20);
    if (length < 20 || length >= TIMEOUT) begin
      errors++;
      $display("ERROR: history busy for %0d cycles of a request", length);
      return;
    end

    request_until_busy(word, cycles);
    raise_frame(index, marked(index));
    cycles++;
    while (cycles < length - 3) begin
      @(negedge clk);
      cycles++;
    end

    raise_frame(index + 8'd1, marked(index + 8'd1));
    @(negedge clk);
    if (!history_busy || !u_hist_writer.write_pending_q) begin
      errors++;
      $display("ERROR: frame %0d write did not wait for the history", index);
    end
    @(negedge clk);
    meeting(index + 8'd1);

    written_pair(index, "the history was free");
  endtask

  // With eight lanes frame N-1 arrives during the memory test, which ends
  // inside a frame computation, and frame N arrives while the write of
  // frame N-1 still waits for the history.
  task automatic stalled();
    logic [7:0]  index;
    logic [26:0] word;
    int          cycles;

    index            = last_written_index + 8'd1;
    word             = {1'b0, last_written_index - 8'd16, 18'd0};
    resampler_enable = 1'b1;

    @(negedge clk);
    memory_test = 1'b1;
    wait_cycles(2);
    raise_frame(index, marked(index));
    wait_cycles(8);

    request_until_busy(word, cycles);
    wait_cycles(10);
    @(negedge clk);
    memory_test = 1'b0;
    @(negedge clk);
    if (!history_busy || !u_hist_writer.write_pending_q) begin
      errors++;
      $display("ERROR: frame %0d write did not wait for the history after the memory test", index);
    end

    wait_cycles(18);
    raise_frame(index + 8'd1, marked(index + 8'd1));
    wait_cycles(4);
    #(1.0);
    if (!history_busy || u_hist_writer.frame_sync !== frame_toggle) begin
      errors++;
      $display("ERROR: frame %0d did not arrive while the history was busy", index + 8'd1);
    end
    cycles = 0;
    while (history_busy && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end

    written_pair(index, "the memory test and the frame computation");
  endtask

  initial begin
    string       vector_file;
    string       image_file;
    logic [31:0] read_word;
    int          index;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/resampler_vectors.hex";
    end
    if (!$value$plusargs("image=%s", image_file)) begin
      image_file = "tests/cases/coef_image.hex";
    end
    $readmemh(vector_file, vectors);
    $readmemh(image_file, image);

    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);

    index = 0;
    while (vectors[index][159:156] != END) begin
      logic [159:0] vector;
      vector = vectors[index];
      case (vector[159:156])
        HISTORY: begin
          history(vector[103:96], vector[95:0]);
        end
        REQUEST: begin
          request(vector);
        end
        SOFT_RESET: begin
          interrupted(vector);
        end
        TEST_PAUSE: begin
          paused(vector);
        end
        COEF_WRITE: begin
          resampler_enable = vector[152];
          access(1'b1, vector[139:128], vector[127:96], read_word);
        end
        EDGE_SLOPE: begin
          edge_slope = vector[107:96];
        end
        COEF_READ: begin
          resampler_enable = vector[152];
          access(1'b0, vector[139:128], '0, read_word);
          if (read_word !== vector[127:96]) begin
            errors++;
            $display("ERROR: entry %0d reads %h, expected %h", vector[139:128], read_word, vector[127:96]);
          end
        end
        IMAGE_FILE: begin
          resampler_enable = 1'b0;
          for (int e = 0; e < 4096; e++) begin
            access(1'b1, 12'(e), image[e], read_word);
          end
        end
        FILL: begin
          resampler_enable = 1'b0;
          for (int e = 0; e < 4096; e++) begin
            access(1'b1, 12'(e), vector[127:96], read_word);
          end
        end
        default: begin
          errors++;
          $display("ERROR: unknown record %0d", index);
        end
      endcase
      index++;
    end

    wait_cycles(10);
    if (frame_count != vectors[index][127:96]) begin
      errors++;
      $display("ERROR: FRAMES %0d, expected %0d", frame_count, vectors[index][127:96]);
    end
    if (window_error_count != 32'(vectors[index][139:128])) begin
      errors++;
      $display("ERROR: WINDOW_ERRORS %0d, expected %0d", window_error_count, vectors[index][139:128]);
    end
    if (underrun_count != vectors[index][31:0]) begin
      errors++;
      $display("ERROR: UNDERRUNS %0d, expected %0d", underrun_count, vectors[index][31:0]);
    end
    if (latency_max != 16'(bench_latency)) begin
      errors++;
      $display("ERROR: LATENCY_MAX %0d, bench measured %0d", latency_max, bench_latency);
    end
    @(negedge clk);
    latency_clear = 1'b1;
    @(negedge clk);
    latency_clear = 1'b0;
    if (latency_max != '0) begin
      errors++;
      $display("ERROR: LATENCY_MAX %0d after clear", latency_max);
    end
    if (LANES == 4 && bench_latency > LATENCY_MAX) begin
      errors++;
      $display("ERROR: latency %0d above %0d", bench_latency, LATENCY_MAX);
    end

    $display("lanes %0d: %0d requests, %0d frames computed, %0d window errors, %0d underruns",
             LANES, requests, frame_count, window_error_count, underrun_count);
    $display("latency %0d core cycles", bench_latency);

    // Frame arriving as a waiting history write is issued
    resumed();
    if (LANES == 8) begin
      freed();
      stalled();
    end
    errors += port_conflicts + test_accesses + toggle_short;

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
