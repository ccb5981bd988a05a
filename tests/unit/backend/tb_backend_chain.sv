// ============================================================================
// tb_backend_chain.sv: halfbands to element outputs against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_backend_chain;

  localparam int FRAMES = 160;
  localparam int WORDS  = (FRAMES + 1) * 16;

  localparam int SOFT_RESET_CYCLES = 11;
  localparam int RESET_AT          = 1501;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             soft_reset = 1'b1;
  logic [5:0]       frame_cycle;
  logic [3:0]       element_strobe;
  logic [3:0][23:0] frame_samples;
  logic [23:0]      hb_sample;
  logic             hb_valid;
  logic [3:0][23:0] channel_samples;
  logic [3:0][3:0]  level;
  logic [3:0][7:0]  elements;

  logic [23:0] inputs   [FRAMES*4];
  logic [31:0] expected [WORDS];
  int          frame;
  int          checked;
  int          errors;

  // ==========================================================================
  // Units
  // ==========================================================================

  hb_interp u_hb (
    .clk           (clk),
    .rst_n         (rst_n),
    .soft_reset    (soft_reset),
    .frame_cycle   (frame_cycle),
    .frame_samples (frame_samples),
    .sample        (hb_sample),
    .sample_valid  (hb_valid)
  );

  cic_interp u_cic (
    .clk             (clk),
    .rst_n           (rst_n),
    .soft_reset      (soft_reset),
    .element_phase   (frame_cycle[1:0]),
    .sample          (hb_sample),
    .sample_valid    (hb_valid),
    .channel_samples (channel_samples)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    noise_shaper u_shaper (
      .clk        (clk),
      .rst_n      (rst_n),
      .soft_reset (soft_reset),
      .update     (element_strobe[c]),
      .mute       (1'b0),
      .sample     (channel_samples[c]),
      .level      (level[c])
    );

    dwa u_dwa (
      .clk        (clk),
      .rst_n      (rst_n),
      .soft_reset (soft_reset),
      .load       (element_strobe[0]),
      .level      (level[c]),
      .elements   (elements[c])
    );
  end

  // ==========================================================================
  // Frame timing as the frame timer produces it
  // ==========================================================================

  always #20.345 clk = !clk;

  always_comb begin
    element_strobe = '0;
    element_strobe[frame_cycle[1:0]] = !soft_reset;
  end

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

  // ==========================================================================
  // Element word of period q, visible from cycle 1 of the period
  // ==========================================================================

  // Period count restarts with every soft reset
  int period;

  always_ff @(posedge clk) begin
    if (soft_reset) begin
      period <= 0;
    end else if (frame_cycle[1:0] == 2'd1) begin
      period <= period + 1;
    end
  end

  always @(negedge clk) begin
    if (!soft_reset && frame_cycle[1:0] == 2'd1 && checked % WORDS == period && checked < 2 * WORDS) begin
      if (elements !== expected[period]) begin
        errors++;
        if (errors <= 5) begin
          $display("mismatch pass %0d period %0d: got %h expected %h", checked / WORDS, period, elements,
                   expected[period]);
        end
      end
      checked++;
    end
  end

  initial begin
    $readmemh("tests/cases/backend_chain_in.hex", inputs);
    $readmemh("tests/cases/backend_chain_out.hex", expected);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    soft_reset <= 1'b0;

    // Whole run again after the shortest soft reset, taken in mid-stream
    wait (checked == RESET_AT);
    repeat (RESET_AT % 7) @(posedge clk);
    soft_reset <= 1'b1;
    repeat (SOFT_RESET_CYCLES) @(posedge clk);
    checked = WORDS;
    soft_reset <= 1'b0;
    wait (checked == 2 * WORDS);
    @(posedge clk);
    if (errors == 0) begin
      $display("PASS tb_backend_chain %0d element words", checked);
    end else begin
      $display("FAIL tb_backend_chain %0d of %0d element words wrong", errors, checked);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_backend_chain watchdog");
    $finish;
  end

endmodule
