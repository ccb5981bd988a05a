// ============================================================================
// coef_engine.sv: coefficient bank read, mirror and slope interpolation
// ============================================================================

module coef_engine #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             soft_reset,
  input  logic             scan_en,
  input  logic             datapath_enable,
  input  logic             resampler_enable,
  input  logic             memory_test_active,
  input  logic [11:0]      edge_slope,
  input  logic             tap_valid,
  input  logic [6:0]       tap_index,
  input  logic [5:0]       frame_phase,
  input  logic [11:0]      frame_fraction,
  output logic [19:0]      coefficient_first,
  output logic [19:0]      coefficient_second,
  input  logic             coef_request,
  input  logic             coef_write,
  input  logic [11:0]      coef_address,
  input  logic [31:0]      coef_write_data,
  output logic             coef_done,
  output logic [31:0]      coef_read_data,
  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0]       bank_read,
  output logic [3:0][8:0]  bank_address,
  output logic [3:0][63:0] bank_write_data,
  output logic [3:0][63:0] bank_mask,
  input  logic [3:0][63:0] bank_read_data
);

  localparam int SLOTS = LANES / 4;
  localparam int WIDTH = 31;

  typedef struct packed {
    logic        edge_entry;
    logic [1:0]  bank;
    logic [8:0]  word;
    logic        half;
    logic [11:0] fraction;
  } tap_t;

  typedef struct packed {
    logic        edge_entry;
    logic [1:0]  bank;
    logic        half;
    logic [11:0] fraction;
  } select_t;

  typedef struct packed {
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
  } pair_t;

  logic                   clk_datapath;
  logic [SLOTS-1:0][1:0]  slot_bank;
  logic [SLOTS-1:0][8:0]  slot_word;
  logic [SLOTS-1:0]       slot_edge;
  logic [SLOTS-1:0][19:0] slot_coefficient;

  logic                   access_pending_q;
  logic                   access_drop_q;
  logic                   access_write_q;
  logic [11:0]            access_address_q;
  logic [31:0]            access_data_q;
  logic [2:0]             access_flight_q;
  logic                   access_issue;
  logic [1:0]             access_bank;
  logic [8:0]             access_word;
  logic [63:0]            access_bank_data;

  logic [3:0]             bank_hit;
  logic [3:0][8:0]        bank_word;
  logic [3:0][31:0]       write_data_q;
  logic [3:0]             mask_high_q;
  logic [3:0]             mask_low_q;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic pair_t compress(input logic [WIDTH-1:0] a,
                                     input logic [WIDTH-1:0] b,
                                     input logic [WIDTH-1:0] c);
    pair_t result;
    result.sum   = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // fraction * slope + 512 + coef * 1024 as a carry-save pair, with the
  // slope recoded in radix-4 Booth digits.
  function automatic pair_t interpolate(input logic [11:0] fraction,
                                        input logic [11:0] slope,
                                        input logic [19:0] coef);
    logic [7:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]      single;
    logic [WIDTH-1:0]      double;
    logic [WIDTH-1:0]      magnitude;
    logic [WIDTH-1:0]      correction;
    logic [12:0]           recode;
    pair_t                 level0;
    pair_t                 level1;
    pair_t                 level2;
    pair_t                 level3;
    pair_t                 level4;
    pair_t                 level5;

    single     = WIDTH'(fraction);
    double     = single << 1;
    recode     = {slope, 1'b0};
    correction = WIDTH'(1) << 9;
    for (int j = 0; j < 6; j++) begin
      case (recode[2*j +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = single;
        3'b011, 3'b100:                 magnitude = double;
        default:                        magnitude = '0;
      endcase
      rows[j]              = (recode[2*j+2] ? ~magnitude : magnitude) << (2 * j);
      correction[2 * j]    = recode[2*j+2];
    end
    rows[6] = correction;
    rows[7] = {{(WIDTH - 30){coef[19]}}, coef, 10'd0};

    level0 = compress(rows[0], rows[1], rows[2]);
    level1 = compress(rows[3], rows[4], rows[5]);
    level2 = compress(level0.sum, level0.carry, level1.sum);
    level3 = compress(level1.carry, rows[6], rows[7]);
    level4 = compress(level2.sum, level2.carry, level3.sum);
    level5 = compress(level4.sum, level4.carry, level3.carry);
    return level5;
  endfunction

  // Taps 64 to 127 read the stored half backwards: entry 8190 - n with
  // fraction 4096 - f, or entry 8191 - n with fraction 0 when f is 0.
  // Entry -1 (tap 127, phase 63, f not 0) is not stored.
  function automatic tap_t decode(input logic [6:0]  tap,
                                  input logic [5:0]  phase,
                                  input logic [11:0] fraction);
    tap_t       result;
    logic [5:0] row;
    logic [5:0] column;

    result.edge_entry = 1'b0;
    if (!tap[6]) begin
      row             = tap[5:0];
      column          = phase;
      result.fraction = fraction;
    end else if (fraction == '0) begin
      row             = ~tap[5:0];
      column          = ~phase;
      result.fraction = '0;
    end else if (phase != 6'd63) begin
      row             = ~tap[5:0];
      column          = 6'd62 - phase;
      result.fraction = -fraction;
    end else begin
      row               = ~tap[5:0] - 6'd1;
      column            = 6'd63;
      result.fraction   = -fraction;
      result.edge_entry = tap[5:0] == 6'd63;
    end
    result.bank = row[1:0];
    result.word = {row[5:2], column[5:1]};
    result.half = column[0];
    return result;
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
  // Register access
  // --------------------------------------------------------------------------

  assign access_issue     = access_pending_q && !access_drop_q && !tap_valid;
  assign access_bank      = access_address_q[7:6];
  assign access_word      = {access_address_q[11:8], access_address_q[5:1]};
  assign access_bank_data = bank_read_data[access_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending_q <= 1'b0;
      access_drop_q    <= 1'b0;
      access_write_q   <= 1'b0;
      access_address_q <= '0;
      access_data_q    <= '0;
      access_flight_q  <= '0;
      coef_done        <= 1'b0;
      coef_read_data   <= '0;
    end else begin
      coef_done       <= 1'b0;
      access_flight_q <= {access_flight_q[1:0], access_issue};

      if (coef_request) begin
        access_pending_q <= 1'b1;
        access_drop_q    <= resampler_enable || memory_test_active;
        access_write_q   <= coef_write;
        access_address_q <= coef_address;
        access_data_q    <= coef_write_data;
      end else if (access_issue || (access_pending_q && access_drop_q)) begin
        access_pending_q <= 1'b0;
      end

      if (access_pending_q && access_drop_q) begin
        coef_done      <= 1'b1;
        coef_read_data <= '0;
      end else if (access_flight_q[2]) begin
        coef_done <= 1'b1;
        if (!access_write_q) begin
          coef_read_data <= access_address_q[0] ? access_bank_data[63:32] : access_bank_data[31:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank input registers
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_hit[b]  = 1'b0;
      bank_word[b] = slot_word[0];
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_bank[s] == 2'(b) && !slot_edge[s]) begin
          bank_hit[b]  = 1'b1;
          bank_word[b] = slot_word[s];
        end
      end
    end
  end

  // These drive the SRAM pins directly and sit beside each bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable  <= '0;
      bank_write   <= '0;
      bank_read    <= '0;
      bank_address <= '0;
      write_data_q <= '0;
      mask_high_q  <= '0;
      mask_low_q   <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (access_issue && access_bank == 2'(b)) begin
          bank_enable[b]  <= 1'b1;
          bank_write[b]   <= access_write_q;
          bank_read[b]    <= !access_write_q;
          bank_address[b] <= access_word;
          if (access_write_q) begin
            write_data_q[b] <= access_data_q;
            mask_high_q[b]  <= access_address_q[0];
            mask_low_q[b]   <= !access_address_q[0];
          end
        end else if (tap_valid && bank_hit[b] && !soft_reset) begin
          bank_enable[b]  <= 1'b1;
          bank_write[b]   <= 1'b0;
          bank_read[b]    <= 1'b1;
          bank_address[b] <= bank_word[b];
        end else begin
          bank_enable[b] <= 1'b0;
          bank_write[b]  <= 1'b0;
          bank_read[b]   <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write_data[b] = {write_data_q[b], write_data_q[b]};
      bank_mask[b]       = {{32{mask_high_q[b]}}, {32{mask_low_q[b]}}};
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient pipeline, one per tap of a cycle
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    tap_t        tap_a;
    select_t     tap_a_q;
    select_t     tap_r_q;
    select_t     tap_c_q;
    logic [63:0] bank_data;
    logic [31:0] entry_m;
    logic [19:0] coef_m_q;
    logic [11:0] slope_m_q;
    logic [11:0] fraction_m_q;
    pair_t       product_q;
    logic [20:0] interpolated;
    logic [19:0] coefficient_q;

    // Stage A
    assign tap_a        = decode(tap_index + 7'(s), frame_phase, frame_fraction);
    assign slot_bank[s] = tap_a.bank;
    assign slot_word[s] = tap_a.word;
    assign slot_edge[s] = tap_a.edge_entry;

    // Stages R and C
    always_ff @(posedge clk_datapath or negedge rst_n) begin
      if (!rst_n) begin
        tap_a_q <= '0;
        tap_r_q <= '0;
        tap_c_q <= '0;
      end else begin
        tap_a_q <= {tap_a.edge_entry, tap_a.bank, tap_a.half, tap_a.fraction};
        tap_r_q <= tap_a_q;
        tap_c_q <= tap_r_q;
      end
    end

    // Stage M. The capture flops sit at the far banks, so this stage carries
    // the wire delay and the clock offset of the SRAM branch as well.
    assign bank_data = bank_read_data[tap_c_q.bank];
    assign entry_m   = tap_c_q.edge_entry ? {20'd0, edge_slope}
                     : tap_c_q.half       ? bank_data[63:32]
                     :                      bank_data[31:0];

    always_ff @(posedge clk_datapath or negedge rst_n) begin
      if (!rst_n) begin
        coef_m_q     <= '0;
        slope_m_q    <= '0;
        fraction_m_q <= '0;
      end else begin
        coef_m_q     <= entry_m[31:12];
        slope_m_q    <= entry_m[11:0];
        fraction_m_q <= tap_c_q.fraction;
      end
    end

    // Stages I1 and I2
    assign interpolated = 21'((product_q.sum + product_q.carry) >> 10);

    always_ff @(posedge clk_datapath or negedge rst_n) begin
      if (!rst_n) begin
        product_q     <= '0;
        coefficient_q <= '0;
      end else begin
        product_q <= interpolate(fraction_m_q, slope_m_q, coef_m_q);
        if (interpolated[20] != interpolated[19]) begin
          coefficient_q <= interpolated[20] ? 20'h80000 : 20'h7FFFF;
        end else begin
          coefficient_q <= interpolated[19:0];
        end
      end
    end

    assign slot_coefficient[s] = coefficient_q;
  end

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------

  assign coefficient_first = slot_coefficient[0];

  if (SLOTS == 2) begin : g_second
    assign coefficient_second = slot_coefficient[1];
  end else begin : g_single
    assign coefficient_second = '0;
  end

endmodule
