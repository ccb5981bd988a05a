// ============================================================================
// tb_tracker_fixed.sv: fixed-ratio request positions against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_tracker_fixed;

  localparam int    CASES     = 3;
  localparam int    REQUESTS  = 64;
  localparam int    RECORD    = REQUESTS + 2;
  localparam real   MCLK_HALF = 20.345;
  localparam real   FRAME_NS  = 20833.3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        soft_reset = 1'b1;
  logic        frame_toggle = 1'b0;
  logic [7:0]  frame_index = 8'd0;
  logic [23:0] ratio;
  logic        frame_tick;
  logic        position_valid;
  logic [25:0] position;
  logic        lock;
  logic [5:0]  cycle;

  logic [31:0] vectors [CASES*RECORD];
  int          checked;
  int          errors;
  int          current;
  bit          events_on;

  ratio_tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .soft_reset     (soft_reset),
    .frame_toggle   (frame_toggle),
    .frame_index    (frame_index),
    .fixed_ratio    (1'b1),
    .ratio          (ratio),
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

  // Frame events at 48 kHz, off the MCLK grid
  initial begin
    forever begin
      #(FRAME_NS);
      if (events_on) begin
        frame_index  = frame_index + 8'd1;
        frame_toggle = !frame_toggle;
      end
    end
  end

  // Each request position while valid
  int request;

  always @(negedge clk) begin
    if (frame_tick && position_valid && request < REQUESTS) begin
      if (position !== vectors[current * RECORD + 2 + request][25:0] || lock !== 1'b1) begin
        errors++;
        if (errors <= 5) begin
          $display("case %0d request %0d: got %h lock %b expected %h", current, request, position, lock,
                   vectors[current * RECORD + 2 + request][25:0]);
        end
      end
      request++;
      checked++;
    end
  end

  initial begin
    $readmemh("tests/cases/backend_tracker_fixed.hex", vectors);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    for (current = 0; current < CASES; current++) begin
      events_on = 1'b0;
      soft_reset <= 1'b1;
      ratio = vectors[current * RECORD][23:0];
      frame_index = 8'(vectors[current * RECORD + 1] - 1);
      repeat (40) @(posedge clk);
      request = 0;
      soft_reset <= 1'b0;
      repeat (37) @(posedge clk);
      events_on = 1'b1;
      wait (request == REQUESTS);
    end
    @(posedge clk);
    if (errors == 0) begin
      $display("PASS tb_tracker_fixed %0d requests in %0d cases", checked, CASES);
    end else begin
      $display("FAIL tb_tracker_fixed %0d of %0d requests wrong", errors, checked);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_tracker_fixed watchdog");
    $finish;
  end

endmodule
