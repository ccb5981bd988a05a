// ============================================================================
// tb_frame_timer.sv: request, result intake, underrun, window error, mute
// ============================================================================

`timescale 1ns / 1ps

module tb_frame_timer;

  localparam real MCLK_HALF = 20.345;
  localparam real CORE_HALF = 4.3475;
  localparam int  NORMAL    = 150;
  localparam int  LATE      = 420;

  logic             mclk = 1'b0;
  logic             core_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             mclk_srst = 1'b1;
  logic             mute_force = 1'b0;
  logic             soft_reset;
  logic [5:0]       frame_cycle;
  logic             frame_tick;
  logic [3:0]       element_strobe;
  logic             position_valid = 1'b0;
  logic [25:0]      position = '0;
  logic             lock = 1'b0;
  logic             reacquire;
  logic             request_toggle;
  logic [26:0]      request_word;
  logic             result_toggle = 1'b0;
  logic [1:0][95:0] result_samples = '0;
  logic [1:0]       result_window_error = '0;
  logic [3:0][23:0] frame_samples;
  logic             mute;

  int errors;

  frame_timer dut (
    .clk                 (mclk),
    .rst_n               (rst_n),
    .mclk_srst           (mclk_srst),
    .mute_force          (mute_force),
    .soft_reset          (soft_reset),
    .frame_cycle         (frame_cycle),
    .frame_tick          (frame_tick),
    .element_strobe      (element_strobe),
    .position_valid      (position_valid),
    .position            (position),
    .lock                (lock),
    .reacquire           (reacquire),
    .request_toggle      (request_toggle),
    .request_word        (request_word),
    .result_toggle       (result_toggle),
    .result_samples      (result_samples),
    .result_window_error (result_window_error),
    .frame_samples       (frame_samples),
    .mute                (mute)
  );

  always #(MCLK_HALF) mclk = !mclk;
  always #(CORE_HALF) core_clk = !core_clk;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("%0t: %s", $time, text);
    end
  endtask

  function automatic logic [95:0] answer(input logic [26:0] word);
    return {word[23:0] ^ 24'h300000, word[23:0] ^ 24'h200000, word[23:0] ^ 24'h100000, word[23:0]};
  endfunction

  // ==========================================================================
  // Core side: answers each request into its slot after a programmable delay
  // ==========================================================================

  int  delay_next = NORMAL;
  bit  error_next;
  int  request_delay;
  bit  request_error;
  int  requests_seen;
  logic [2:0] request_sync;

  // Delay and error are chosen when the request is raised
  always @(posedge mclk) begin
    if (frame_tick && position_valid) begin
      request_delay <= delay_next;
      request_error <= error_next;
    end
  end

  always @(posedge core_clk) begin
    request_sync <= {request_sync[1:0], request_toggle};
    if (request_sync[2] != request_sync[1]) begin
      automatic logic        slot = request_sync[1];
      automatic logic [26:0] word = request_word;
      automatic int          wait_cycles = request_delay;
      automatic bit          window = request_error;
      requests_seen++;
      fork
        begin
          repeat (wait_cycles) @(posedge core_clk);
          result_samples[slot]      <= window ? '0 : answer(word);
          result_window_error[slot] <= window;
          @(posedge core_clk);
          result_toggle <= slot;
        end
      join_none
    end
  end

  // ==========================================================================
  // Tracker side: position advances every tick while valid
  // ==========================================================================

  always @(posedge mclk) begin
    if (frame_tick && position_valid) begin
      position <= position + 26'h0123457;
    end
  end

  // ==========================================================================
  // Frame checks at each tick
  // ==========================================================================

  logic [26:0]      last_word;
  logic [3:0][23:0] last_samples;
  bit               outstanding;
  int               ticks;
  string            expect_kind = "answer";

  task automatic check_tick();
    @(negedge mclk);
    while (!frame_tick) @(negedge mclk);
    @(negedge mclk);
    ticks++;
    case (expect_kind)
      "answer": if (outstanding && frame_samples !== answer(last_word)) fail("frame samples are not the answer");
      "repeat": if (frame_samples !== last_samples) fail("frame samples not repeated on underrun");
      "zero":   if (frame_samples !== '0) fail("frame samples not zero");
      default:  ;
    endcase
    last_samples = frame_samples;
    outstanding  = position_valid;
    last_word    = request_word;
  endtask

  initial begin
    repeat (3) @(posedge mclk);
    rst_n = 1'b1;
    repeat (5) @(posedge mclk);

    // mute while in soft reset and while not locked
    if (!mute || !soft_reset) fail("not muted in soft reset");
    mclk_srst = 1'b0;
    repeat (4) @(posedge mclk);
    if (soft_reset || frame_cycle > 6'd2) fail("soft reset release or frame count wrong");
    if (!mute) fail("not muted while unlocked");

    // no position: no request, zero samples
    expect_kind = "zero";
    repeat (2) check_tick();
    if (requests_seen != 0) fail("request raised without a valid position");

    // normal traffic
    @(posedge mclk);
    position_valid <= 1'b1;
    lock <= 1'b1;
    expect_kind = "answer";
    repeat (8) check_tick();
    if (mute) fail("muted while locked");
    if (request_word[26]) fail("underrun flag without an underrun");

    // one late answer: repeat, underrun flag, then the next answer on time
    delay_next = LATE;
    check_tick();
    delay_next = NORMAL;
    expect_kind = "repeat";
    check_tick();
    if (!request_word[26]) fail("underrun_prev not set after an underrun");
    expect_kind = "answer";
    repeat (3) check_tick();
    if (request_word[26]) fail("underrun_prev not cleared");

    // window error: zero samples, muted frame, reacquire pulse
    error_next = 1'b1;
    check_tick();
    error_next = 1'b0;
    fork
      begin
        expect_kind = "zero";
        check_tick();
      end
      begin
        @(posedge reacquire);
      end
    join
    @(negedge mclk);
    if (!mute) fail("window error frame not muted");
    expect_kind = "answer";
    repeat (3) check_tick();
    if (mute) fail("mute held after the window error frame");

    // mute_force through its synchronizer
    mute_force = 1'b1;
    repeat (4) @(posedge mclk);
    if (!mute) fail("mute_force ignored");
    mute_force = 1'b0;
    repeat (4) @(posedge mclk);
    if (mute) fail("mute_force not released");

    // soft reset in mid-traffic: toggle held, no extra or lost request
    repeat (23) @(posedge mclk);
    begin
      automatic logic toggle_before = request_toggle;
      automatic int   seen_before;
      mclk_srst = 1'b1;
      repeat (100) begin
        @(posedge mclk);
        if (soft_reset && request_toggle !== toggle_before) fail("request toggle moved in soft reset");
      end
      repeat (400) @(posedge core_clk);
      seen_before = requests_seen;
      mclk_srst = 1'b0;
      repeat (6) @(posedge mclk);
      if (requests_seen != seen_before) fail("soft reset release raised a request");
    end
    outstanding = 1'b0;
    expect_kind = "zero";
    check_tick();
    expect_kind = "answer";
    repeat (4) check_tick();

    if (errors == 0) begin
      $display("PASS tb_frame_timer %0d ticks, %0d requests", ticks, requests_seen);
    end else begin
      $display("FAIL tb_frame_timer %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_frame_timer watchdog");
    $finish;
  end

endmodule
