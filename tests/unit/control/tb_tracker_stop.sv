// ============================================================================
// tb_tracker_stop.sv: requests of the tracker while BCLK is stopped
// ============================================================================

`timescale 1ns/1ps

module tb_tracker_stop;

  // ==========================================================================
  // Clock, events and tracker
  // ==========================================================================

  localparam real MCLK_HALF     = 20.345;
  localparam int  FRAME_CYCLES  = 128;
  localparam int  EVENT_TIMEOUT = 2047;
  localparam int  STOP_TICKS    = 1000;

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        soft_reset   = 1'b1;
  logic        fixed_ratio  = 1'b1;
  logic        frame_toggle = 1'b0;
  logic [7:0]  frame_index  = 8'd255;
  logic        events_on    = 1'b0;
  logic        frame_tick;
  logic        position_valid;
  logic [25:0] position;
  logic        lock;
  logic [5:0]  cycle;

  ratio_tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .soft_reset     (soft_reset),
    .frame_toggle   (frame_toggle),
    .frame_index    (frame_index),
    .fixed_ratio    (fixed_ratio),
    .ratio          (24'h800000),
    .loop_config    (16'h20C8),
    .frame_tick     (frame_tick),
    .reacquire      (1'b0),
    .position_valid (position_valid),
    .position       (position),
    .lock           (lock)
  );

  always #(MCLK_HALF) clk = !clk;

  always_ff @(posedge clk) begin
    if (soft_reset) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  assign frame_tick = (cycle == 6'd63) && !soft_reset;

  // Frame events at 192 kHz, off the MCLK grid
  int  cycles_since_frame;
  real last_frame_time;

  initial begin
    forever begin
      #(2.0 * MCLK_HALF * FRAME_CYCLES + 3.1);
      if (events_on) begin
        frame_index  = frame_index + 8'd1;
        frame_toggle = !frame_toggle;
        last_frame_time = $realtime;
      end
    end
  end

  // ==========================================================================
  // Request monitor
  // ==========================================================================

  // The lag is the newest frame index less the requested index. No request
  // may fall outside 8 to 120, and none may follow the event timeout.
  int errors;
  int requests;
  int stopped_requests;
  bit stopped;

  always @(negedge clk) begin
    int lag;
    if (frame_tick && position_valid) begin
      requests++;
      lag = (int'(frame_index) - int'(position[25:18]) + 256) % 256;
      if (stopped) begin
        stopped_requests++;
        if (($realtime - last_frame_time) / (2.0 * MCLK_HALF) > real'(EVENT_TIMEOUT + 8)) begin
          errors++;
          if (errors <= 5) begin
            $display("FAIL request %0d cycles after the last frame, lag %0d",
                     int'(($realtime - last_frame_time) / (2.0 * MCLK_HALF)), lag);
          end
        end
      end
      if (lag < 8 || lag > 120) begin
        errors++;
        if (errors <= 5) begin
          $display("FAIL request with lag %0d, index %0d, frame index %0d", lag, position[25:18], frame_index);
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_stop(input string mode);
    real waited;
    requests = 0;
    stopped_requests = 0;
    stopped = 1'b0;
    soft_reset <= 1'b1;
    repeat (8) @(posedge clk);
    soft_reset <= 1'b0;
    events_on = 1'b1;
    repeat (300 * FRAME_CYCLES) @(posedge clk);
    if (!lock || !position_valid) begin
      errors++;
      $display("FAIL %s: lock %b, valid %b before the stop", mode, lock, position_valid);
    end

    events_on = 1'b0;
    stopped = 1'b1;
    repeat (STOP_TICKS * 64) @(posedge clk);
    if (lock || position_valid) begin
      errors++;
      $display("FAIL %s: lock %b, valid %b with BCLK stopped", mode, lock, position_valid);
    end
    $display("%s: %0d requests after the last frame", mode, stopped_requests);

    // the first event realigns the position
    stopped = 1'b0;
    events_on = 1'b1;
    @(frame_toggle);
    waited = $realtime;
    while (!(frame_tick && position_valid) && $realtime - waited < 100000.0) begin
      @(negedge clk);
    end
    if (!position_valid || position !== {frame_index - 8'd64, 18'd0}) begin
      errors++;
      $display("FAIL %s: position %h after the restart, frame index %0d", mode, position, frame_index);
    end
    events_on = 1'b0;
  endtask

  initial begin
    errors = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fixed_ratio = 1'b1;
    run_stop("fixed ratio");
    if (errors == 0) begin
      $display("PASS tb_tracker_stop");
    end else begin
      $display("FAIL tb_tracker_stop: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL tb_tracker_stop: watchdog");
    $finish;
  end

endmodule
