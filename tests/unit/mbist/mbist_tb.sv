// ============================================================================
// mbist_tb.sv: march test bench over the eight SRAM wrappers
// ============================================================================

// ----------------------------------------------------------------------------
// Enable quiet check
// ----------------------------------------------------------------------------

module bist_quiet_check (
  input logic clk,
  input logic rst_n,
  input logic bist_en,
  input logic men,
  input logic bist_men
);

  // MEN and BIST_MEN low in the cycle before and the cycle after a change
  property quiet_around_change;
    @(posedge clk) disable iff (!rst_n)
      $changed(bist_en) |-> !men && !bist_men && !$past(men) && !$past(bist_men);
  endproperty

  assert property (quiet_around_change)
    else $error("BIST_EN changed next to an enabled cycle in %m");

endmodule

bind coef_sram bist_quiet_check u_quiet_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .bist_en  (u_macro.A_BIST_EN),
  .men      (u_macro.A_MEN),
  .bist_men (u_macro.A_BIST_MEN)
);

bind hist_sram bist_quiet_check u_quiet_check_a (
  .clk      (clk),
  .rst_n    (rst_n),
  .bist_en  (u_macro.A_BIST_EN),
  .men      (u_macro.A_MEN),
  .bist_men (u_macro.A_BIST_MEN)
);

bind hist_sram bist_quiet_check u_quiet_check_b (
  .clk      (clk),
  .rst_n    (rst_n),
  .bist_en  (u_macro.B_BIST_EN),
  .men      (u_macro.B_MEN),
  .bist_men (u_macro.B_BIST_MEN)
);

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

