// ============================================================================
// tb_hb_interp.sv: halfband interpolators against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_hb_interp;

  localparam int FRAMES  = 96;
  localparam int OUTPUTS = (FRAMES + 1) * 16;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             soft_reset = 1'b1;
  logic [5:0]       frame_cycle;
  logic [3:0][23:0] frame_samples;
  logic [23:0]      sample;
  logic             sample_valid;

  logic [23:0] inputs   [FRAMES*4];
  logic [23:0] expected [OUTPUTS];
  int          frame;
  int          checked;
  int          errors;

  hb_interp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .soft_reset    (soft_reset),
    .frame_cycle   (frame_cycle),
    .frame_samples (frame_samples),
    .sample        (sample),
    .sample_valid  (sample_valid)
  );

  always #20.345 clk = !clk;

  // Frame timing and samples as the frame timer produces them
  always_ff @(posedge clk) begin
    if (soft_reset) begin
      frame_cycle   <= '0;
      frame_samples <= '0;
      frame         <= 0;
    end else begin
      frame_cycle <= frame_cycle + 1'b1;
      if (frame_cycle == 6'd63) begin
        for (int c = 0; c < 4; c++) begin
          frame_samples[c] <= (frame < FRAMES) ? inputs[4*frame+c] : 24'd0;
        end
        frame <= frame + 1;
      end
    end
  end

  // Compare every output slot
  always @(negedge clk) begin
    if (!soft_reset && sample_valid && checked < OUTPUTS) begin
      if (sample !== expected[checked]) begin
        errors++;
        if (errors <= 5) begin
          $display("mismatch output %0d (frame %0d j %0d c %0d): got %h expected %h",
                   checked, checked / 16, (checked / 4) % 4, checked % 4, sample, expected[checked]);
        end
      end
      checked++;
    end
  end

  initial begin
    $readmemh("tests/cases/backend_hb_in.hex", inputs);
    $readmemh("tests/cases/backend_hb_out.hex", expected);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    soft_reset <= 1'b0;
    wait (checked == OUTPUTS);
    @(posedge clk);
    if (errors == 0) begin
      $display("PASS tb_hb_interp %0d outputs", checked);
    end else begin
      $display("FAIL tb_hb_interp %0d of %0d outputs wrong", errors, checked);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_hb_interp watchdog");
    $finish;
  end

endmodule
