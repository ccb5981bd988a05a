// ============================================================================
// mbist_collar.sv: BIST pin registers and read compare at one SRAM
// ============================================================================

module mbist_collar #(
  parameter int ADDR_WIDTH  = 9,
  parameter int DATA_WIDTH  = 64,
  parameter int CHECK_WIDTH = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            mbist_bus,
  input  logic [CHECK_WIDTH-1:0] check_data,
  output logic                   hold,
  output logic                   bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [ADDR_WIDTH-1:0]  bist_addr,
  output logic [DATA_WIDTH-1:0]  bist_din,
  output logic [DATA_WIDTH-1:0]  bist_bm,
  output logic                   fail
);

  // --------------------------------------------------------------------------
  // Bus fields
  // --------------------------------------------------------------------------

  localparam int BUS_HOLD       = 0;
  localparam int BUS_EN         = 1;
  localparam int BUS_MEN        = 2;
  localparam int BUS_WEN        = 3;
  localparam int BUS_REN        = 4;
  localparam int BUS_DATA       = 5;
  localparam int BUS_CLEAR      = 6;
  localparam int BUS_ADDR       = 7;
  localparam int BUS_ADDR_WIDTH = 9;

  localparam int GROUPS = CHECK_WIDTH / 8;

  logic [BUS_ADDR_WIDTH-1:0] bus_address;
  logic                      in_range;

  assign bus_address = mbist_bus[BUS_ADDR +: BUS_ADDR_WIDTH];

  // A smaller SRAM sits out the addresses above its top word.
  assign in_range = int'(bus_address) < (1 << ADDR_WIDTH);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic                  hold_q;
  logic                  en_q;
  logic                  men_q;
  logic                  wen_q;
  logic                  ren_q;
  logic                  data_q;
  logic                  clear_q;
  logic [ADDR_WIDTH-1:0] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q    <= 1'b0;
      en_q      <= 1'b0;
      men_q     <= 1'b0;
      wen_q     <= 1'b0;
      ren_q     <= 1'b0;
      data_q    <= 1'b0;
      clear_q   <= 1'b0;
      address_q <= '0;
    end else begin
      hold_q    <= mbist_bus[BUS_HOLD];
      en_q      <= mbist_bus[BUS_EN];
      men_q     <= mbist_bus[BUS_MEN] & in_range;
      wen_q     <= mbist_bus[BUS_WEN];
      ren_q     <= mbist_bus[BUS_REN];
      data_q    <= mbist_bus[BUS_DATA];
      clear_q   <= mbist_bus[BUS_CLEAR];
      address_q <= bus_address[ADDR_WIDTH-1:0];
    end
  end

  assign hold      = hold_q;
  assign bist_en   = en_q;
  assign bist_men  = men_q;
  assign bist_wen  = wen_q;
  assign bist_ren  = ren_q;
  assign bist_addr = address_q;
  assign bist_din  = {DATA_WIDTH{data_q}};
  assign bist_bm   = {DATA_WIDTH{wen_q}};

  // --------------------------------------------------------------------------
  // Check alignment
  // --------------------------------------------------------------------------

  // The macro samples the pin registers one edge later and the capture flops
  // take DOUT one edge after that, so the read flag and background follow
  // through two stages.
  logic check_access_q;
  logic check_capture_q;
  logic expect_access_q;
  logic expect_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_access_q   <= 1'b0;
      check_capture_q  <= 1'b0;
      expect_access_q  <= 1'b0;
      expect_capture_q <= 1'b0;
    end else begin
      check_access_q   <= men_q & ren_q;
      check_capture_q  <= check_access_q;
      expect_access_q  <= data_q;
      expect_capture_q <= expect_access_q;
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic [CHECK_WIDTH-1:0] difference;
  logic [GROUPS-1:0]      group_mismatch;
  logic [GROUPS-1:0]      mismatch_q;
  logic                   fail_q;

  assign difference = check_data ^ {CHECK_WIDTH{expect_capture_q}};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_mismatch[g] = |difference[8*g +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else if (check_capture_q) begin
      mismatch_q <= group_mismatch;
    end else begin
      mismatch_q <= '0;
    end
  end

  // sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear_q) begin
      fail_q <= 1'b0;
    end else if (|mismatch_q) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
