// ============================================================================
// asrc_tb.sv: self-checking top-level testbench of asrc_chip
// ============================================================================

`timescale 1ns / 1ps

module asrc_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] ADDRESS_ID            = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL          = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS        = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_FLAGS     = 7'h03;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE    = 7'h04;
  localparam logic [6:0] ADDRESS_RATIO         = 7'h05;
  localparam logic [6:0] ADDRESS_LOOP          = 7'h06;
  localparam logic [6:0] ADDRESS_EDGE_SLOPE    = 7'h07;
  localparam logic [6:0] ADDRESS_COEF_ADDR     = 7'h08;
  localparam logic [6:0] ADDRESS_COEF_DATA     = 7'h09;
  localparam logic [6:0] ADDRESS_FRAMES        = 7'h0A;
  localparam logic [6:0] ADDRESS_UNDERRUNS     = 7'h0B;
  localparam logic [6:0] ADDRESS_WINDOW_ERRORS = 7'h0C;
  localparam logic [6:0] ADDRESS_LATENCY_MAX   = 7'h0D;
  localparam logic [6:0] ADDRESS_LAST_POSITION = 7'h0E;
  localparam logic [6:0] ADDRESS_MBIST_CTRL    = 7'h10;
  localparam logic [6:0] ADDRESS_MBIST_STATUS  = 7'h11;

  localparam logic [31:0] ID_VALUE = 32'h41535243;

  localparam logic [31:0] CTRL_TDM_SRST   = 32'h01;
  localparam logic [31:0] CTRL_CORE_SRST  = 32'h02;
  localparam logic [31:0] CTRL_MCLK_SRST  = 32'h04;
  localparam logic [31:0] CTRL_RS_EN      = 32'h08;
  localparam logic [31:0] CTRL_FIXED      = 32'h10;
  localparam logic [31:0] CTRL_MUTE_FORCE = 32'h20;

  localparam logic [31:0] STATUS_LOCK       = 32'h1;
  localparam logic [31:0] STATUS_MBIST_BUSY = 32'h2;
  localparam logic [31:0] STATUS_MBIST_DONE = 32'h4;
  localparam logic [31:0] STATUS_MBIST_PASS = 32'h8;

  localparam logic [31:0] IRQ_UNDERRUN     = 32'h1;
  localparam logic [31:0] IRQ_WINDOW_ERROR = 32'h2;
  localparam logic [31:0] IRQ_LOCK_LOST    = 32'h4;
  localparam logic [31:0] IRQ_MBIST_DONE   = 32'h8;

  // ==========================================================================
  // Clocks, pins and the chip
  // ==========================================================================

  localparam real MCLK_PERIOD   = 40.69;
  localparam real FRAME_PERIOD  = 64.0 * MCLK_PERIOD;
  localparam real SCLK_PERIOD   = 100.0;
  localparam real RATE_192K     = 192000.0;

  real core_period = 8.695;
  real mclk_period = MCLK_PERIOD;

  logic core_clk;
  logic mclk;
  logic rst_n;
  logic test_mode;
  logic scan_en;

  wire        tdm_bclk;
  wire        tdm_fsync;
  wire        tdm_sdata;
  wire        spi_sclk;
  wire        spi_csn;
  wire        spi_mosi;
  wire        spi_miso;
  wire [31:0] elem_out;
  wire        elem_clk;
  wire        lock;
  wire        irq;
  wire        mute;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    mclk = 1'b0;
    forever begin
      #(mclk_period / 2.0);
      mclk = ~mclk;
    end
  end

  spi_master u_spi (
    .sclk (spi_sclk),
    .csn  (spi_csn),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  tdm_source u_source (
    .bclk  (tdm_bclk),
    .fsync (tdm_fsync),
    .sdata (tdm_sdata)
  );

  element_monitor u_monitor (
    .mclk     (mclk),
    .elements (elem_out)
  );

  // elem_out[23:16] are scan inputs in test mode only, and the bench drives
  // them only there.
  logic       scan_drive;
  logic [7:0] scan_pattern;

  assign elem_out[23:16] = scan_drive ? scan_pattern : 8'bz;

  asrc_chip dut (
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

  // ==========================================================================
  // Checking
  // ==========================================================================

  // elem_clk forwards MCLK, compared 1 ns after each MCLK edge
  int elem_clock_errors;

  always @(mclk) begin
    #(1.0);
    if (rst_n === 1'b1 && elem_clk !== mclk) begin
      elem_clock_errors++;
    end
  end

  int    errors;
  int    checks;
  string test_name;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %0.3f us %s", $realtime / 1000.0, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic note(input string message);
    $display("%0.3f us %s: %s", $realtime / 1000.0, test_name, message);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [31:0] ctrl_shadow;

  task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
    u_spi.write(address, data);
    if (address == ADDRESS_CTRL) begin
      ctrl_shadow = data;
    end
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
    u_spi.read(address, data);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string name);
    logic [31:0] data;
    u_spi.read(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s read 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
  endtask

  task automatic ctrl_set(input logic [31:0] bits);
    reg_write(ADDRESS_CTRL, ctrl_shadow | bits);
  endtask

  task automatic ctrl_clear(input logic [31:0] bits);
    reg_write(ADDRESS_CTRL, ctrl_shadow & ~bits);
  endtask

  task automatic chip_reset(input real length);
    u_monitor.disarm();
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    ctrl_shadow = CTRL_TDM_SRST | CTRL_CORE_SRST | CTRL_MCLK_SRST;
    #(200.0);
  endtask

  // ==========================================================================
  // Coefficient loads
  // ==========================================================================

  logic [31:0] image_words [4096];
  logic [11:0] edge_slope_word [1];
  logic [43:0] subset_entries [4096];

  task automatic load_image_files();
    $readmemh("tests/cases/coef_image.hex", image_words);
    $readmemh("tests/cases/coef_edge_slope.hex", edge_slope_word);
  endtask

  task automatic coef_write_run(input int first, input logic [31:0] words[], input int count);
    reg_write(ADDRESS_COEF_ADDR, 32'(first));
    u_spi.write_stream(ADDRESS_COEF_DATA, words, count);
  endtask

  // Whole image in one COEF_DATA stream.
  task automatic coef_load_image();
    logic [31:0] words[];
    words = new[4096];
    for (int e = 0; e < 4096; e++) begin
      words[e] = image_words[e];
    end
    reg_write(ADDRESS_EDGE_SLOPE, 32'(edge_slope_word[0]));
    coef_write_run(0, words, 4096);
  endtask

  // Subset lines hold {entry[11:0], word[31:0]}; consecutive entries share a stream.
  task automatic coef_load_subset(input string path, input int count);
    logic [31:0] words[];
    int first;
    int length;
    $readmemh(path, subset_entries, 0, count - 1);
    reg_write(ADDRESS_EDGE_SLOPE, 32'(edge_slope_word[0]));
    words = new[count];
    length = 0;
    first = 0;
    for (int i = 0; i < count; i++) begin
      if (length > 0 && int'(subset_entries[i][43:32]) != first + length) begin
        coef_write_run(first, words, length);
        length = 0;
      end
      if (length == 0) begin
        first = int'(subset_entries[i][43:32]);
      end
      words[length] = subset_entries[i][31:0];
      length++;
    end
    if (length > 0) begin
      coef_write_run(first, words, length);
    end
  endtask

  task automatic coef_read_run(input int first, input int count, output logic [31:0] words[]);
    reg_write(ADDRESS_COEF_ADDR, 32'(first));
    u_spi.read_stream(ADDRESS_COEF_DATA, words, count);
  endtask

  // ==========================================================================
  // Data files
  // ==========================================================================

  logic [31:0] info_words [16];

  task automatic read_info(input string path);
    for (int i = 0; i < 16; i++) begin
      info_words[i] = '0;
    end
    $readmemh(path, info_words);
  endtask

  `include "asrc_tb_tests.svh"

  // ==========================================================================
  // Run control
  // ==========================================================================

  real deadline_us;

  initial begin
    errors = 0;
    checks = 0;
    elem_clock_errors = 0;
    deadline_us = 20000.0;
    // rst_n falls after time 0, so every asynchronous reset sees an edge
    // from a random start
    rst_n = 1'b1;
    #(2.0);
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_drive = 1'b0;
    scan_pattern = '0;
    ctrl_shadow = CTRL_TDM_SRST | CTRL_CORE_SRST | CTRL_MCLK_SRST;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    load_image_files();

    #(98.0);
    case (test_name)
      "workload":   test_workload();
      "spi":        test_spi();
      "coefload":   test_coefload();
      "mbist":      test_mbist();
      "resets":     test_resets();
      "rates":      test_rates();
      "lockloss":   test_lockloss();
      "mirror":     test_mirror();
      "dc":         test_dc();
      "handshake":  test_handshake();
      "window":     test_window();
      "concurrent": test_concurrent();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Each test sets its own deadline in simulated time.
  initial begin
    forever begin
      #(10000.0);
      if ($realtime > deadline_us * 1000.0) begin
        fail($sformatf("watchdog expired at %0.0f us", deadline_us));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    errors += u_monitor.rotation_errors + u_monitor.timing_errors;
    errors += u_spi.misplaced_bits + elem_clock_errors;
    if (elem_clock_errors > 0) begin
      $display("ERROR: elem_clk differed from mclk at %0d edges", elem_clock_errors);
    end
    if (u_monitor.rotation_errors + u_monitor.timing_errors > 0) begin
      $display("ERROR: element monitor: %0d rotation errors, %0d timing errors",
               u_monitor.rotation_errors, u_monitor.timing_errors);
    end
    if (u_monitor.periods > u_monitor.CAPACITY) begin
      errors++;
      $display("ERROR: element monitor kept %0d of %0d periods", u_monitor.CAPACITY, u_monitor.periods);
    end
    if (u_spi.misplaced_bits > 0) begin
      $display("ERROR: MISO was not 0 outside a data phase in %0d bits", u_spi.misplaced_bits);
    end
    $display("%s: %0d checks, %0d errors, %0.1f us simulated", test_name, checks, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

endmodule
