// ============================================================================
// tb_history_window.sv: window check against the written history depth
// ============================================================================

`timescale 1ns/1ps

module tb_history_window #(
  parameter int LANES = 4
);

  // ==========================================================================
  // Clock, reset and units
  // ==========================================================================

  localparam int RECORDS = 1024;
  localparam int TIMEOUT = 2000;

  localparam int END        = 0;
  localparam int WRITE      = 1;
  localparam int REQUEST    = 2;
  localparam int SOFT_RESET = 3;
  localparam int TEST_PAUSE = 4;
  localparam int RESET      = 5;

  logic clk          = 1'b0;
  logic rst_n        = 1'b0;
  logic soft_reset   = 1'b0;
  logic memory_test  = 1'b0;
  logic enable       = 1'b1;
  logic frame_toggle = 1'b0;
  logic [95:0] frame_samples = '0;
  logic [7:0]  frame_index   = '0;
  logic        request_toggle = 1'b0;
  logic [26:0] request_word   = '0;
  logic        results_valid  = 1'b0;

  logic [3:0]       sram_enable;
  logic [3:0]       sram_write;
  logic [3:0]       sram_read;
  logic [3:0][7:0]  sram_address;
  logic [3:0][31:0] sram_write_data;
  logic [7:0]       last_written_index;
  logic             history_valid;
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

  always #(4.3475) clk = !clk;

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
    .sram_enable            (sram_enable),
    .sram_write             (sram_write),
    .sram_read              (sram_read),
    .sram_address           (sram_address),
    .sram_write_data        (sram_write_data),
    .last_written_index     (last_written_index),
    .history_valid          (history_valid)
  );

  frame_ctrl #(.LANES(LANES)) u_frame_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .soft_reset             (soft_reset),
    .resampler_enable       (enable),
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
    .latency_clear          (1'b0),
    .latency_max            (latency_max),
    .frame_count            (frame_count),
    .underrun_count         (underrun_count),
    .window_error_count     (window_error_count),
    .last_position          (last_position),
    .underrun_event         (underrun_event),
    .window_error_event     (window_error_event)
  );

  // The lanes answer a few cycles after the last history read
  always @(posedge clk) begin
    if (history_last) begin
      repeat (4) @(posedge clk);
      results_valid <= 1'b1;
      @(posedge clk);
      results_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  logic [31:0] vectors [RECORDS];
  int          errors;
  int          requests;

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    @(negedge clk);
    while ((history_busy || results_valid) && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic raise_frame(input logic [7:0] index);
    @(negedge clk);
    frame_index   = index;
    frame_samples = {$urandom, $urandom, $urandom};
    frame_toggle  = !frame_toggle;
  endtask

  task automatic wait_written(input logic [7:0] index);
    int cycles;
    cycles = 0;
    while ((last_written_index != index || !history_valid) && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (2) @(posedge clk);
    if (last_written_index != index) begin
      errors++;
      $display("FAIL frame %0d not written", index);
    end
  endtask

  // The check decides in the cycle after frame_check: a first tap, or a
  // zero result that carries window_error when the resampler is enabled.
  task automatic request(input logic [7:0] index, input logic enabled, input logic accepted);
    int cycles;
    bit taken;
    wait_idle();
    enable         = enabled;
    request_word   = {1'b0, index, 6'd5, 12'd77};
    request_toggle = !request_toggle;
    cycles = 0;
    while (!frame_check && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    requests++;
    if (!frame_check) begin
      errors++;
      $display("FAIL request at index %0d not checked", index);
      return;
    end
    @(negedge clk);
    taken = tap_valid;
    if (!taken && zero_write !== 1'b1) begin
      errors++;
      $display("FAIL request at index %0d neither taken nor answered with zeros", index);
    end else if (enabled && taken !== accepted) begin
      errors++;
      $display("FAIL request at index %0d, write index %0d: taken %b, expected %b", index, last_written_index,
               taken, accepted);
    end else if (!taken && frame_window_error !== enabled) begin
      errors++;
      $display("FAIL request at index %0d: window_error %b with enable %b", index, frame_window_error, enabled);
    end
    wait_idle();
    enable = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] vector;
    int kind;
    int count;
    errors = 0;
    requests = 0;
    $readmemh("tests/cases/control_window.hex", vectors);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int r = 0; r < RECORDS; r++) begin
      vector = vectors[r];
      kind = int'(vector[31:28]);
      count = int'(vector[27:16]);
      if (kind == END) begin
        if (int'(frame_count) != count || int'(window_error_count) != int'(vector[15:4])) begin
          errors++;
          $display("FAIL FRAMES %0d and WINDOW_ERRORS %0d, expected %0d and %0d", frame_count,
                   window_error_count, count, vector[15:4]);
        end
        break;
      end
      case (kind)
        WRITE: begin
          raise_frame(vector[15:8]);
          wait_written(vector[15:8]);
        end
        REQUEST: begin
          request(vector[15:8], vector[1], vector[0]);
        end
        SOFT_RESET: begin
          @(negedge clk);
          soft_reset = 1'b1;
          repeat (count) @(posedge clk);
          @(negedge clk);
          soft_reset = 1'b0;
        end
        TEST_PAUSE: begin
          @(negedge clk);
          memory_test = 1'b1;
          raise_frame(vector[15:8]);
          repeat (count) @(posedge clk);
          @(negedge clk);
          memory_test = 1'b0;
          wait_written(vector[15:8]);
        end
        RESET: begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (3) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          repeat (3) @(posedge clk);
        end
        default: begin
          errors++;
          $display("FAIL unknown record %08h", vector);
        end
      endcase
    end

    if (errors == 0 && requests > 0) begin
      $display("PASS tb_history_window: %0d requests, %0d lanes", requests, LANES);
    end else begin
      $display("FAIL tb_history_window: %0d errors in %0d requests, %0d lanes", errors, requests, LANES);
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL tb_history_window: watchdog");
    $finish;
  end

endmodule
