// ============================================================================
// tb_chip_smoke.sv: chip-level register access through the pads
// ============================================================================

`timescale 1ns/1ps

module tb_chip_smoke;

  // ==========================================================================
  // Pads
  // ==========================================================================

  logic core_clk  = 1'b0;
  logic mclk      = 1'b0;
  logic tdm_bclk  = 1'b0;
  logic tdm_fsync = 1'b0;
  logic tdm_sdata = 1'b0;
  logic spi_sclk  = 1'b0;
  logic spi_csn   = 1'b1;
  logic spi_mosi  = 1'b0;
  logic rst_n     = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  wire        spi_miso;
  wire [31:0] elem_out;
  wire        elem_clk;
  wire        lock;
  wire        irq;
  wire        mute;

  asrc_chip u_chip (
    .core_clk  (core_clk),
    .mclk      (mclk),
    .tdm_bclk  (tdm_bclk),
    .tdm_fsync (tdm_fsync),
    .tdm_sdata (tdm_sdata),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .elem_out  (elem_out),
    .elem_clk  (elem_clk),
    .lock      (lock),
    .irq       (irq),
    .mute      (mute)
  );

  always #4.3475ns core_clk = !core_clk;
  always #20.345ns mclk     = !mclk;
  always #20.345ns tdm_bclk = !tdm_bclk;

  // ==========================================================================
  // SPI master
  // ==========================================================================

  int errors = 0;
  bit wrong_id = 1'b0;

  task automatic clock_bit(input logic value, output logic sampled);
    spi_mosi = value;
    #50ns;
    spi_sclk = 1'b1;
    sampled  = spi_miso;
    #50ns;
    spi_sclk = 1'b0;
  endtask

  task automatic transfer(input logic read, input logic [6:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data);
    logic [7:0] header;
    logic       sampled;
    header   = {read, address};
    spi_csn  = 1'b0;
    #50ns;
    for (int i = 7; i >= 0; i--) begin
      clock_bit(header[i], sampled);
    end
    if (read) begin
      for (int i = 0; i < 8; i++) begin
        clock_bit(1'b0, sampled);
      end
      for (int i = 31; i >= 0; i--) begin
        clock_bit(1'b0, sampled);
        read_data[i] = sampled;
      end
    end else begin
      for (int i = 31; i >= 0; i--) begin
        clock_bit(write_data[i], sampled);
      end
    end
    #50ns;
    spi_csn = 1'b1;
    #1ns;
    // A two-state simulator cannot show high impedance, so the pad enable is checked.
    if (u_chip.spi_miso_enable !== 1'b0) begin
      errors++;
      $display("FAIL spi_miso driven while spi_csn is high");
    end
    #150ns;
  endtask

  task automatic expect_read(input string what, input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] value;
    transfer(1'b1, address, 32'd0, value);
    if (value !== expected) begin
      errors++;
      $display("FAIL %s: read %08h, expected %08h", what, value, expected);
    end else begin
      $display("read %s = %08h", what, value);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] unused;

  initial begin
    wrong_id = $test$plusargs("wrong_id");
    #1us;
    rst_n = 1'b1;
    #200ns;

    transfer(1'b0, 7'h01, 32'h00000017, unused);
    expect_read("ID", 7'h00, wrong_id ? 32'h41535244 : 32'h41535243);
    expect_read("CTRL", 7'h01, 32'h00000017);
    expect_read("LOOP", 7'h06, 32'h000020C8);

    // coefficient window through coef_engine and the SRAM
    transfer(1'b0, 7'h08, 32'h00000005, unused);
    transfer(1'b0, 7'h09, 32'h12345678, unused);
    transfer(1'b0, 7'h09, 32'h9ABCDEF0, unused);
    transfer(1'b0, 7'h08, 32'h00000005, unused);
    expect_read("COEF_DATA 5", 7'h09, 32'h12345678);
    expect_read("COEF_DATA 6", 7'h09, 32'h9ABCDEF0);
    expect_read("COEF_ADDR", 7'h08, 32'h00000007);

    // memory test, started with the resampler held and disabled
    transfer(1'b0, 7'h01, 32'h00000007, unused);
    transfer(1'b0, 7'h04, 32'h00000008, unused);
    transfer(1'b0, 7'h10, 32'h00000001, unused);
    wait (irq === 1'b1);
    expect_read("MBIST_STATUS", 7'h11, 32'h00000006);
    expect_read("IRQ_FLAGS", 7'h03, 32'h00000008);
    transfer(1'b0, 7'h03, 32'h00000008, unused);

    if (elem_clk !== mclk) begin
      errors++;
      $display("FAIL elem_clk does not follow mclk");
    end
    if (irq !== 1'b0) begin
      errors++;
      $display("FAIL irq is %b", irq);
    end

    if (errors == 0) begin
      $display("PASS tb_chip_smoke");
    end else begin
      $fatal(1, "FAIL tb_chip_smoke: %0d errors", errors);
    end
    $finish;
  end

endmodule
