// ============================================================================
// reset_xcheck_tb.sv: unknown outputs after a minimum rst_n pulse
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  // Minimum rst_n length from the kosice-asrc specification, 3.2 Minimum
  // lengths. BCLK runs at its slowest rate, the one that sets that minimum.
  localparam real RESET_NS      = 733.0;
  localparam real CORE_PERIOD   = 8.695;
  localparam real MCLK_PERIOD   = 40.69;
  localparam real BCLK_PERIOD   = 244.14;
  localparam real SCLK_PERIOD   = 100.0;
  localparam real RUN_BEFORE_NS = 100.0;
  localparam real SETTLE_NS     = 500.0;
  localparam real TAIL_NS       = 200.0;

  localparam logic [6:0]  ADDR_ID = 7'h00;
  localparam logic [31:0] CHIP_ID = 32'h4153_5243;

  // ==========================================================================
  // Chip in functional mode
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       mclk     = 1'b0;
  logic       tdm_bclk = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_csn  = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       rst_n    = 1'b1;
  wire        spi_miso;
  wire [31:0] elem_out;
  wire        elem_clk;
  wire        lock;
  wire        irq;
  wire        mute;

  asrc_chip dut (
    .core_clk  (core_clk),
    .mclk      (mclk),
    .tdm_bclk  (tdm_bclk),
    .tdm_fsync (1'b0),
    .tdm_sdata (1'b0),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .elem_out  (elem_out),
    .elem_clk  (elem_clk),
    .lock      (lock),
    .irq       (irq),
    .mute      (mute)
  );

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(MCLK_PERIOD / 2.0) mclk     = !mclk;
  always #(BCLK_PERIOD / 2.0) tdm_bclk = !tdm_bclk;

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Outputs are sampled every nanosecond, half a nanosecond off the grid.
  // spi_miso must be 0 or 1 while spi_csn is low, when its pad drives, and
  // must float while spi_csn is high.
  localparam int SIGNALS = 37;

  bit  checking = 1'b0;
  int  samples  = 0;
  int  unknown [SIGNALS];
  real first   [SIGNALS];

  function automatic string signal_name(input int index);
    case (index)
      32:      return "lock";
      33:      return "irq";
      34:      return "mute";
      35:      return "elem_clk";
      36:      return "spi_miso";
      default: return $sformatf("elem_out[%0d]", index);
    endcase
  endfunction

  function automatic bit sample_bad(input int index);
    case (index)
      32:      return $isunknown(lock);
      33:      return $isunknown(irq);
      34:      return $isunknown(mute);
      35:      return $isunknown(elem_clk);
      36:      return spi_csn ? (spi_miso !== 1'bz) : $isunknown(spi_miso);
      default: return $isunknown(elem_out[index]);
    endcase
  endfunction

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
      first[index]   = 0.0;
    end
    #0.5;
    forever begin
      if (checking) begin
        samples++;
        for (int index = 0; index < SIGNALS; index++) begin
          if (sample_bad(index)) begin
            if (unknown[index] == 0) begin
              first[index] = $realtime;
            end
            unknown[index]++;
          end
        end
      end
      #1.0;
    end
  end

  // ==========================================================================
  // SPI read
  // ==========================================================================

  // Mode 0: MOSI changes while SCLK is low and MISO is taken before each
  // rising edge. The data bits follow eight turnaround bits.
  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [7:0] command;
    logic       bit_in;

    command = {1'b1, address};
    spi_csn = 1'b0;
    #(SCLK_PERIOD / 2.0);
    for (int index = 0; index < 48; index++) begin
      spi_mosi = index < 8 ? command[7 - index] : 1'b0;
      #(SCLK_PERIOD / 2.0);
      bit_in = spi_miso;
      if (index >= 16) begin
        data[47 - index] = bit_in;
      end
      spi_sclk = 1'b1;
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end
    #(SCLK_PERIOD / 2.0);
    spi_csn  = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] chip_id;
    int          failures;
    real         start;

    // Registers and SRAM contents start unknown; the clocks run before and
    // during the reset pulse, and SCLK stays idle while spi_csn is high.
    #(RUN_BEFORE_NS);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n    = 1'b1;
    start    = $realtime;
    checking = 1'b1;

    #(SETTLE_NS);
    spi_read(ADDR_ID, chip_id);
    #(TAIL_NS);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] != 0) begin
        failures++;
        $display("FAIL %s: %0d of %0d samples bad, first at %0.1f ns",
                 signal_name(index), unknown[index], samples, first[index]);
      end
    end
    // A read of the constant ID shows that MISO carried real data.
    if (chip_id !== CHIP_ID) begin
      failures++;
      $display("FAIL ID read 0x%08h, expected 0x%08h", chip_id, CHIP_ID);
    end
    $display("%s: %0d outputs, %0d samples from %0.1f to %0.1f ns",
             failures == 0 ? "RESET XCHECK PASS" : "RESET XCHECK FAIL",
             SIGNALS, samples, start, $realtime);
    $finish;
  end

endmodule
