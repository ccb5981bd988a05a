// ============================================================================
// noise_shaper.sv: fifth-order nine-level CIFB modulator, one channel
// ============================================================================

module noise_shaper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        update,
  input  logic        mute,
  input  logic [23:0] sample,
  output logic [3:0]  level
);

  localparam int         STATE_BITS = 26;
  localparam int         SUM_BITS   = 29;
  localparam int         FRACTION   = 24;
  localparam logic [3:0] LEVEL_IDLE = 4'd4;
  localparam logic [3:0] LEVEL_TOP  = 4'd8;

  // ==========================================================================
  // State
  // ==========================================================================

  logic signed [23:0]                 input_q;
  logic signed [STATE_BITS-1:0]       state [5];

  // ==========================================================================
  // Input scaling
  // ==========================================================================

  // Samples are scaled by 3/4 so a full-scale input stays inside the stable range
  logic signed [23:0] scaled;

  assign scaled = $signed(sample) - ($signed(sample) >>> 2);

  // ==========================================================================
  // Quantizer
  // ==========================================================================

  logic signed [SUM_BITS-1:0] u;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_BITS-1:0] quantizer_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [6:0]          level_raw;
  logic        [3:0]          level_next;

  // Rounding to the nearest level adds the bit half a level step below the level LSB
  assign u            = SUM_BITS'(input_q) <<< (FRACTION - 23);
  assign quantizer_in = SUM_BITS'(state[4]) + u;
  assign level_raw    = quantizer_in[FRACTION+4:FRACTION-2] + 7'(quantizer_in[FRACTION-3]) + 7'sd4;

  always_comb begin
    if (level_raw < 7'sd0) begin
      level_next = '0;
    end else if (level_raw > 7'sd8) begin
      level_next = LEVEL_TOP;
    end else begin
      level_next = level_raw[3:0];
    end
  end

  // ==========================================================================
  // Loop filter coefficients
  // ==========================================================================

  // Feed-in and feedback share the coefficient a_i: the input enters every
  // integrator as a_i * u and the quantizer level leaves as a_i * (level - 4) / 4.
  logic signed [SUM_BITS-1:0] feed [5];
  logic signed [SUM_BITS-1:0] three_quarters;
  logic signed [SUM_BITS-1:0] five_eighths;

  // shared partial sums
  assign three_quarters = u - (u >>> 2);
  assign five_eighths   = (u >>> 1) + (u >>> 3);

  assign feed[0] = three_quarters - (u >>> 4);
  assign feed[1] = five_eighths + (u >>> 5);
  assign feed[2] = five_eighths - (u >>> 5);
  assign feed[3] = five_eighths + (u >>> 7);
  assign feed[4] = three_quarters + (u >>> 4);

  function automatic logic signed [SUM_BITS-1:0] feedback(input int stage, input logic [3:0] code);
    logic signed [SUM_BITS-1:0] step;
    step = SUM_BITS'($signed({1'b0, code}) - 5'sd4) <<< (FRACTION - 2);
    case (stage)
      0:       feedback = step - (step >>> 2) - (step >>> 4);
      1:       feedback = (step >>> 1) + (step >>> 3) + (step >>> 5);
      2:       feedback = (step >>> 1) + (step >>> 3) - (step >>> 5);
      3:       feedback = (step >>> 1) + (step >>> 3) + (step >>> 7);
      default: feedback = step - (step >>> 2) + (step >>> 4);
    endcase
  endfunction

  // ==========================================================================
  // Integrator update
  // ==========================================================================

  localparam logic signed [STATE_BITS-1:0] STATE_MAX = {1'b0, {(STATE_BITS - 1){1'b1}}};
  localparam logic signed [STATE_BITS-1:0] STATE_MIN = {1'b1, {(STATE_BITS - 1){1'b0}}};

  logic signed [SUM_BITS-1:0]   base       [5];
  logic signed [SUM_BITS-1:0]   total      [5];
  logic signed [STATE_BITS-1:0] state_next [5];

  // The base terms do not depend on the level, so only the feedback
  // subtraction and saturation follow the quantizer in the one-cycle loop.
  assign base[0] = SUM_BITS'(state[0]) + feed[0];
  assign base[1] = SUM_BITS'(state[1]) + feed[1] + (SUM_BITS'(state[0]) >>> 4);
  assign base[2] = SUM_BITS'(state[2]) + feed[2] + (SUM_BITS'(state[1]) >>> 3);
  assign base[3] = SUM_BITS'(state[3]) + feed[3] + (SUM_BITS'(state[2]) >>> 2);
  assign base[4] = SUM_BITS'(state[4]) + feed[4] + (SUM_BITS'(state[3]) >>> 1);

  // Saturate when the bits above the state width differ from its sign bit
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      total[i] = base[i] - feedback(i, level_next);
      if (total[i][SUM_BITS-1] && !(&total[i][SUM_BITS-2:STATE_BITS-1])) begin
        state_next[i] = STATE_MIN;
      end else if (!total[i][SUM_BITS-1] && (|total[i][SUM_BITS-2:STATE_BITS-1])) begin
        state_next[i] = STATE_MAX;
      end else begin
        state_next[i] = total[i][STATE_BITS-1:0];
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_q <= '0;
      state   <= '{default: '0};
      level   <= LEVEL_IDLE;
    end else if (soft_reset) begin
      input_q <= '0;
      state   <= '{default: '0};
      level   <= LEVEL_IDLE;
    end else if (update) begin
      state   <= state_next;
      level   <= level_next;
      if (mute) begin
        input_q <= '0;
      end else begin
        input_q <= scaled;
      end
    end
  end

endmodule
