// ============================================================================
// mac_lane.sv: one resampler multiply-accumulate lane
// ============================================================================

module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,
  input  logic        datapath_enable,
  input  logic        history_read,
  input  logic [7:0]  history_address,
  input  logic        history_first,
  input  logic        history_last,
  output logic        sram_enable,
  output logic        sram_read,
  output logic [7:0]  sram_address,
  input  logic [23:0] sram_data,
  input  logic [19:0] coefficient,
  input  logic [50:0] partner_sum,
  input  logic [50:0] partner_carry,
  output logic [50:0] accumulator_sum,
  output logic [50:0] accumulator_carry,
  output logic [23:0] result,
  output logic        result_valid
);

  localparam int     WIDTH     = 51;
  localparam int     LOW       = 26;
  localparam int     HIGH      = WIDTH - LOW;
  localparam longint ROUNDING  = 64'd1 << 18;
  localparam longint SIGN_BIAS = 64'd349525 << 24;

  // Rounding half an output LSB, less the sign bias of 128 products.
  localparam bit [WIDTH-1:0] OFFSET = WIDTH'(ROUNDING - (SIGN_BIAS << 7));

  typedef struct packed {
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
  } pair_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } control_t;

  logic             clk_datapath;
  control_t         control_h_q;
  control_t         control_r_q;
  control_t         control_x_q;
  control_t         control_m_q;
  logic [19:0]      coefficient_q;
  pair_t            product_q;
  pair_t            accumulate_next;
  logic             total_valid_q;
  pair_t            combined_next;
  logic [LOW-1:0]   low_sum_q;
  logic             low_carry_q;
  logic [HIGH-1:0]  high_sum_q;
  logic [HIGH-1:0]  high_carry_q;
  logic             low_valid_q;
  logic [WIDTH-1:0] total;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic pair_t compress(input logic [WIDTH-1:0] a,
                                     input logic [WIDTH-1:0] b,
                                     input logic [WIDTH-1:0] c);
    pair_t result_pair;
    result_pair.sum   = a ^ b ^ c;
    result_pair.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result_pair;
  endfunction

  // Radix-4 Booth product of sample and coefficient as a carry-save pair.
  // Each partial product enters with its sign bit inverted and no sign
  // extension, and the constant this leaves out is added once per frame.
  function automatic pair_t product(input logic [23:0] sample,
                                    input logic [19:0] coef);
    logic [10:0][WIDTH-1:0] rows;
    logic [24:0]            single;
    logic [24:0]            double;
    logic [24:0]            magnitude;
    logic [24:0]            term;
    logic [WIDTH-1:0]       correction;
    logic [20:0]            recode;
    pair_t                  level0;
    pair_t                  level1;
    pair_t                  level2;
    pair_t                  level3;
    pair_t                  level4;
    pair_t                  level5;
    pair_t                  level6;
    pair_t                  level7;

    single     = {sample[23], sample};
    double     = {sample, 1'b0};
    recode     = {coef, 1'b0};
    correction = '0;
    for (int j = 0; j < 10; j++) begin
      case (recode[2*j +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = single;
        3'b011, 3'b100:                 magnitude = double;
        default:                        magnitude = '0;
      endcase
      term              = recode[2*j+2] ? ~magnitude : magnitude;
      rows[j]           = WIDTH'({~term[24], term[23:0]}) << (2 * j);
      correction[2 * j] = recode[2*j+2];
    end
    rows[10] = correction;

    level0 = compress(rows[0], rows[1], rows[2]);
    level1 = compress(rows[3], rows[4], rows[5]);
    level2 = compress(rows[6], rows[7], rows[8]);
    level3 = compress(level0.sum, level0.carry, level1.sum);
    level4 = compress(level1.carry, level2.sum, level2.carry);
    level5 = compress(level3.sum, level3.carry, level4.sum);
    level6 = compress(level4.carry, rows[9], rows[10]);
    level7 = compress(level5.sum, level5.carry, level6.sum);
    return compress(level7.sum, level7.carry, level6.carry);
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_datapath)
  );

  // --------------------------------------------------------------------------
  // History read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable  <= 1'b0;
      sram_read    <= 1'b0;
      sram_address <= '0;
      control_h_q  <= '0;
      control_r_q  <= '0;
      control_x_q  <= '0;
    end else if (soft_reset) begin
      sram_enable <= 1'b0;
      sram_read   <= 1'b0;
      control_h_q <= '0;
      control_r_q <= '0;
      control_x_q <= '0;
    end else begin
      sram_enable  <= history_read;
      sram_read    <= history_read;
      sram_address <= history_address;
      control_h_q  <= {history_read, history_first, history_last};
      control_r_q  <= control_h_q;
      control_x_q  <= control_r_q;
    end
  end

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_q <= '0;
    end else begin
      coefficient_q <= coefficient;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier and carry-save accumulator
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      product_q   <= '0;
      control_m_q <= '0;
    end else if (soft_reset) begin
      control_m_q <= '0;
    end else begin
      product_q   <= product(sram_data, coefficient_q);
      control_m_q <= control_x_q;
    end
  end

  always_comb begin
    logic [WIDTH-1:0] previous_sum;
    logic [WIDTH-1:0] previous_carry;
    pair_t            level0;

    previous_sum    = control_m_q.first ? '0 : accumulator_sum;
    previous_carry  = control_m_q.first ? '0 : accumulator_carry;
    level0          = compress(product_q.sum, product_q.carry, previous_sum);
    accumulate_next = compress(level0.sum, level0.carry, previous_carry);
  end

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_sum   <= '0;
      accumulator_carry <= '0;
      total_valid_q     <= 1'b0;
    end else if (soft_reset) begin
      total_valid_q <= 1'b0;
    end else begin
      total_valid_q <= control_m_q.valid && control_m_q.last;
      if (control_m_q.valid) begin
        accumulator_sum   <= accumulate_next.sum;
        accumulator_carry <= accumulate_next.carry;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resolve, round and saturate
  // --------------------------------------------------------------------------

  // The partner pair is zero except on lane 2c with eight lanes. The offset
  // joins here once, so both lanes of a pair accumulate alike.
  always_comb begin
    pair_t level0;
    pair_t level1;

    level0        = compress(accumulator_sum, accumulator_carry, OFFSET);
    level1        = compress(level0.sum, level0.carry, partner_sum);
    combined_next = compress(level1.sum, level1.carry, partner_carry);
  end

  // The 51-bit carry-propagate add is split over two cycles.
  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      low_sum_q    <= '0;
      low_carry_q  <= 1'b0;
      high_sum_q   <= '0;
      high_carry_q <= '0;
      low_valid_q  <= 1'b0;
    end else if (soft_reset) begin
      low_valid_q <= 1'b0;
    end else begin
      low_valid_q <= total_valid_q;
      if (total_valid_q) begin
        {low_carry_q, low_sum_q} <= {1'b0, combined_next.sum[LOW-1:0]} + {1'b0, combined_next.carry[LOW-1:0]};
        high_sum_q               <= combined_next.sum[WIDTH-1:LOW];
        high_carry_q             <= combined_next.carry[WIDTH-1:LOW];
      end
    end
  end

  assign total = {high_sum_q + high_carry_q + HIGH'(low_carry_q), low_sum_q};

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      result       <= '0;
      result_valid <= 1'b0;
    end else if (soft_reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= low_valid_q;
      if (low_valid_q) begin
        if (total[WIDTH-1:42] != {(WIDTH - 42){total[WIDTH-1]}}) begin
          result <= total[WIDTH-1] ? 24'h800000 : 24'h7FFFFF;
        end else begin
          result <= total[42:19];
        end
      end
    end
  end

endmodule
