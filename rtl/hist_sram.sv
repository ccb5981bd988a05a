// ============================================================================
// hist_sram.sv: channel history SRAM with capture flops and collar
// ============================================================================

module hist_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout_q,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_dout_q,
  input  logic [15:0] mbist_bus,
  output logic        mbist_fail
);

  logic        hold;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;
  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;

  // --------------------------------------------------------------------------
  // Collar
  // --------------------------------------------------------------------------

  // Port A and port B read the same word in the same cycle, so both capture
  // registers are checked together.
  mbist_collar #(
    .ADDR_WIDTH  (8),
    .DATA_WIDTH  (32),
    .CHECK_WIDTH (64)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_bus  (mbist_bus),
    .check_data ({b_dout_q, a_dout_q}),
    .hold       (hold),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .fail       (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // Functional MEN is held low from before BIST_EN rises until after it
  // falls, because the macro allows no access in the cycle on either side.
  // Port B only reads, in both modes.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men & ~hold),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm),
    .B_CLK       (clk),
    .B_MEN       (b_men & ~hold),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // --------------------------------------------------------------------------
  // Capture flops
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout_q <= '0;
      b_dout_q <= '0;
    end else begin
      a_dout_q <= macro_a_dout;
      b_dout_q <= macro_b_dout;
    end
  end

endmodule
