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
  localparam int         SUM_BITS   = 28;
  localparam int         FRACTION   = 24;
  localparam logic [3:0] LEVEL_IDLE = 4'd4;
  localparam logic [3:0] LEVEL_TOP  = 4'd8;

  // ==========================================================================
  // State
  // ==========================================================================

  // The next level and states are worked out in the four cycles after each
  // update, one integrator per cycle, so update must come exactly every
  // fourth cycle as element_strobe does. Integrators x5 .. x2 turn through
  // ring[0] .. ring[3] every cycle, highest stage first, and x1 is kept in
  // its own register.
  logic signed [23:0]           input_q;
  logic signed [STATE_BITS-1:0] ring [4];
  logic signed [STATE_BITS-1:0] first;
  logic        [3:0]            level_pending;
  logic        [3:0]            stage;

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
  logic        [3:0]          level_used;

  // Rounding to the nearest level adds the bit half a level step below the level LSB
  assign u            = SUM_BITS'(input_q) <<< (FRACTION - 23);
  assign quantizer_in = SUM_BITS'(ring[0]) + u;
  assign level_raw    = 7'($signed(quantizer_in[SUM_BITS-1:FRACTION-2])) + 7'(quantizer_in[FRACTION-3]) + 7'sd4;

  always_comb begin
    if (level_raw < 7'sd0) begin
      level_next = '0;
    end else if (level_raw > 7'sd8) begin
      level_next = LEVEL_TOP;
    end else begin
      level_next = level_raw[3:0];
    end
  end

  assign level_used = stage[0] ? level_next : level_pending;

  // ==========================================================================
  // Loop filter input
  // ==========================================================================

  // Feed-in and feedback share the coefficient a_i, and the feedback step is a
  // multiple of 2^22 while no shift exceeds 7, so a_i * u - a_i * step equals
  // the same shift sum taken of v = u - step with identical floor rounding.
  logic signed [SUM_BITS-1:0] step;
  logic signed [SUM_BITS-1:0] v;

  assign step = SUM_BITS'($signed({1'b0, level_used}) - 5'sd4) <<< (FRACTION - 2);
  assign v    = u - step;

  // ==========================================================================
  // Shared integrator datapath
  // ==========================================================================

  // Coefficient terms per stage, a subtracted term enters inverted with a carry
  //   stage 0 (x5): v - v/4 + v/16     stage 2 (x3): v/2 + v/8 - v/32
  //   stage 1 (x4): v/2 + v/8 + v/128  stage 3 (x2): v/2 + v/8 + v/32
  logic signed [SUM_BITS-1:0] chain;
  logic signed [SUM_BITS-1:0] term_one;
  logic signed [SUM_BITS-1:0] term_two;
  logic signed [SUM_BITS-1:0] term_three;
  logic        [1:0]          carry_in;
  logic signed [SUM_BITS-1:0] total;
  logic signed [SUM_BITS-1:0] total_first;

  always_comb begin
    if (stage[0]) begin
      chain      = SUM_BITS'(ring[1]) >>> 1;
      term_one   = v;
      term_two   = ~(v >>> 2);
      term_three = v >>> 4;
    end else if (stage[1]) begin
      chain      = SUM_BITS'(ring[1]) >>> 2;
      term_one   = v >>> 1;
      term_two   = v >>> 3;
      term_three = v >>> 7;
    end else if (stage[2]) begin
      chain      = SUM_BITS'(ring[1]) >>> 3;
      term_one   = v >>> 1;
      term_two   = v >>> 3;
      term_three = ~(v >>> 5);
    end else begin
      chain      = SUM_BITS'(first) >>> 4;
      term_one   = v >>> 1;
      term_two   = v >>> 3;
      term_three = v >>> 5;
    end
  end

  assign carry_in    = {1'b0, stage[0]} + {1'b0, stage[2]};
  assign total       = SUM_BITS'(ring[0]) + chain + term_one + term_two + term_three + SUM_BITS'(carry_in);
  assign total_first = SUM_BITS'(first) + v + ~(v >>> 2) + ~(v >>> 4) + SUM_BITS'(2);

  // Saturate when the bits above the state width differ from its sign bit
  function automatic logic signed [STATE_BITS-1:0] saturate(input logic signed [SUM_BITS-1:0] value);
    if (value[SUM_BITS-1] && !(&value[SUM_BITS-2:STATE_BITS-1])) begin
      saturate = {1'b1, {(STATE_BITS - 1){1'b0}}};
    end else if (!value[SUM_BITS-1] && (|value[SUM_BITS-2:STATE_BITS-1])) begin
      saturate = {1'b0, {(STATE_BITS - 1){1'b1}}};
    end else begin
      saturate = value[STATE_BITS-1:0];
    end
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_q       <= '0;
      ring          <= '{default: '0};
      first         <= '0;
      level         <= LEVEL_IDLE;
      level_pending <= LEVEL_IDLE;
      stage         <= '0;
    end else if (soft_reset) begin
      input_q       <= '0;
      ring          <= '{default: '0};
      first         <= '0;
      level         <= LEVEL_IDLE;
      level_pending <= LEVEL_IDLE;
      stage         <= '0;
    end else begin
      stage <= {stage[2:0], update};

      ring[0] <= ring[1];
      ring[1] <= ring[2];
      ring[2] <= ring[3];
      ring[3] <= (|stage) ? saturate(total) : ring[0];

      if (stage[0]) begin
        level_pending <= level_next;
      end

      if (stage[3]) begin
        first <= saturate(total_first);
      end

      if (update) begin
        level <= level_pending;
        if (mute) begin
          input_q <= '0;
        end else begin
          input_q <= scaled;
        end
      end
    end
  end

endmodule
