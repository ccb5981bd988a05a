// ============================================================================
// tb_wrappers.sv: reset synchronizer, clock mux and clock gate testbench
// ============================================================================

`timescale 1ns/1ps

module tb_wrappers;

  logic clk       = 1'b0;
  logic test_clk  = 1'b0;
  logic rst_n     = 1'b0;
  logic test_mode = 1'b0;
  logic enable    = 1'b0;
  logic test_enable = 1'b0;
  logic rst_sync_n;
  logic clk_out;
  logic clk_gated;
  int   errors = 0;
  bit   wrong_release = 1'b0;

  reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  clock_mux u_mux (
    .clk_func  (clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

  always #5ns clk = !clk;
  always #13ns test_clk = !test_clk;

  task automatic expect_value(input string what, input logic seen, input logic expected);
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: %b, expected %b", what, seen, expected);
    end
  endtask

  // ==========================================================================
  // Functional mode
  // ==========================================================================

  task automatic check_release();
    int release_edge;
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = wrong_release ? 1 : 2;
    for (int i = 1; i <= 3; i++) begin
      @(posedge clk);
      #1ns;
      expect_value($sformatf("rst_sync_n %0d edges after release", i), rst_sync_n, i >= release_edge);
    end
  endtask

  initial begin
    wrong_release = $test$plusargs("wrong_release");
    #1ns;
    expect_value("rst_sync_n during reset", rst_sync_n, 1'b0);
    check_release();

    // assertion is asynchronous
    #2ns;
    rst_n = 1'b0;
    #0.5ns;
    expect_value("rst_sync_n asserted without a clock edge", rst_sync_n, 1'b0);
    #10ns;
    check_release();

    // clock mux and gate in functional mode
    for (int i = 0; i < 20; i++) begin
      @(clk);
      #0.5ns;
      expect_value("clock mux functional", clk_out, clk);
      expect_value("clock gate closed", clk_gated, 1'b0);
    end
    @(negedge clk);
    enable = 1'b1;
    for (int i = 0; i < 20; i++) begin
      @(clk);
      #0.5ns;
      expect_value("clock gate open", clk_gated, clk);
    end
    @(negedge clk);
    enable = 1'b0;

    // ==========================================================================
    // Test mode
    // ==========================================================================

    test_mode   = 1'b1;
    test_enable = 1'b1;
    #1ns;
    rst_n = 1'b0;
    #1ns;
    expect_value("test mode reset asserted", rst_sync_n, 1'b0);
    rst_n = 1'b1;
    #0.1ns;
    expect_value("test mode reset bypass", rst_sync_n, 1'b1);
    for (int i = 0; i < 20; i++) begin
      @(test_clk);
      #0.5ns;
      expect_value("clock mux test", clk_out, test_clk);
    end
    for (int i = 0; i < 20; i++) begin
      @(clk);
      #0.5ns;
      expect_value("clock gate test enable", clk_gated, clk);
    end

    if (errors == 0) begin
      $display("PASS tb_wrappers");
    end else begin
      $fatal(1, "FAIL tb_wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule
