// ============================================================================
// tb_cic_interp.sv: CIC interpolator against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_cic_interp;

  localparam int INPUTS  = 160;
  localparam int PERIODS = 4 * INPUTS;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             soft_reset = 1'b1;
  logic [1:0]       element_phase;
  logic [23:0]      sample;
  logic             sample_valid;
  logic [3:0][23:0] channel_samples;

  logic [23:0] inputs   [INPUTS*4];
  logic [23:0] expected [PERIODS*4];
  int          cycle;
  int          checked;
  int          errors;

  cic_interp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .soft_reset      (soft_reset),
    .element_phase   (element_phase),
    .sample          (sample),
    .sample_valid    (sample_valid),
    .channel_samples (channel_samples)
  );

  always #20.345 clk = !clk;

  assign element_phase = 2'(cycle);

  // Input m of channel c arrives in cycle 16 m + 4 + c, as the halfbands deliver it
  always_comb begin
    sample_valid = (cycle % 16) >= 4 && (cycle % 16) <= 7 && (cycle / 16) < INPUTS;
    sample       = sample_valid ? inputs[4 * (cycle / 16) + (cycle % 4)] : 24'h5A5A5A;
  end

  always_ff @(posedge clk) begin
    if (soft_reset) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // Channel c of period q is updated at the end of cycle 4 q + c
  always @(negedge clk) begin
    if (!soft_reset && cycle >= 1 && checked < PERIODS * 4) begin
      if (channel_samples[(cycle - 1) % 4] !== expected[cycle - 1]) begin
        errors++;
        if (errors <= 5) begin
          $display("mismatch period %0d channel %0d: got %h expected %h",
                   (cycle - 1) / 4, (cycle - 1) % 4, channel_samples[(cycle - 1) % 4], expected[cycle - 1]);
        end
      end
      checked++;
    end
  end

  initial begin
    $readmemh("tests/cases/backend_cic_in.hex", inputs);
    $readmemh("tests/cases/backend_cic_out.hex", expected);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    soft_reset <= 1'b0;
    wait (checked == PERIODS * 4);
    @(posedge clk);
    if (errors == 0) begin
      $display("PASS tb_cic_interp %0d outputs", checked);
    end else begin
      $display("FAIL tb_cic_interp %0d of %0d outputs wrong", errors, checked);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_cic_interp watchdog");
    $finish;
  end

endmodule
