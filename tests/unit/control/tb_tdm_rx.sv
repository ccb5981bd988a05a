// ============================================================================
// tb_tdm_rx.sv: TDM receiver testbench
// ============================================================================

`timescale 1ns/1ps

module tb_tdm_rx;

  // ==========================================================================
  // Clock, reset and receiver
  // ==========================================================================

  localparam realtime BCLK_HALF = 20.345ns;

  logic bclk       = 1'b0;
  logic rst_n      = 1'b0;
  logic soft_reset = 1'b1;
  logic fsync      = 1'b0;
  logic sdata      = 1'b0;
  logic rst_bclk_n;

  logic [95:0] frame_samples;
  logic [7:0]  frame_index;
  logic        frame_toggle;

  reset_sync u_reset (
    .clk        (bclk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_bclk_n)
  );

  tdm_rx u_tdm (
    .clk           (bclk),
    .rst_n         (rst_bclk_n),
    .soft_reset    (soft_reset),
    .fsync         (fsync),
    .sdata         (sdata),
    .frame_samples (frame_samples),
    .frame_index   (frame_index),
    .frame_toggle  (frame_toggle)
  );

  // ==========================================================================
  // Frame checker
  // ==========================================================================

  // Every toggle must match the next expected frame, and the held words may
  // change only together with the toggle.
  logic [95:0] expected_samples [$];
  int          expected_index = 0;
  int          errors         = 0;
  int          frames_seen    = 0;
  logic        toggle_seen    = 1'b0;
  logic [95:0] held_samples   = '0;
  bit          corrupt_data   = 1'b0;

  always @(posedge bclk) begin
    #1ns;
    if (frame_toggle !== toggle_seen) begin
      toggle_seen = frame_toggle;
      frames_seen++;
      if (expected_samples.size() == 0) begin
        errors++;
        $display("FAIL unexpected frame %0d", frame_index);
      end else begin
        logic [95:0] expected;
        expected = expected_samples.pop_front();
        if (frame_samples !== expected) begin
          errors++;
          $display("FAIL frame %0d samples %h, expected %h", frame_index, frame_samples, expected);
        end
        if (frame_index !== 8'(expected_index)) begin
          errors++;
          $display("FAIL frame index %0d, expected %0d", frame_index, expected_index);
        end
        expected_index++;
      end
      held_samples = frame_samples;
    end else if (frame_samples !== held_samples) begin
      errors++;
      $display("FAIL held samples changed without a toggle");
    end
  end

  // ==========================================================================
  // TDM source
  // ==========================================================================

  // Data and fsync change on the falling edge, as a TDM master drives them.
  task automatic send_bits(input logic [127:0] frame, input int bits, input int fsync_width);
    for (int i = 0; i < bits; i++) begin
      @(negedge bclk);
      fsync = (i < fsync_width);
      sdata = frame[127 - i] ^ (corrupt_data && i == 40);
    end
  endtask

  function automatic logic [127:0] make_frame(input logic [95:0] samples);
    logic [127:0] frame;
    frame = '0;
    for (int s = 0; s < 4; s++) begin
      frame[127 - 32 * s -: 24] = samples[24 * s +: 24];
      frame[103 - 32 * s -: 8]  = 8'($urandom);
    end
    return frame;
  endfunction

  task automatic send_frame(input int fsync_width, input bit expect_frame);
    logic [95:0] samples;
    samples = {$urandom, $urandom, $urandom};
    if (expect_frame) begin
      expected_samples.push_back(samples);
    end
    send_bits(make_frame(samples), 128, fsync_width);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge bclk);
      fsync = 1'b0;
      sdata = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always #(BCLK_HALF) bclk = !bclk;

  initial begin
    corrupt_data = $test$plusargs("corrupt_data");
    #(250ns);
    rst_n = 1'b1;
    idle(4);

    // frames during soft reset are not taken
    send_frame(1, 1'b0);
    send_frame(1, 1'b0);
    soft_reset = 1'b0;
    idle(3);

    // continuous frames, one-bit and one-slot fsync
    for (int n = 0; n < 6; n++) begin
      send_frame(1, 1'b1);
    end
    for (int n = 0; n < 4; n++) begin
      send_frame(32, 1'b1);
    end

    // early fsync drops the partial frame
    send_bits(make_frame(96'h0), 70, 1);
    send_frame(1, 1'b1);
    send_bits(make_frame(96'h0), 127, 1);
    send_frame(1, 1'b1);

    // gap between frames
    idle(37);
    send_frame(1, 1'b1);
    send_frame(1, 1'b1);

    // soft reset in mid-frame keeps the index and the held words
    send_bits(make_frame(96'h0), 120, 1);
    soft_reset = 1'b1;
    send_bits(make_frame(96'h0), 8, 1);
    idle(10);
    soft_reset = 1'b0;
    idle(5);
    send_frame(1, 1'b1);

    // index wraps after 256 frames
    for (int n = 0; n < 250; n++) begin
      send_frame(1, 1'b1);
    end
    idle(4);

    if (expected_samples.size() != 0) begin
      errors++;
      $display("FAIL %0d frames missing", expected_samples.size());
    end
    if (expected_index < 256) begin
      errors++;
      $display("FAIL index did not wrap");
    end

    if (errors == 0) begin
      $display("PASS tb_tdm_rx: %0d frames", frames_seen);
    end else begin
      $fatal(1, "FAIL tb_tdm_rx: %0d errors", errors);
    end
    $finish;
  end

endmodule
