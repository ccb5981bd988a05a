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

  localparam int SUM_BITS         = 25;
  localparam int COEF_BITS        = 18;
  localparam int PRODUCT_BITS     = SUM_BITS + COEF_BITS;
  localparam int ACCUMULATOR_BITS = 44;
  localparam int COEF_SHIFT       = 17;
  localparam int AGE_LIMIT        = 11;

  localparam logic signed [ACCUMULATOR_BITS-1:0] SAMPLE_MAX = (ACCUMULATOR_BITS'(1) <<< 23) - 1;
  localparam logic signed [ACCUMULATOR_BITS-1:0] SAMPLE_MIN = -(ACCUMULATOR_BITS'(1) <<< 23);

  // ==========================================================================
  // Schedule within the 64-cycle frame
  // ==========================================================================

  // One multiplier serves both halfbands. The frame splits into sixteen
  // blocks of four cycles, and cycle c of a block always handles channel c:
  //
  //   block  0      second halfband even phase, tap group 3 (of the frame before)
  //   blocks 1-6    first halfband, tap pairs 0-5
  //   blocks 9-12   second halfband odd phase, tap groups 0-3
  //   blocks 13-15  second halfband even phase for the next frame, groups 0-2
  //
  // Output (c, j) leaves in cycle 4 + 16 j + c.
  logic [3:0] block;
  logic [1:0] lane;

  assign block = frame_cycle[5:2];
  assign lane  = frame_cycle[1:0];

  // ==========================================================================
  // Frame age since soft reset
  // ==========================================================================

  // Histories are not cleared. Each read is instead zeroed while the entry it
  // stands for predates the soft reset, judged by the frame count since then.
  logic [3:0] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else if (soft_reset) begin
      age <= '0;
    end else if (frame_cycle == 6'd63 && age != 4'(AGE_LIMIT)) begin
      age <= age + 1'b1;
    end
  end

  // ==========================================================================
  // Histories
  // ==========================================================================

  // All three histories circulate by one place every cycle, with the channels
  // interleaved, so every read and write uses a fixed position. The lengths
  // (30, 34 and 20) let a frame of 64 cycles advance each history by exactly
  // one sample per channel; the spare places carry no data.
  //
  //   lower   input entries 0-5, written from frame_samples in cycles 0-3
  //   upper   input entries 6-11, entry 5 moved over from lower in cycles 33-36
  //   odd     first halfband odd outputs 0-3, written in cycles 27-30
  //   result  second halfband even outputs, written in cycles 3-6
  localparam int LOWER_LENGTH  = 30;
  localparam int UPPER_LENGTH  = 34;
  localparam int ODD_LENGTH    = 20;
  localparam int RESULT_LENGTH = 4;

  logic [LOWER_LENGTH-1:0][23:0]  lower;
  logic [UPPER_LENGTH-1:0][23:0]  upper;
  logic [ODD_LENGTH-1:0][23:0]    odd;
  logic [RESULT_LENGTH-1:0][23:0] result;
  logic [23:0]                    lower_input;
  logic [23:0]                    upper_input;
  logic [23:0]                    odd_input;
  logic [23:0]                    result_input;
  logic [23:0]                    rounded;

  // Channel c is taken in cycle c, so frame_samples must hold through cycle 3
  assign lower_input  = (frame_cycle < 6'd4) ? frame_samples[lane] : lower[LOWER_LENGTH-1];
  assign upper_input  = (frame_cycle >= 6'd33 && frame_cycle < 6'd37) ? lower[22] : upper[UPPER_LENGTH-1];
  assign odd_input    = (frame_cycle >= 6'd27 && frame_cycle < 6'd31) ? rounded : odd[ODD_LENGTH-1];
  assign result_input = (frame_cycle >= 6'd3 && frame_cycle < 6'd7) ? rounded : result[RESULT_LENGTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower  <= '0;
      upper  <= '0;
      odd    <= '0;
      result <= '0;
    end else begin
      lower  <= {lower[LOWER_LENGTH-2:0], lower_input};
      upper  <= {upper[UPPER_LENGTH-2:0], upper_input};
      odd    <= {odd[ODD_LENGTH-2:0], odd_input};
      result <= {result[RESULT_LENGTH-2:0], result_input};
    end
  end

  // ==========================================================================
  // Operand selection per block
  // ==========================================================================

  // Oldest frame age at which each operand holds a sample taken after the
  // soft reset; 15 marks an idle block.
  function automatic logic [3:0] near_age(input logic [3:0] index);
    case (index)
      4'd0:    near_age = 4'd9;
      4'd1:    near_age = 4'd5;
      4'd2:    near_age = 4'd4;
      4'd3:    near_age = 4'd3;
      4'd4:    near_age = 4'd2;
      4'd5:    near_age = 4'd1;
      4'd6:    near_age = 4'd0;
      4'd9:    near_age = 4'd6;
      4'd10:   near_age = 4'd7;
      4'd11:   near_age = 4'd8;
      4'd12:   near_age = 4'd9;
      4'd13:   near_age = 4'd5;
      4'd14:   near_age = 4'd6;
      4'd15:   near_age = 4'd7;
      default: near_age = 4'd15;
    endcase
  endfunction

  function automatic logic [3:0] far_age(input logic [3:0] index);
    case (index)
      4'd0:    far_age = 4'd1;
      4'd1:    far_age = 4'd6;
      4'd2:    far_age = 4'd7;
      4'd3:    far_age = 4'd8;
      4'd4:    far_age = 4'd9;
      4'd5:    far_age = 4'd10;
      4'd6:    far_age = 4'd11;
      4'd9:    far_age = 4'd3;
      4'd10:   far_age = 4'd2;
      4'd11:   far_age = 4'd1;
      4'd12:   far_age = 4'd0;
      4'd13:   far_age = 4'd3;
      4'd14:   far_age = 4'd2;
      4'd15:   far_age = 4'd1;
      default: far_age = 4'd15;
    endcase
  endfunction

  function automatic logic signed [COEF_BITS-1:0] coefficient(input logic [3:0] index);
    case (index)
      4'd1:    coefficient = 18'sd80910;
      4'd2:    coefficient = -18'sd21009;
      4'd3:    coefficient = 18'sd7511;
      4'd4:    coefficient = -18'sd2339;
      4'd5:    coefficient = 18'sd526;
      4'd6:    coefficient = -18'sd63;
      4'd9:    coefficient = 18'sd3502;
      4'd10:   coefficient = 18'sd78744;
      4'd11:   coefficient = -18'sd16312;
      4'd12:   coefficient = -18'sd398;
      4'd13:   coefficient = -18'sd398;
      4'd14:   coefficient = -18'sd16312;
      4'd15:   coefficient = 18'sd78744;
      4'd0:    coefficient = 18'sd3502;
      default: coefficient = '0;
    endcase
  endfunction

  logic [23:0] near_source;
  logic [23:0] far_source;
  logic        near_valid;
  logic        far_valid;
  logic        first_pair;

  // Near operand from lower (first halfband) or upper, far operand from upper
  // (first halfband) or odd
  always_comb begin
    if (block >= 4'd1 && block <= 4'd6) begin
      near_source = lower[23];
      far_source  = upper[0];
    end else if (block >= 4'd9 && block <= 4'd12) begin
      near_source = upper[32];
      far_source  = odd[0];
    end else begin
      near_source = upper[18];
      far_source  = odd[16];
    end
  end

  assign near_valid = !soft_reset && age >= near_age(block);
  assign far_valid  = !soft_reset && age >= far_age(block);
  assign first_pair = (block == 4'd1) || (block == 4'd9) || (block == 4'd13);

  // ==========================================================================
  // Multiply-accumulate
  // ==========================================================================

  // Four accumulators circulate like the histories, one per channel, so the
  // sum of channel c reaches the adder together with the next product of
  // channel c. A finished sum is in accumulator[1] three cycles after its
  // last pair was read.
  logic signed [23:0]                 near_operand;
  logic signed [23:0]                 far_operand;
  logic signed [SUM_BITS-1:0]         sum_q;
  logic [3:0]                         block_q;
  logic                               first_q;
  logic signed [COEF_BITS-1:0]        multiplier;
  logic signed [PRODUCT_BITS-1:0]     product;
  logic [3:0][ACCUMULATOR_BITS-1:0]   accumulator;
  logic signed [ACCUMULATOR_BITS-1:0] carried;
  logic signed [ACCUMULATOR_BITS-1:0] total;

  assign near_operand = near_valid ? near_source : '0;
  assign far_operand  = far_valid ? far_source : '0;

  // Radix-4 Booth digits, constant within a block
  assign multiplier = coefficient(block_q);

  always_comb begin
    logic [COEF_BITS:0]         bits;
    logic signed [SUM_BITS+1:0] partial;
    bits    = {multiplier, 1'b0};
    product = '0;
    for (int i = 0; i < COEF_BITS / 2; i++) begin
      case (bits[2*i +: 3])
        3'b001, 3'b010: partial = (SUM_BITS+2)'(sum_q);
        3'b011:         partial = (SUM_BITS+2)'(sum_q) <<< 1;
        3'b100:         partial = -((SUM_BITS+2)'(sum_q) <<< 1);
        3'b101, 3'b110: partial = -(SUM_BITS+2)'(sum_q);
        default:        partial = '0;
      endcase
      product = product + (PRODUCT_BITS'(partial) <<< (2 * i));
    end
  end

  assign carried = first_q ? '0 : accumulator[3];
  assign total   = carried + ACCUMULATOR_BITS'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q       <= '0;
      block_q     <= '0;
      first_q     <= 1'b0;
      accumulator <= '0;
    end else begin
      // pair sum
      sum_q   <= SUM_BITS'(near_operand) + SUM_BITS'(far_operand);
      block_q <= block;
      first_q <= first_pair;

      // multiply and accumulate
      accumulator <= {accumulator[2:0], total};
    end
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================

  function automatic logic [23:0] round_saturate(input logic signed [ACCUMULATOR_BITS-1:0] value);
    logic signed [ACCUMULATOR_BITS-1:0] shifted;
    shifted = (value + (ACCUMULATOR_BITS'(1) <<< (COEF_SHIFT - 1))) >>> COEF_SHIFT;
    if (shifted > SAMPLE_MAX) begin
      round_saturate = 24'h7FFFFF;
    end else if (shifted < SAMPLE_MIN) begin
      round_saturate = 24'h800000;
    end else begin
      round_saturate = shifted[23:0];
    end
  endfunction

  assign rounded = round_saturate(accumulator[1]);

  // ==========================================================================
  // Output to the CIC
  // ==========================================================================

  // Phase 0 is input entry 8, phase 1 the stored even-phase result, phase 2
  // odd entry 2 and phase 3 the odd-phase result straight from rounding
  logic        output_slot;
  logic [23:0] output_value;

  assign output_slot = (frame_cycle[3:0] >= 4'd3) && (frame_cycle[3:0] <= 4'd6);

  always_comb begin
    case (frame_cycle[5:4])
      2'd0:    output_value = (age >= 4'd8) ? upper[25] : '0;
      2'd1:    output_value = (age >= 4'd1) ? result[3] : '0;
      2'd2:    output_value = (age >= 4'd2) ? odd[15] : '0;
      default: output_value = rounded;
    endcase
  end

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
        sample <= output_value;
      end
    end
  end

endmodule
