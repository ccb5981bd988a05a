// ============================================================================
// coef_sram.sv: coefficient bank SRAM with capture flops and collar
// ============================================================================

module coef_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout_q,
  input  logic [15:0] mbist_bus,
  output logic        mbist_fail
);

  logic        hold;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic [63:0] macro_dout;

  // --------------------------------------------------------------------------
  // Collar
  // --------------------------------------------------------------------------

  mbist_collar #(
    .ADDR_WIDTH  (9),
    .DATA_WIDTH  (64),
    .CHECK_WIDTH (64)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_bus  (mbist_bus),
    .check_data (dout_q),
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
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~hold),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // --------------------------------------------------------------------------
  // Capture flops
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= macro_dout;
    end
  end

endmodule