module mbist_tb;

  localparam real PERIOD_NS    = 8.695;
  localparam int  MARCH_CYCLES = 10 * 512 + 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // functional drive
  logic        coef_men  [4];
  logic        coef_wen  [4];
  logic        coef_ren  [4];
  logic [8:0]  coef_addr [4];
  logic [63:0] coef_din  [4];
  logic [63:0] coef_dout [4];

  logic        hist_a_men  [4];
  logic        hist_a_wen  [4];
  logic        hist_a_ren  [4];
  logic [7:0]  hist_a_addr [4];
  logic [31:0] hist_a_din  [4];
  logic [31:0] hist_a_dout [4];
  logic        hist_b_men  [4];
  logic        hist_b_ren  [4];
  logic [7:0]  hist_b_addr [4];
  logic [31:0] hist_b_dout [4];

  logic        start = 1'b0;
  logic        start_allowed = 1'b0;
  logic [15:0] mbist_bus;
  logic [7:0]  sram_fail;
  logic        busy;
  logic        done;
  logic        pass;
  logic        done_pulse;
  logic [7:0]  fail_map;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_coef
    coef_sram u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .men        (coef_men[b]),
      .wen        (coef_wen[b]),
      .ren        (coef_ren[b]),
      .addr       (coef_addr[b]),
      .din        (coef_din[b]),
      .bm         ({64{1'b1}}),
      .dout_q     (coef_dout[b]),
      .mbist_bus  (mbist_bus),
      .mbist_fail (sram_fail[b])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_hist
    hist_sram u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .a_men      (hist_a_men[c]),
      .a_wen      (hist_a_wen[c]),
      .a_ren      (hist_a_ren[c]),
      .a_addr     (hist_a_addr[c]),
      .a_din      (hist_a_din[c]),
      .a_dout_q   (hist_a_dout[c]),
      .b_men      (hist_b_men[c]),
      .b_ren      (hist_b_ren[c]),
      .b_addr     (hist_b_addr[c]),
      .b_dout_q   (hist_b_dout[c]),
      .mbist_bus  (mbist_bus),
      .mbist_fail (sram_fail[4 + c])
    );
  end

  mbist_ctrl u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .start_allowed (start_allowed),
    .sram_fail     (sram_fail),
    .mbist_bus     (mbist_bus),
    .busy          (busy),
    .done          (done),
    .pass          (pass),
    .done_pulse    (done_pulse),
    .fail_map      (fail_map)
  );

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("CHECK FAIL: %s", message);
    end
  endtask

  task automatic idle_all();
    for (int i = 0; i < 4; i++) begin
      coef_men[i]    = 1'b0;
      coef_wen[i]    = 1'b0;
      coef_ren[i]    = 1'b0;
      coef_addr[i]   = '0;
      coef_din[i]    = '0;
      hist_a_men[i]  = 1'b0;
      hist_a_wen[i]  = 1'b0;
      hist_a_ren[i]  = 1'b0;
      hist_a_addr[i] = '0;
      hist_a_din[i]  = '0;
      hist_b_men[i]  = 1'b0;
      hist_b_ren[i]  = 1'b0;
      hist_b_addr[i] = '0;
    end
  endtask

  // Inputs change just after an edge, as if driven by registers.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Functional fill and readback
  // --------------------------------------------------------------------------

  logic [63:0] coef_image [4][512];
  logic [31:0] hist_image [4][256];

  task automatic fill_random();
    for (int a = 0; a < 512; a++) begin
      for (int i = 0; i < 4; i++) begin
        coef_image[i][a] = {$urandom(), $urandom()};
        coef_men[i]  = 1'b1;
        coef_wen[i]  = 1'b1;
        coef_addr[i] = 9'(a);
        coef_din[i]  = coef_image[i][a];
        if (a < 256) begin
          hist_image[i][a] = $urandom();
          hist_a_men[i]  = 1'b1;
          hist_a_wen[i]  = 1'b1;
          hist_a_addr[i] = 8'(a);
          hist_a_din[i]  = hist_image[i][a];
        end else begin
          hist_a_men[i] = 1'b0;
          hist_a_wen[i] = 1'b0;
        end
      end
      next_cycle();
    end
    idle_all();
  endtask

  // A read issued in cycle n is seen on the capture flops in cycle n + 2.
  task automatic read_all(input bit expect_zero, input int skip_sram, output int nonzero_seen);
    nonzero_seen = 0;
    for (int a = 0; a < 512 + 2; a++) begin
      if (a >= 2) begin
        for (int i = 0; i < 4; i++) begin
          logic [63:0] coef_expected;
          coef_expected = expect_zero ? 64'd0 : coef_image[i][a - 2];
          if (i == skip_sram) begin
            if (coef_dout[i] != '0) nonzero_seen++;
          end else begin
            check(coef_dout[i] === coef_expected,
                  $sformatf("u_coef%0d word %0d reads %h, expected %h", i, a - 2, coef_dout[i], coef_expected));
          end
          if (a - 2 < 256) begin
            logic [31:0] hist_expected;
            hist_expected = expect_zero ? 32'd0 : hist_image[i][a - 2];
            if (4 + i == skip_sram) begin
              if (hist_a_dout[i] != '0 || hist_b_dout[i] != '0) nonzero_seen++;
            end else begin
              check(hist_a_dout[i] === hist_expected,
                    $sformatf("u_hist%0d port A word %0d reads %h, expected %h", i, a - 2, hist_a_dout[i], hist_expected));
              check(hist_b_dout[i] === hist_expected,
                    $sformatf("u_hist%0d port B word %0d reads %h, expected %h", i, a - 2, hist_b_dout[i], hist_expected));
            end
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        coef_men[i]    = (a < 512);
        coef_ren[i]    = (a < 512);
        coef_addr[i]   = 9'(a);
        hist_a_men[i]  = (a < 256);
        hist_a_ren[i]  = (a < 256);
        hist_a_addr[i] = 8'(a);
        hist_b_men[i]  = (a < 256);
        hist_b_ren[i]  = (a < 256);
        hist_b_addr[i] = 8'(a);
      end
      next_cycle();
    end
    idle_all();
  endtask

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------

  int inject = 0;
  int expected_sram = -1;

  task automatic apply_fault();
    case (inject)
      1: begin
        force g_coef[2].u_sram.macro_dout[41] = 1'b1;
        expected_sram = 2;
      end
      2: begin
        force g_hist[1].u_sram.macro_b_dout[7] = 1'b0;
        expected_sram = 5;
      end
      3: begin
        force g_hist[3].u_sram.macro_a_dout[30] = 1'b1;
        expected_sram = 7;
      end
      4: begin
        force g_coef[0].u_sram.macro_dout[0] = 1'b0;
        expected_sram = 0;
      end
      default: expected_sram = -1;
    endcase
  endtask

  task automatic release_fault();
    release g_coef[2].u_sram.macro_dout[41];
    release g_hist[1].u_sram.macro_b_dout[7];
    release g_hist[3].u_sram.macro_a_dout[30];
    release g_coef[0].u_sram.macro_dout[0];
  endtask

  // Holds a BIST MEN high in the cycle after BIST_EN rises, to prove the
  // quiet check can fire.
  initial begin
    if ($test$plusargs("break_quiet")) begin
      @(posedge g_hist[1].u_sram.bist_en);
      #1;
      force g_hist[1].u_sram.bist_men = 1'b1;
      next_cycle();
      release g_hist[1].u_sram.bist_men;
    end
  end

  // --------------------------------------------------------------------------
  // March run
  // --------------------------------------------------------------------------

  int march_cycles;

  // Functional reads stay requested through the march on two SRAMs, so the
  // quiet check also covers the wrapper's MEN hold. A second start pulse
  // in the middle must not restart the sequence.
  task automatic run_march(input int limit);
    march_cycles = 0;
    start_allowed = 1'b1;
    start = 1'b1;
    coef_men[1]   = 1'b1;
    coef_ren[1]   = 1'b1;
    hist_a_men[2] = 1'b1;
    hist_a_ren[2] = 1'b1;
    hist_b_men[2] = 1'b1;
    hist_b_ren[2] = 1'b1;
    next_cycle();
    start = 1'b0;
    check(busy, "march did not start");
    while (!done_pulse && march_cycles < limit) begin
      march_cycles++;
      start = (march_cycles == 100);
      next_cycle();
    end
    check(done_pulse, "march did not finish");
    check(march_cycles == MARCH_CYCLES, $sformatf("march took %0d cycles, expected %0d", march_cycles, MARCH_CYCLES));
    check(done && !busy, "done and busy wrong after the march");
    start_allowed = 1'b0;
    idle_all();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int nonzero_seen;
    logic [7:0] expected_map;

    void'($value$plusargs("inject=%d", inject));

    idle_all();
    repeat (3) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    // functional path
    fill_random();
    read_all(1'b0, -1, nonzero_seen);

    // refused start
    start_allowed = 1'b0;
    start = 1'b1;
    next_cycle();
    start = 1'b0;
    next_cycle();
    check(!busy && !done, "march started while not allowed");

    // march
    apply_fault();
    run_march(20000);
    $display("MARCH cycles %0d", march_cycles);
    expected_map = (expected_sram < 0) ? 8'h00 : 8'(1 << expected_sram);
    $display("MARCH pass %0d fail_map %b", pass, fail_map);
    check(pass == (expected_sram < 0), "pass flag wrong");
    check(fail_map == expected_map, $sformatf("fail map %b, expected %b", fail_map, expected_map));

    read_all(1'b1, expected_sram, nonzero_seen);
    if (inject == 1 || inject == 3) begin
      check(nonzero_seen > 0, "stuck-at-one bit not seen in readback");
    end

    // second run clears the result
    if (expected_sram >= 0) begin
      release_fault();
      run_march(20000);
      $display("MARCH rerun pass %0d fail_map %b", pass, fail_map);
      check(pass && fail_map == 8'h00, "second march after release did not pass");
      read_all(1'b1, -1, nonzero_seen);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
