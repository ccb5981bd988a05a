// ============================================================================
// ratio_tracker.sv: input position NCO with frame-locked PI loop
// ============================================================================

module ratio_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        frame_toggle,
  input  logic [7:0]  frame_index,
  input  logic        fixed_ratio,
  input  logic [23:0] ratio,
  input  logic [15:0] loop_config,
  input  logic        frame_tick,
  input  logic        reacquire,
  output logic        position_valid,
  output logic [25:0] position,
  output logic        lock
);

  localparam int          POSITION_BITS  = 38;
  localparam int          RATE_BITS      = 40;
  localparam int          COUNT_BITS     = 17;
  localparam int          FRAME_BITS     = 9;
  localparam int          GAP_BITS       = 11;
  localparam int          QUOTIENT_BITS  = 24;
  localparam logic [7:0]  POSITION_LAG   = 8'd64;
  localparam logic [6:0]  LOCK_EVENTS    = 7'd64;
  localparam logic [16:0] MEASURE_CYCLES = 17'd32768;

  typedef enum logic [2:0] {
    S_START,
    S_MEASURE,
    S_DIVIDE,
    S_ALIGN,
    S_TRACK,
    S_FIXED
  } state_t;

  // ==========================================================================
  // Frame event from the TDM domain
  // ==========================================================================

  logic frame_sync;
  logic frame_reference;
  logic frame_event;
  logic event_delayed;
  logic [7:0] index_q;

  sync_cell u_frame_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_toggle),
    .q     (frame_sync)
  );

  // Reference follows the synchronizer during soft reset, so release creates no event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_reference <= 1'b0;
    end else begin
      frame_reference <= frame_sync;
    end
  end

  assign frame_event = (frame_sync != frame_reference) && !soft_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q       <= '0;
      event_delayed <= 1'b0;
    end else if (soft_reset) begin
      index_q       <= '0;
      event_delayed <= 1'b0;
    end else begin
      event_delayed <= frame_event;
      if (frame_event) begin
        index_q <= frame_index;
      end
    end
  end

  // ==========================================================================
  // Loop settings
  // ==========================================================================

  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [7:0]  threshold;

  assign kp_shift  = loop_config[3:0];
  assign ki_shift  = loop_config[7:4];
  assign threshold = loop_config[15:8];

  // ==========================================================================
  // State registers
  // ==========================================================================

  state_t                          state;
  logic signed [POSITION_BITS-1:0] position_q;
  logic        [RATE_BITS-1:0]     rate_q;
  logic                            valid_q;
  logic                            lock_q;
  logic                            running_q;
  logic signed [POSITION_BITS-1:0] error_q;
  logic                            error_valid_q;
  logic        [COUNT_BITS-1:0]    measure_count_q;
  logic        [FRAME_BITS-1:0]    measure_frames_q;
  logic        [COUNT_BITS-1:0]    divisor_q;
  logic        [COUNT_BITS-1:0]    remainder_q;
  logic        [COUNT_BITS-1:0]    dividend_high;
  logic        [QUOTIENT_BITS-1:0] quotient_q;
  logic        [4:0]               divide_step_q;
  logic        [GAP_BITS-1:0]      gap_q;
  logic        [6:0]               lock_count_q;

  // ==========================================================================
  // Phase error and loop arithmetic
  // ==========================================================================

  logic signed [POSITION_BITS-1:0] target;
  logic signed [POSITION_BITS-1:0] error_next;
  logic        [POSITION_BITS-1:0] error_magnitude;
  logic        [POSITION_BITS-1:0] lock_limit;
  logic        [POSITION_BITS-1:0] loss_limit;
  logic                            error_small;
  logic                            error_large;
  logic        [23:0]              rate_step;
  logic                            advance;
  logic signed [POSITION_BITS-1:0] proportional;
  logic signed [RATE_BITS+1:0]     rate_sum;
  logic        [RATE_BITS-1:0]     rate_next;
  logic signed [POSITION_BITS-1:0] position_next;
  logic                            timeout;

  assign target     = {index_q - POSITION_LAG, 30'd0};
  assign error_next = target - position_q;

  assign error_magnitude = error_q[POSITION_BITS-1] ? -error_q : error_q;
  assign lock_limit      = {10'd0, threshold, 20'd0};
  assign loss_limit      = {7'd0, threshold, 23'd0};
  assign error_small     = error_magnitude <= lock_limit;
  assign error_large     = error_magnitude > loss_limit;

  assign rate_step = fixed_ratio ? ratio : rate_q[RATE_BITS-1 -: 24];
  assign advance   = fixed_ratio ? (running_q || (frame_tick && valid_q)) : 1'b1;

  assign proportional = error_q >>> kp_shift;

  // Integral term saturates so the rate stays within 0 .. 1 - 2^-40
  always_comb begin
    rate_sum = $signed({2'b00, rate_q}) + (RATE_BITS + 2)'(error_q >>> ki_shift);
    if (rate_sum[RATE_BITS+1]) begin
      rate_next = '0;
    end else if (rate_sum[RATE_BITS]) begin
      rate_next = '1;
    end else begin
      rate_next = rate_sum[RATE_BITS-1:0];
    end
  end

  always_comb begin
    position_next = position_q;
    if (advance) begin
      position_next = position_q + $signed({14'd0, rate_step});
    end
    if (error_valid_q && state == S_TRACK) begin
      position_next = position_next + proportional;
    end
  end

  assign timeout       = gap_q == '1;
  assign dividend_high = COUNT_BITS'({measure_frames_q + 1'b1, 6'd0});

  // ==========================================================================
  // Gap since the last frame event
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= '0;
    end else if (soft_reset || event_delayed) begin
      gap_q <= '0;
    end else if (gap_q != '1) begin
      gap_q <= gap_q + 1'b1;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= S_START;
      position_q       <= '0;
      rate_q           <= '0;
      valid_q          <= 1'b0;
      lock_q           <= 1'b0;
      running_q        <= 1'b0;
      error_q          <= '0;
      error_valid_q    <= 1'b0;
      measure_count_q  <= '0;
      measure_frames_q <= '0;
      divisor_q        <= '0;
      remainder_q      <= '0;
      quotient_q       <= '0;
      divide_step_q    <= '0;
      lock_count_q     <= '0;
    end else if (soft_reset) begin
      state            <= S_START;
      position_q       <= '0;
      rate_q           <= '0;
      valid_q          <= 1'b0;
      lock_q           <= 1'b0;
      running_q        <= 1'b0;
      error_q          <= '0;
      error_valid_q    <= 1'b0;
      measure_count_q  <= '0;
      measure_frames_q <= '0;
      divisor_q        <= '0;
      remainder_q      <= '0;
      quotient_q       <= '0;
      divide_step_q    <= '0;
      lock_count_q     <= '0;
    end else begin
      position_q    <= position_next;
      error_valid_q <= 1'b0;

      if (measure_count_q != '1) begin
        measure_count_q <= measure_count_q + 1'b1;
      end

      case (state)

        // wait for the first frame event
        S_START: begin
          valid_q   <= 1'b0;
          lock_q    <= 1'b0;
          running_q <= 1'b0;
          if (event_delayed) begin
            if (fixed_ratio) begin
              position_q <= target;
              valid_q    <= 1'b1;
              lock_q     <= 1'b1;
              state      <= S_FIXED;
            end else begin
              measure_count_q  <= COUNT_BITS'(1);
              measure_frames_q <= '0;
              state            <= S_MEASURE;
            end
          end
        end

        // whole frames over at least 32768 MCLK cycles
        S_MEASURE: begin
          if (timeout) begin
            state <= S_START;
          end else if (event_delayed) begin
            measure_frames_q <= measure_frames_q + 1'b1;
            if (measure_count_q >= MEASURE_CYCLES && dividend_high >= measure_count_q) begin
              rate_q <= {24'hFFFFFF, 16'd0};
              state  <= S_ALIGN;
            end else if (measure_count_q >= MEASURE_CYCLES) begin
              divisor_q     <= measure_count_q;
              remainder_q   <= dividend_high;
              quotient_q    <= '0;
              divide_step_q <= '0;
              state         <= S_DIVIDE;
            end
          end
        end

        // rate preset frames * 2^30 / cycles, one quotient bit a cycle
        S_DIVIDE: begin
          if (divide_step_q == 5'(QUOTIENT_BITS)) begin
            rate_q <= {quotient_q, 16'd0};
            state  <= S_ALIGN;
          end else if ({remainder_q, 1'b0} >= {1'b0, divisor_q}) begin
            remainder_q   <= COUNT_BITS'({remainder_q, 1'b0} - {1'b0, divisor_q});
            quotient_q    <= {quotient_q[QUOTIENT_BITS-2:0], 1'b1};
            divide_step_q <= divide_step_q + 1'b1;
          end else begin
            remainder_q   <= {remainder_q[COUNT_BITS-2:0], 1'b0};
            quotient_q    <= {quotient_q[QUOTIENT_BITS-2:0], 1'b0};
            divide_step_q <= divide_step_q + 1'b1;
          end
        end

        // position to the newest index minus the lag
        S_ALIGN: begin
          if (timeout) begin
            state <= S_START;
          end else if (event_delayed) begin
            position_q   <= target;
            valid_q      <= 1'b1;
            lock_count_q <= '0;
            state        <= S_TRACK;
          end
        end

        // PI loop and lock detect
        S_TRACK: begin
          if (event_delayed) begin
            error_q       <= error_next;
            error_valid_q <= 1'b1;
          end
          if (error_valid_q) begin
            rate_q <= rate_next;
            if (error_small && lock_count_q != LOCK_EVENTS) begin
              lock_count_q <= lock_count_q + 1'b1;
            end else if (!error_small && !lock_q) begin
              lock_count_q <= '0;
            end
            if (error_small && lock_count_q == LOCK_EVENTS - 7'd1) begin
              lock_q <= 1'b1;
            end
          end
          if (reacquire || timeout || (error_valid_q && error_large)) begin
            valid_q <= 1'b0;
            lock_q  <= 1'b0;
            state   <= S_START;
          end
        end

        // fixed ratio: hold the aligned position until the first request
        S_FIXED: begin
          if (frame_tick && valid_q) begin
            running_q <= 1'b1;
          end
          // A stopped BCLK ends the requests here as in tracking, because
          // with rs_en = 0 or core_srst no window error would stop the
          // position before it wraps back into the window.
          if (reacquire || timeout) begin
            valid_q   <= 1'b0;
            lock_q    <= 1'b0;
            running_q <= 1'b0;
            state     <= S_START;
          end
        end

        default: begin
          state <= S_START;
        end

      endcase
    end
  end

  assign position_valid = valid_q;
  assign position       = position_q[POSITION_BITS-1 -: 26];
  assign lock           = lock_q;

endmodule
