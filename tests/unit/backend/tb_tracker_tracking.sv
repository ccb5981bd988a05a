// ============================================================================
// tb_tracker_tracking.sv: lock, lag and rate steps of the tracking loop
// ============================================================================

`timescale 1ns / 1ps

module tb_tracker_tracking;

  localparam real MCLK_HALF   = 20.345;
  localparam int  LAG_LOW     = 60;
  localparam int  LAG_HIGH    = 68;
  localparam int  HOLD_TICKS  = 3072;
  localparam real LOCK_LIMIT  = 8.0e6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        soft_reset = 1'b1;
  logic        frame_toggle = 1'b0;
  logic [7:0]  frame_index = 8'd200;
  logic        frame_tick;
  logic        position_valid;
  logic [25:0] position;
  logic        lock;
  logic [5:0]  cycle;

  real         frame_ns = 1.0e9 / 48000.0;
  real         steps [2] = '{192000.0, 32000.0};
  real         drifts [2] = '{32006.4, 31993.6};
  int          errors;
  int          held;
  int          lag_min;
  int          lag_max;

  ratio_tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .soft_reset     (soft_reset),
    .frame_toggle   (frame_toggle),
    .frame_index    (frame_index),
    .fixed_ratio    (1'b0),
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

  // ==========================================================================
  // TDM frame events: index and toggle update together, off the MCLK grid
  // ==========================================================================

  initial begin
    #3.1;
    forever begin
      #(frame_ns);
      frame_index  = frame_index + 8'd1;
      frame_toggle = !frame_toggle;
    end
  end

  // ==========================================================================
  // Lag of every request behind the newest frame index
  // ==========================================================================

  bit checking;

  always @(negedge clk) begin
    if (checking && frame_tick) begin
      automatic int lag = int'(8'(frame_index - position[25:18]));
      if (!position_valid || !lock || lag < LAG_LOW || lag > LAG_HIGH) begin
        errors++;
        if (errors <= 5) begin
          $display("tick at %0t: valid %b lock %b lag %0d", $time, position_valid, lock, lag);
        end
      end
      lag_min = (lag < lag_min) ? lag : lag_min;
      lag_max = (lag > lag_max) ? lag : lag_max;
      held++;
    end
  end

  task automatic hold_lock(input string name, input real rate);
    real start;
    real expected;
    real measured;
    start = $realtime;
    fork
      wait (lock);
      #(LOCK_LIMIT);
    join_any
    disable fork;
    if (!lock) begin
      errors++;
      $display("%s: no lock within %0.1f ms", name, LOCK_LIMIT / 1.0e6);
      return;
    end
    $display("%s: lock after %0.2f ms", name, ($realtime - start) / 1.0e6);
    lag_min = 255;
    lag_max = 0;
    held = 0;
    checking = 1'b1;
    wait (held == HOLD_TICKS);
    checking = 1'b0;
    expected = rate / 384000.0;
    measured = real'(dut.rate_q) / (2.0 ** 40);
    $display("%s: lag %0d..%0d over %0d requests, ratio %0.7f (exact %0.7f)", name, lag_min, lag_max,
             held, measured, expected);
    if (measured - expected > 1.0e-4 || expected - measured > 1.0e-4) begin
      errors++;
      $display("%s: ratio off", name);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    soft_reset <= 1'b0;

    hold_lock("48 kHz", 48000.0);

    // Rate step to 44.1 kHz must drop lock, then relock
    frame_ns = 1.0e9 / 44100.0;
    fork
      wait (!lock);
      #2ms;
    join_any
    disable fork;
    if (lock) begin
      errors++;
      $display("44.1 kHz step: lock not lost");
    end
    hold_lock("44.1 kHz", 44100.0);

    // Extreme rates, then 200 ppm drift either way without losing lock
    foreach (steps[k]) begin
      frame_ns = 1.0e9 / steps[k];
      fork
        wait (!lock);
        #2ms;
      join_any
      disable fork;
      if (lock) begin
        errors++;
        $display("step to %0.0f Hz: lock not lost", steps[k]);
      end
      hold_lock($sformatf("%0.0f Hz", steps[k]), steps[k]);
    end
    foreach (drifts[k]) begin
      frame_ns = 1.0e9 / drifts[k];
      lag_min = 255;
      lag_max = 0;
      held = 0;
      checking = 1'b1;
      wait (held == HOLD_TICKS);
      checking = 1'b0;
      $display("%0.1f Hz: lag %0d..%0d over %0d requests, lock %b", drifts[k], lag_min, lag_max, held, lock);
    end

    if (errors == 0) begin
      $display("PASS tb_tracker_tracking");
    end else begin
      $display("FAIL tb_tracker_tracking %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #150ms;
    $display("FAIL tb_tracker_tracking watchdog");
    $finish;
  end

endmodule
