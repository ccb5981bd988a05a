// ============================================================================
// tb_noise_shaper.sv: four noise shapers against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_noise_shaper;

  localparam int PERIODS = 6000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             soft_reset = 1'b1;
  logic [3:0]       update;
  logic             mute;
  logic [3:0][23:0] sample;
  logic [3:0][3:0]  level;

  logic [23:0] inputs    [PERIODS*4];
  logic [3:0]  mute_list [PERIODS];
  logic [3:0]  expected  [PERIODS*4];
  int          cycle;
  int          checked;
  int          errors;

  for (genvar c = 0; c < 4; c++) begin : g_shaper
    noise_shaper u_shaper (
      .clk        (clk),
      .rst_n      (rst_n),
      .soft_reset (soft_reset),
      .update     (update[c]),
      .mute       (mute),
      .sample     (sample[c]),
      .level      (level[c])
    );
  end

  always #20.345 clk = !clk;

  // Channel c updates in cycle c of each element period; inputs change only then
  always_comb begin
    update = '0;
    update[cycle % 4] = !soft_reset && cycle < PERIODS * 4;
    mute   = mute_list[(cycle / 4) % PERIODS][0];
    for (int c = 0; c < 4; c++) begin
      sample[c] = (cycle % 4 == c) ? inputs[4 * ((cycle / 4) % PERIODS) + c] : 24'hA5A5A5;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_reset) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (!soft_reset && cycle >= 1 && checked < PERIODS * 4) begin
      if (level[(cycle - 1) % 4] !== expected[cycle - 1]) begin
        errors++;
        if (errors <= 5) begin
          $display("mismatch period %0d channel %0d: got %0d expected %0d",
                   (cycle - 1) / 4, (cycle - 1) % 4, level[(cycle - 1) % 4], expected[cycle - 1]);
        end
      end
      checked++;
    end
  end

  initial begin
    $readmemh("tests/cases/backend_shaper_in.hex", inputs);
    $readmemh("tests/cases/backend_shaper_mute.hex", mute_list);
    $readmemh("tests/cases/backend_shaper_out.hex", expected);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    soft_reset <= 1'b0;
    wait (checked == PERIODS * 4);
    @(posedge clk);
    if (errors == 0) begin
      $display("PASS tb_noise_shaper %0d levels", checked);
    end else begin
      $display("FAIL tb_noise_shaper %0d of %0d levels wrong", errors, checked);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_noise_shaper watchdog");
    $finish;
  end

endmodule
