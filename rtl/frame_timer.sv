// ============================================================================
// frame_timer.sv: 384 kHz frame requests and result intake
// ============================================================================

module frame_timer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mclk_srst,
  input  logic             mute_force,
  output logic             soft_reset,
  output logic [5:0]       frame_cycle,
  output logic             frame_tick,
  output logic [3:0]       element_strobe,
  input  logic             position_valid,
  input  logic [25:0]      position,
  input  logic             lock,
  output logic             reacquire,
  output logic             request_toggle,
  output logic [26:0]      request_word,
  input  logic             result_toggle,
  input  logic [1:0][95:0] result_samples,
  input  logic [1:0]       result_window_error,
  output logic [3:0][23:0] frame_samples,
  output logic             mute
);

  // ==========================================================================
  // Synchronized controls
  // ==========================================================================

  logic run_sync;
  logic mute_force_sync;

  // The run flag resets to 0, so the domain stays in soft reset for two cycles after rst_n
  sync_cell u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!mclk_srst),
    .q     (run_sync)
  );

  sync_cell u_mute_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mute_force),
    .q     (mute_force_sync)
  );

  assign soft_reset = !run_sync;

  // ==========================================================================
  // Frame and element timing
  // ==========================================================================

  logic [5:0] cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else if (soft_reset) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 1'b1;
    end
  end

  assign frame_cycle = cycle_q;
  assign frame_tick  = (cycle_q == 6'd63) && !soft_reset;

  always_comb begin
    element_strobe = '0;
    element_strobe[cycle_q[1:0]] = !soft_reset;
  end

  // ==========================================================================
  // Result arrival
  // ==========================================================================

  logic result_sync;
  logic result_reference;
  logic result_edge;
  logic result_seen_q;

  sync_cell u_result_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (result_toggle),
    .q     (result_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_reference <= 1'b0;
    end else begin
      result_reference <= result_sync;
    end
  end

  assign result_edge = (result_sync != result_reference) && !soft_reset;

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic       outstanding_q;
  logic       slot_q;
  logic       underrun_q;
  logic       result_ready;

  assign result_ready = (result_seen_q || result_edge) && (result_sync == slot_q);

  // Toggle and held word keep their values through a soft reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_word   <= '0;
    end else if (frame_tick && position_valid) begin
      request_toggle <= !request_toggle;
      request_word   <= {underrun_q || (outstanding_q && !result_ready), position};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= 1'b0;
      slot_q        <= 1'b0;
      result_seen_q <= 1'b0;
      underrun_q    <= 1'b0;
    end else if (soft_reset) begin
      outstanding_q <= 1'b0;
      slot_q        <= 1'b0;
      result_seen_q <= 1'b0;
      underrun_q    <= 1'b0;
    end else if (frame_tick) begin
      outstanding_q <= position_valid;
      result_seen_q <= 1'b0;
      if (position_valid) begin
        slot_q     <= !request_toggle;
        underrun_q <= 1'b0;
      end else if (outstanding_q && !result_ready) begin
        underrun_q <= 1'b1;
      end
    end else if (result_edge) begin
      result_seen_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Frame samples
  // ==========================================================================

  logic frame_muted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_samples <= '0;
      frame_muted_q <= 1'b0;
      reacquire     <= 1'b0;
    end else if (soft_reset) begin
      frame_samples <= '0;
      frame_muted_q <= 1'b0;
      reacquire     <= 1'b0;
    end else begin
      reacquire <= 1'b0;
      if (frame_tick) begin
        frame_muted_q <= 1'b0;
        if (!outstanding_q) begin
          frame_samples <= '0;
        end else if (result_ready) begin
          if (result_window_error[slot_q]) begin
            frame_samples <= '0;
            frame_muted_q <= 1'b1;
            reacquire     <= 1'b1;
          end else begin
            frame_samples <= result_samples[slot_q];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Mute
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute <= 1'b1;
    end else begin
      mute <= soft_reset || mute_force_sync || !lock || frame_muted_q;
    end
  end

endmodule
