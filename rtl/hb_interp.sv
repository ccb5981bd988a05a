// ============================================================================
// hb_interp.sv: two halfband interpolators, 384 kHz to 1.536 MHz
// ============================================================================

module hb_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             soft_reset,
  input  logic [5:0]       frame_cycle,
  input  logic [3:0][23:0] frame_samples,
  output logic [23:0]      sample,
  output logic             sample_valid
);

  localparam int FIRST_TAPS       = 6;
  localparam int SECOND_TAPS      = 4;
  localparam int SUM_BITS         = 25;
  localparam int COEF_BITS        = 18;
  localparam int PRODUCT_BITS     = SUM_BITS + COEF_BITS;
  localparam int ACCUMULATOR_BITS = 44;
  localparam int COEF_SHIFT       = 17;

  localparam logic signed [ACCUMULATOR_BITS-1:0] SAMPLE_MAX = (ACCUMULATOR_BITS'(1) <<< 23) - 1;
  localparam logic signed [ACCUMULATOR_BITS-1:0] SAMPLE_MIN = -(ACCUMULATOR_BITS'(1) <<< 23);

  // ==========================================================================
  // Schedule within the 64-cycle frame
  // ==========================================================================

  // Cycle 0 shifts the new frame into the input history, cycles 1-24 run the
  // first halfband, cycles 2-17 and 29-44 run the second halfband on the even
  // and odd outputs of the first, and output (c, j) leaves in cycle 4 + 16 j + c.
  localparam logic [5:0] FIRST_SHIFT  = 6'd0;
  localparam logic [5:0] EVEN_START   = 6'd2;
  localparam logic [5:0] ODD_START    = 6'd29;
  localparam logic [5:0] GROUP_CYCLES = 6'd16;

  // ==========================================================================
  // Histories
  // ==========================================================================

  // The second halfband sees its input as alternating even and odd outputs of
  // the first. The even outputs are entries 6-9 of the input history, so only
  // the odd outputs are stored, newest first, each shifted in when its channel
  // finishes (cycles 9, 15, 21, 27), after that channel's even-group reads.
  logic [3:0][2*FIRST_TAPS-1:0][23:0] first_history;
  logic [3:0][SECOND_TAPS-1:0][23:0]  odd_history;

  // During soft reset the input history shifts in zeros every cycle, which
  // clears it within twelve cycles without a clear term on every bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_history <= '0;
    end else if (soft_reset) begin
      for (int c = 0; c < 4; c++) begin
        first_history[c] <= {first_history[c][2*FIRST_TAPS-2:0], 24'd0};
      end
    end else if (frame_cycle == FIRST_SHIFT) begin
      for (int c = 0; c < 4; c++) begin
        first_history[c] <= {first_history[c][2*FIRST_TAPS-2:0], frame_samples[c]};
      end
    end
  end

  // ==========================================================================
  // First halfband sequencer
  // ==========================================================================

  logic       first_active;
  logic [1:0] first_channel;
  logic [2:0] first_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_active  <= 1'b0;
      first_channel <= '0;
      first_tap     <= '0;
    end else if (soft_reset) begin
      first_active  <= 1'b0;
      first_channel <= '0;
      first_tap     <= '0;
    end else if (frame_cycle == FIRST_SHIFT) begin
      first_active  <= 1'b1;
      first_channel <= '0;
      first_tap     <= '0;
    end else if (first_active) begin
      if (first_tap == 3'(FIRST_TAPS - 1)) begin
        first_tap     <= '0;
        first_channel <= first_channel + 1'b1;
        if (first_channel == 2'd3) begin
          first_active <= 1'b0;
        end
      end else begin
        first_tap <= first_tap + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Second halfband sequencer
  // ==========================================================================

  logic       second_active;
  logic       second_group;
  logic [3:0] second_step;
  logic [5:0] even_offset;
  logic [5:0] odd_offset;

  assign even_offset = frame_cycle - EVEN_START;
  assign odd_offset  = frame_cycle - ODD_START;

  always_comb begin
    second_active = 1'b0;
    second_group  = 1'b0;
    second_step   = '0;
    if (even_offset < GROUP_CYCLES) begin
      second_active = 1'b1;
      second_step   = even_offset[3:0];
    end else if (odd_offset < GROUP_CYCLES) begin
      second_active = 1'b1;
      second_group  = 1'b1;
      second_step   = odd_offset[3:0];
    end
  end

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  function automatic logic signed [COEF_BITS-1:0] first_coef(input logic [2:0] tap);
    case (tap)
      3'd0:    first_coef = 18'sd80910;
      3'd1:    first_coef = -18'sd21009;
      3'd2:    first_coef = 18'sd7511;
      3'd3:    first_coef = -18'sd2339;
      3'd4:    first_coef = 18'sd526;
      default: first_coef = -18'sd63;
    endcase
  endfunction

  function automatic logic signed [COEF_BITS-1:0] second_coef(input logic [1:0] tap);
    case (tap)
      2'd0:    second_coef = 18'sd78744;
      2'd1:    second_coef = -18'sd16312;
      2'd2:    second_coef = 18'sd3502;
      default: second_coef = -18'sd398;
    endcase
  endfunction

  function automatic logic signed [23:0] round_saturate(input logic signed [ACCUMULATOR_BITS-1:0] total);
    logic signed [ACCUMULATOR_BITS-1:0] rounded;
    rounded = (total + (ACCUMULATOR_BITS'(1) <<< (COEF_SHIFT - 1))) >>> COEF_SHIFT;
    if (rounded > SAMPLE_MAX) begin
      round_saturate = 24'h7FFFFF;
    end else if (rounded < SAMPLE_MIN) begin
      round_saturate = 24'h800000;
    end else begin
      round_saturate = rounded[23:0];
    end
  endfunction

  // ==========================================================================
  // First halfband multiply-accumulate
  // ==========================================================================

  logic signed [SUM_BITS-1:0]         first_sum_q;
  logic signed [COEF_BITS-1:0]        first_coef_q;
  logic signed [PRODUCT_BITS-1:0]     first_product_q;
  logic signed [ACCUMULATOR_BITS-1:0] first_accumulator_q;
  logic [2:0]                         first_valid_q;
  logic [1:0]                         first_begin_q;
  logic [2:0]                         first_end_q;
  logic [2:0][1:0]                    first_channel_q;
  logic signed [23:0]                 first_near;
  logic signed [23:0]                 first_far;

  assign first_near = first_history[first_channel][3'(FIRST_TAPS - 1) - first_tap];
  assign first_far  = first_history[first_channel][4'(FIRST_TAPS) + 4'(first_tap)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sum_q         <= '0;
      first_coef_q        <= '0;
      first_product_q     <= '0;
      first_accumulator_q <= '0;
      first_valid_q       <= '0;
      first_begin_q       <= '0;
      first_end_q         <= '0;
      first_channel_q     <= '0;
      odd_history         <= '0;
    end else if (soft_reset) begin
      first_sum_q         <= '0;
      first_coef_q        <= '0;
      first_product_q     <= '0;
      first_accumulator_q <= '0;
      first_valid_q       <= '0;
      first_begin_q       <= '0;
      first_end_q         <= '0;
      first_channel_q     <= '0;
      odd_history         <= '0;
    end else begin
      // pair sum
      first_sum_q        <= SUM_BITS'(first_near) + SUM_BITS'(first_far);
      first_coef_q       <= first_coef(first_tap);
      first_valid_q      <= {first_valid_q[1:0], first_active};
      first_begin_q      <= {first_begin_q[0], first_tap == '0};
      first_end_q        <= {first_end_q[1:0], first_tap == 3'(FIRST_TAPS - 1)};
      first_channel_q    <= {first_channel_q[1:0], first_channel};

      // product
      first_product_q <= first_sum_q * first_coef_q;

      // accumulate
      if (first_valid_q[1]) begin
        if (first_begin_q[1]) begin
          first_accumulator_q <= ACCUMULATOR_BITS'(first_product_q);
        end else begin
          first_accumulator_q <= first_accumulator_q + ACCUMULATOR_BITS'(first_product_q);
        end
      end

      // round into the odd history of the channel
      if (first_valid_q[2] && first_end_q[2]) begin
        odd_history[first_channel_q[2]] <= {odd_history[first_channel_q[2]][SECOND_TAPS-2:0],
                                            round_saturate(first_accumulator_q)};
      end
    end
  end

  // ==========================================================================
  // Second halfband multiply-accumulate
  // ==========================================================================

  logic signed [SUM_BITS-1:0]         second_sum_q;
  logic signed [COEF_BITS-1:0]        second_coef_q;
  logic signed [PRODUCT_BITS-1:0]     second_product_q;
  logic signed [ACCUMULATOR_BITS-1:0] second_accumulator_q;
  logic [2:0]                         second_valid_q;
  logic [1:0]                         second_begin_q;
  logic [2:0]                         second_end_q;
  logic [2:0][1:0]                    second_channel_q;
  logic [3:0][23:0]                   second_odd;
  logic [1:0]                         second_channel;
  logic [1:0]                         second_tap;
  logic [2:0]                         near_slot;
  logic [2:0]                         far_slot;
  logic signed [23:0]                 second_near;
  logic signed [23:0]                 second_far;

  // Window entry n is an even output (input history 6 + n/2) or an odd output
  // (odd history n/2), alternating, with the odd outputs first in the odd group.
  function automatic logic [23:0] window(input logic [1:0] channel, input logic [2:0] slot, input logic group,
                                         input logic [3:0][2*FIRST_TAPS-1:0][23:0] inputs,
                                         input logic [3:0][SECOND_TAPS-1:0][23:0] odds);
    if (slot[0] ^ group) begin
      window = odds[channel][slot[2:1]];
    end else begin
      window = inputs[channel][4'(FIRST_TAPS) + 4'(slot[2:1])];
    end
  endfunction

  assign second_channel = second_step[3:2];
  assign second_tap     = second_step[1:0];
  assign near_slot      = 3'(SECOND_TAPS - 1) - 3'(second_tap);
  assign far_slot       = 3'(SECOND_TAPS) + 3'(second_tap);
  assign second_near    = window(second_channel, near_slot, second_group, first_history, odd_history);
  assign second_far     = window(second_channel, far_slot, second_group, first_history, odd_history);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_sum_q         <= '0;
      second_coef_q        <= '0;
      second_product_q     <= '0;
      second_accumulator_q <= '0;
      second_valid_q       <= '0;
      second_begin_q       <= '0;
      second_end_q         <= '0;
      second_channel_q     <= '0;
      second_odd           <= '0;
    end else if (soft_reset) begin
      second_sum_q         <= '0;
      second_coef_q        <= '0;
      second_product_q     <= '0;
      second_accumulator_q <= '0;
      second_valid_q       <= '0;
      second_begin_q       <= '0;
      second_end_q         <= '0;
      second_channel_q     <= '0;
      second_odd           <= '0;
    end else begin
      // pair sum
      second_sum_q     <= SUM_BITS'(second_near) + SUM_BITS'(second_far);
      second_coef_q    <= second_coef(second_tap);
      second_valid_q   <= {second_valid_q[1:0], second_active};
      second_begin_q   <= {second_begin_q[0], second_tap == '0};
      second_end_q     <= {second_end_q[1:0], second_tap == 2'(SECOND_TAPS - 1)};
      second_channel_q <= {second_channel_q[1:0], second_channel};

      // product
      second_product_q <= second_sum_q * second_coef_q;

      // accumulate
      if (second_valid_q[1]) begin
        if (second_begin_q[1]) begin
          second_accumulator_q <= ACCUMULATOR_BITS'(second_product_q);
        end else begin
          second_accumulator_q <= second_accumulator_q + ACCUMULATOR_BITS'(second_product_q);
        end
      end

      // round into the odd-phase output
      if (second_valid_q[2] && second_end_q[2]) begin
        second_odd[second_channel_q[2]] <= round_saturate(second_accumulator_q);
      end
    end
  end

  // ==========================================================================
  // Output to the CIC
  // ==========================================================================

  logic [1:0] output_channel;
  logic       output_slot;

  assign output_channel = 2'(frame_cycle[3:0] - 4'd3);
  assign output_slot    = (frame_cycle[3:0] >= 4'd3) && (frame_cycle[3:0] <= 4'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      sample_valid <= 1'b0;
    end else if (soft_reset) begin
      sample       <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= output_slot;
      if (output_slot) begin
        if (frame_cycle[4]) begin
          sample <= second_odd[output_channel];
        end else if (frame_cycle[5]) begin
          sample <= odd_history[output_channel][2];
        end else begin
          sample <= first_history[output_channel][FIRST_TAPS + 2];
        end
      end
    end
  end

endmodule
