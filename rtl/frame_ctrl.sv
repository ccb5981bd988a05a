// ============================================================================
// frame_ctrl.sv: resampler frame intake, window guard and tap sequencer
// ============================================================================

module frame_ctrl #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        resampler_enable,
  input  logic        request_toggle,
  input  logic [26:0] request_word,
  input  logic [7:0]  last_written_index,
  input  logic        history_valid,
  output logic        datapath_enable,
  output logic        tap_valid,
  output logic [6:0]  tap_index,
  output logic [5:0]  frame_phase,
  output logic [11:0] frame_fraction,
  output logic        history_read,
  output logic [7:0]  history_address,
  output logic [7:0]  history_address_second,
  output logic        history_first,
  output logic        history_last,
  output logic        history_busy,
  input  logic        results_valid,
  output logic        frame_check,
  output logic        zero_write,
  output logic        frame_window_error,
  output logic        frame_slot,
  input  logic        latency_clear,
  output logic [15:0] latency_max,
  output logic [31:0] frame_count,
  output logic [31:0] underrun_count,
  output logic [31:0] window_error_count,
  output logic [25:0] last_position,
  output logic        underrun_event,
  output logic        window_error_event
);

  localparam int       TAP_STEP  = LANES / 4;
  localparam bit [6:0] LAST_TAP  = 7'(128 - TAP_STEP);
  localparam bit [7:0] LAG_MIN    = 8'd8;
  localparam bit [7:0] LAG_MAX    = 8'd120;
  localparam bit [7:0] DEPTH_FULL = LAG_MAX + 8'd128;
  localparam bit [7:0] DEPTH_MIN  = LAG_MIN + 8'd128;
  localparam int       DELAY      = 3;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    RUN,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        request_sync;
  logic        request_reference_q;
  logic        request_previous_q;
  logic        request_pending;
  logic [26:0] request_q;
  logic [7:0]  lag;
  logic [7:0]  depth_lag;
  logic        window_ok;
  logic        history_write;
  logic [7:0]  written_index_q;
  logic        written_q;
  logic [7:0]  missing_q;
  logic [7:0]  missing_next;
  logic [7:0]  depth_reference_q;
  logic        history_deep_q;
  logic        result_write;
  logic [15:0] latency_count_q;
  logic [15:0] latency_value;

  logic [DELAY-1:0]      delay_valid_q;
  logic [DELAY-1:0]      delay_first_q;
  logic [DELAY-1:0]      delay_last_q;
  logic [DELAY-1:0][6:0] delay_tap_q;

  // --------------------------------------------------------------------------
  // Request intake
  // --------------------------------------------------------------------------

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_pending = request_sync != request_reference_q;

  // The reference follows the synchronizer while the datapath is in soft
  // reset, so a request raised during the reset is neither taken nor kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_reference_q <= 1'b0;
      request_previous_q  <= 1'b0;
    end else begin
      request_previous_q <= request_sync;
      if (soft_reset || (state_q == IDLE && request_pending)) begin
        request_reference_q <= request_sync;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q  <= '0;
      frame_slot <= 1'b0;
    end else if (!soft_reset && state_q == IDLE && request_pending) begin
      request_q  <= request_word;
      frame_slot <= request_sync;
    end
  end

  assign frame_phase    = request_q[17:12];
  assign frame_fraction = request_q[11:0];
  assign last_position  = request_q[25:0];

  // --------------------------------------------------------------------------
  // History depth
  // --------------------------------------------------------------------------

  // Every write moves the write index, so a change of it counts one frame.
  // The count sees rst_n only, because the history is kept through the soft
  // reset. missing_q is the number of frames the history lacks to hold
  // DEPTH_FULL, which covers every lag of the window.
  assign history_write = history_valid && (!written_q || last_written_index != written_index_q);

  always_comb begin
    missing_next = missing_q;
    if (missing_q != '0) begin
      missing_next = missing_q - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q         <= 1'b0;
      written_index_q   <= '0;
      missing_q         <= DEPTH_FULL;
      depth_reference_q <= '0;
      history_deep_q    <= 1'b0;
    end else begin
      written_q       <= history_valid;
      written_index_q <= last_written_index;
      if (history_write) begin
        missing_q         <= missing_next;
        depth_reference_q <= last_written_index + missing_next;
        history_deep_q    <= missing_next <= DEPTH_FULL - DEPTH_MIN;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window check
  // --------------------------------------------------------------------------

  // The taps must lie in the written history, lag + 128 <= depth. This is
  // checked as a second lag from the write index moved ahead by the missing
  // frames, against the same bound, so both subtractions run in parallel and
  // every bound is a constant. While the history fills the reference stays
  // put, so it is exact even in the cycle of a write. Once it is full the
  // reference trails a write by one cycle, where the bound on lag decides.
  assign lag       = last_written_index - request_q[25:18];
  assign depth_lag = depth_reference_q - request_q[25:18];
  assign window_ok = history_deep_q && lag >= LAG_MIN && lag <= LAG_MAX && depth_lag <= LAG_MAX;

  // --------------------------------------------------------------------------
  // Frame sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q            <= IDLE;
      tap_valid          <= 1'b0;
      tap_index          <= '0;
      zero_write         <= 1'b0;
      frame_window_error <= 1'b0;
    end else if (soft_reset) begin
      state_q            <= IDLE;
      tap_valid          <= 1'b0;
      tap_index          <= '0;
      zero_write         <= 1'b0;
      frame_window_error <= 1'b0;
    end else begin
      zero_write <= 1'b0;
      case (state_q)
        IDLE: begin
          if (request_pending) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          if (resampler_enable && window_ok) begin
            state_q            <= RUN;
            tap_valid          <= 1'b1;
            tap_index          <= '0;
            frame_window_error <= 1'b0;
          end else begin
            state_q            <= IDLE;
            zero_write         <= 1'b1;
            frame_window_error <= resampler_enable;
          end
        end
        RUN: begin
          if (tap_index == LAST_TAP) begin
            state_q   <= DRAIN;
            tap_valid <= 1'b0;
          end else begin
            tap_index <= tap_index + 7'(TAP_STEP);
          end
        end
        DRAIN: begin
          if (results_valid) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign history_busy = state_q != IDLE;
  assign frame_check  = state_q == CHECK;

  // Gate enable runs one cycle ahead of the gated registers and stays on
  // through the edge that clears the lanes' result strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= soft_reset
                       || (state_q == IDLE && request_pending)
                       || state_q == RUN
                       || (state_q == CHECK && resampler_enable && window_ok)
                       || (state_q == DRAIN && !results_valid);
    end
  end

  // --------------------------------------------------------------------------
  // History read stream
  // --------------------------------------------------------------------------

  // The history read runs four cycles behind the coefficient read, so the
  // sample and the interpolated coefficient meet at the lane input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid_q <= '0;
      delay_first_q <= '0;
      delay_last_q  <= '0;
      delay_tap_q   <= '0;
    end else if (soft_reset) begin
      delay_valid_q <= '0;
      delay_first_q <= '0;
      delay_last_q  <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[DELAY-2:0], tap_valid};
      delay_first_q <= {delay_first_q[DELAY-2:0], tap_valid && tap_index == '0};
      delay_last_q  <= {delay_last_q[DELAY-2:0], tap_valid && tap_index == LAST_TAP};
      delay_tap_q   <= {delay_tap_q[DELAY-2:0], tap_index};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read           <= 1'b0;
      history_first          <= 1'b0;
      history_last           <= 1'b0;
      history_address        <= '0;
      history_address_second <= '0;
    end else if (soft_reset) begin
      history_read  <= 1'b0;
      history_first <= 1'b0;
      history_last  <= 1'b0;
    end else begin
      history_read           <= delay_valid_q[DELAY-1];
      history_first          <= delay_first_q[DELAY-1];
      history_last           <= delay_last_q[DELAY-1];
      history_address        <= request_q[25:18] - {1'b0, delay_tap_q[DELAY-1]};
      history_address_second <= request_q[25:18] - {1'b0, delay_tap_q[DELAY-1]} - 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Latency monitor
  // --------------------------------------------------------------------------

  // The count starts at 2 in the cycle after the synchronizer output changes,
  // which counts from the edge at which its first stage changed.
  assign result_write  = zero_write || results_valid;
  assign latency_value = latency_count_q + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count_q <= '0;
      latency_max     <= '0;
    end else begin
      if (request_sync != request_previous_q) begin
        latency_count_q <= 16'd2;
      end else if (latency_count_q != 16'hFFFF) begin
        latency_count_q <= latency_count_q + 16'd1;
      end

      if (latency_clear) begin
        latency_max <= result_write ? latency_value : '0;
      end else if (result_write && latency_value > latency_max) begin
        latency_max <= latency_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters and events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count        <= '0;
      underrun_count     <= '0;
      window_error_count <= '0;
      underrun_event     <= 1'b0;
      window_error_event <= 1'b0;
    end else begin
      underrun_event     <= 1'b0;
      window_error_event <= 1'b0;

      if (!soft_reset && state_q == CHECK && request_q[26]) begin
        underrun_count <= underrun_count + 32'd1;
        underrun_event <= 1'b1;
      end

      if (!soft_reset && state_q == CHECK && resampler_enable && !window_ok) begin
        window_error_count <= window_error_count + 32'd1;
        window_error_event <= 1'b1;
      end

      if (state_q == DRAIN && results_valid) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

endmodule
