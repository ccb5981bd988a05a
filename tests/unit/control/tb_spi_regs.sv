// ============================================================================
// tb_spi_regs.sv: SPI slave and register bank testbench
// ============================================================================

`timescale 1ns/1ps

module tb_spi_regs;

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  localparam realtime CORE_HALF = 4.3475ns;
  localparam realtime SCLK_HALF = 50ns;

  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;
  logic rst_core_n;

  always #(CORE_HALF) core_clk = !core_clk;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_core_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        sclk = 1'b0;
  logic        csn  = 1'b1;
  logic        mosi = 1'b0;
  logic        miso;
  logic        miso_enable;
  logic        request_read;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        request_toggle;
  logic [31:0] read_data;

  spi_slave u_spi (
    .sclk            (sclk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .csn             (csn),
    .mosi            (mosi),
    .miso            (miso),
    .miso_enable     (miso_enable),
    .request_read    (request_read),
    .request_address (request_address),
    .request_data    (request_data),
    .request_toggle  (request_toggle),
    .read_data       (read_data)
  );

  logic        tdm_srst;
  logic        core_srst;
  logic        mclk_srst;
  logic        rs_en;
  logic        fixed_ratio;
  logic        mute_force;
  logic [23:0] ratio;
  logic [15:0] loop_config;
  logic [11:0] edge_slope;
  logic        coef_request;
  logic        coef_write;
  logic [11:0] coef_address;
  logic [31:0] coef_write_data;
  logic        coef_done = 1'b0;
  logic [31:0] coef_read_data = '0;
  logic        latency_clear;
  logic [15:0] latency_max = '0;
  logic [31:0] frame_count = '0;
  logic [31:0] underrun_count = '0;
  logic [31:0] window_error_count = '0;
  logic [25:0] last_position = '0;
  logic        underrun_event = 1'b0;
  logic        window_error_event = 1'b0;
  logic        lock_mclk = 1'b0;
  logic        mbist_start;
  logic        mbist_start_allowed;
  logic        mbist_busy = 1'b0;
  logic        mbist_done = 1'b0;
  logic        mbist_pass = 1'b0;
  logic        mbist_done_pulse = 1'b0;
  logic [7:0]  mbist_fail_map = '0;
  logic        irq;

  reg_bank u_regs (
    .clk                 (core_clk),
    .rst_n               (rst_core_n),
    .spi_request_read    (request_read),
    .spi_request_address (request_address),
    .spi_request_data    (request_data),
    .spi_request_toggle  (request_toggle),
    .spi_read_data       (read_data),
    .tdm_srst            (tdm_srst),
    .core_srst           (core_srst),
    .mclk_srst           (mclk_srst),
    .rs_en               (rs_en),
    .fixed_ratio         (fixed_ratio),
    .mute_force          (mute_force),
    .ratio               (ratio),
    .loop_config         (loop_config),
    .edge_slope          (edge_slope),
    .coef_request        (coef_request),
    .coef_write          (coef_write),
    .coef_address        (coef_address),
    .coef_write_data     (coef_write_data),
    .coef_done           (coef_done),
    .coef_read_data      (coef_read_data),
    .latency_clear       (latency_clear),
    .latency_max         (latency_max),
    .frame_count         (frame_count),
    .underrun_count      (underrun_count),
    .window_error_count  (window_error_count),
    .last_position       (last_position),
    .underrun_event      (underrun_event),
    .window_error_event  (window_error_event),
    .lock_mclk           (lock_mclk),
    .mbist_start         (mbist_start),
    .mbist_start_allowed (mbist_start_allowed),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_pass          (mbist_pass),
    .mbist_done_pulse    (mbist_done_pulse),
    .mbist_fail_map      (mbist_fail_map),
    .irq                 (irq)
  );

  // ==========================================================================
  // Coefficient engine and frame monitor stand-ins
  // ==========================================================================

  // The engine takes the request fields with the one-cycle request pulse and
  // answers six cycles later, as coef_engine does when the resampler is idle.
  logic [31:0] coef_memory [4096];
  int          coef_writes  = 0;
  int          coef_reads   = 0;
  int          coef_latency = 0;
  int          overlapping  = 0;
  logic        engine_write;
  logic [11:0] engine_address;
  logic [31:0] engine_data;

  always @(posedge core_clk) begin
    coef_done <= 1'b0;
    if (coef_request) begin
      if (coef_latency != 0) begin
        overlapping++;
      end
      engine_write   = coef_write;
      engine_address = coef_address;
      engine_data    = coef_write_data;
      coef_latency   = 6;
    end else if (coef_latency > 1) begin
      coef_latency--;
    end else if (coef_latency == 1) begin
      coef_latency = 0;
      if (engine_write) begin
        coef_memory[engine_address] = engine_data;
        coef_writes++;
      end else begin
        coef_read_data <= coef_memory[engine_address];
        coef_reads++;
      end
      coef_done <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (latency_clear) begin
      latency_max <= '0;
    end
  end

  int mbist_starts = 0;

  always @(posedge core_clk) begin
    if (mbist_start && mbist_start_allowed) begin
      mbist_starts++;
    end
  end

  // ==========================================================================
  // SPI master
  // ==========================================================================

  int  errors       = 0;
  bit  corrupt_mosi = 1'b0;
  int  checks       = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: read %08h, expected %08h", what, seen, expected);
    end
  endtask

  task automatic clock_bit(input logic value, output logic sampled);
    mosi = value;
    #(SCLK_HALF);
    sclk = 1'b1;
    sampled = miso;
    #(SCLK_HALF);
    sclk = 1'b0;
  endtask

  task automatic begin_transfer();
    csn = 1'b0;
    #(SCLK_HALF);
  endtask

  task automatic end_transfer();
    #(SCLK_HALF);
    csn = 1'b1;
    #1ns;
    if (miso_enable !== 1'b0) begin
      errors++;
      $display("FAIL miso driven while csn is high");
    end
    #(2 * SCLK_HALF);
  endtask

  task automatic send_header(input logic read, input logic [6:0] address);
    logic       unused;
    logic [7:0] header;
    header = {read, address};
    for (int i = 7; i >= 0; i--) begin
      clock_bit(header[i], unused);
    end
  endtask

  task automatic send_word(input logic [31:0] data, input int bits);
    logic unused;
    for (int i = 31; i > 31 - bits; i--) begin
      clock_bit(data[i] ^ (corrupt_mosi && i == 4), unused);
    end
  endtask

  task automatic receive_word(output logic [31:0] data);
    logic sampled;
    for (int i = 0; i < 7; i++) begin
      clock_bit(1'b0, sampled);
      if (sampled !== 1'b0) begin
        errors++;
        $display("FAIL miso not 0 during turnaround");
      end
    end
    clock_bit(1'b0, sampled);
    for (int i = 31; i >= 0; i--) begin
      clock_bit(1'b0, sampled);
      data[i] = sampled;
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    begin_transfer();
    send_header(1'b0, address);
    send_word(data, 32);
    end_transfer();
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    begin_transfer();
    send_header(1'b1, address);
    receive_word(data);
    end_transfer();
  endtask

  // ==========================================================================
  // Core-side events
  // ==========================================================================

  task automatic pulse(ref logic event_signal);
    @(negedge core_clk);
    event_signal = 1'b1;
    @(negedge core_clk);
    event_signal = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  logic [31:0] first;
  logic [31:0] second;
  logic [31:0] third;

  initial begin
    corrupt_mosi = $test$plusargs("corrupt_mosi");
    for (int i = 0; i < 4096; i++) begin
      coef_memory[i] = 32'hC0DE0000 + i;
    end

    #(333ns);
    rst_n = 1'b1;

    // first transfer after reset is a write
    spi_write(7'h05, 32'h00A5C3E1);
    spi_read(7'h05, value);
    check("RATIO after first write", value, 32'h00A5C3E1);

    spi_read(7'h00, value);
    check("ID", value, 32'h41535243);
    spi_read(7'h01, value);
    check("CTRL reset", value, 32'h00000007);
    spi_read(7'h06, value);
    check("LOOP reset", value, 32'h000020C8);

    // csn rise after bit 5 drops the write
    begin_transfer();
    send_header(1'b0, 7'h05);
    end_transfer();
    begin_transfer();
    for (int i = 0; i < 5; i++) begin
      logic unused;
      clock_bit(1'b1, unused);
    end
    end_transfer();
    spi_read(7'h05, value);
    check("RATIO after csn rise in header bit 5", value, 32'h00A5C3E1);

    begin_transfer();
    send_header(1'b0, 7'h05);
    send_word(32'h00111111, 5);
    end_transfer();
    spi_read(7'h05, value);
    check("RATIO after csn rise in data bit 5", value, 32'h00A5C3E1);

    begin_transfer();
    send_header(1'b0, 7'h05);
    send_word(32'h00222222, 31);
    end_transfer();
    spi_read(7'h05, value);
    check("RATIO after csn rise in data bit 31", value, 32'h00A5C3E1);

    begin_transfer();
    send_header(1'b0, 7'h05);
    send_word(32'h00333333, 32);
    send_word(32'h00444444, 5);
    end_transfer();
    spi_read(7'h05, value);
    check("RATIO keeps the last complete group", value, 32'h00333333);

    begin_transfer();
    send_header(1'b0, 7'h05);
    end_transfer();
    begin_transfer();
    send_word(32'h0, 5);
    end_transfer();
    spi_read(7'h05, value);
    check("RATIO after a header-only transfer", value, 32'h00333333);

    // write then read back
    spi_write(7'h01, 32'hFFFFFF3A);
    spi_read(7'h01, value);
    check("CTRL write", value, 32'h0000003A);
    if (rs_en !== 1'b1 || core_srst !== 1'b1 || tdm_srst !== 1'b0) begin
      errors++;
      $display("FAIL CTRL outputs");
    end
    spi_write(7'h07, 32'hFFFFFABC);
    spi_read(7'h07, value);
    check("EDGE_SLOPE write", value, 32'h00000ABC);
    spi_write(7'h0F, 32'h12345678);
    spi_read(7'h0F, value);
    check("unlisted address", value, 32'h00000000);

    // back-to-back reads in one transfer
    spi_write(7'h06, 32'h0000BEEF);
    begin_transfer();
    send_header(1'b1, 7'h06);
    receive_word(first);
    receive_word(second);
    receive_word(third);
    end_transfer();
    check("LOOP read group 1", first, 32'h0000BEEF);
    check("LOOP read group 2", second, 32'h0000BEEF);
    check("LOOP read group 3", third, 32'h0000BEEF);

    // back-to-back read transfers of registers the core just changed
    @(negedge core_clk);
    frame_count = 32'd1;
    spi_read(7'h0A, value);
    check("FRAMES after one frame", value, 32'd1);
    @(negedge core_clk);
    frame_count = 32'd2;
    spi_read(7'h0A, value);
    check("FRAMES after two frames", value, 32'd2);
    spi_read(7'h00, value);
    check("ID back to back", value, 32'h41535243);

    // interrupt flags
    spi_write(7'h04, 32'h0000000B);
    pulse(window_error_event);
    spi_read(7'h03, value);
    check("IRQ_FLAGS window error", value, 32'h00000002);
    if (irq !== 1'b1) begin
      errors++;
      $display("FAIL irq not raised");
    end
    spi_write(7'h03, 32'h00000002);
    spi_read(7'h03, value);
    check("IRQ_FLAGS cleared", value, 32'h00000000);
    if (irq !== 1'b0) begin
      errors++;
      $display("FAIL irq not cleared");
    end
    pulse(mbist_done_pulse);
    lock_mclk = 1'b1;
    #(200ns);
    lock_mclk = 1'b0;
    #(200ns);
    spi_read(7'h03, value);
    check("IRQ_FLAGS memory test done and lock lost", value, 32'h0000000C);
    spi_write(7'h03, 32'h0000000F);

    // latency maximum is cleared by any write
    @(negedge core_clk);
    latency_max = 16'd150;
    spi_read(7'h0D, value);
    check("LATENCY_MAX", value, 32'd150);
    spi_write(7'h0D, 32'h12345678);
    spi_read(7'h0D, value);
    check("LATENCY_MAX cleared", value, 32'd0);

    // coefficient window is closed while rs_en is set
    spi_write(7'h08, 32'h00000100);
    spi_write(7'h09, 32'h11112222);
    spi_read(7'h09, value);
    check("COEF_DATA read while rs_en", value, 32'h0);
    spi_read(7'h08, value);
    check("COEF_ADDR unchanged while rs_en", value, 32'h00000100);

    // coefficient streaming
    spi_write(7'h01, 32'h00000007);
    begin_transfer();
    send_header(1'b0, 7'h09);
    send_word(32'hAAAA0001, 32);
    send_word(32'hAAAA0002, 32);
    send_word(32'hAAAA0003, 32);
    end_transfer();
    check("coefficient writes", coef_writes, 3);
    check("coefficient word 0x100", coef_memory[12'h100], 32'hAAAA0001);
    check("coefficient word 0x102", coef_memory[12'h102], 32'hAAAA0003);
    spi_read(7'h08, value);
    check("COEF_ADDR after streaming", value, 32'h00000103);
    spi_write(7'h08, 32'h00000101);
    begin_transfer();
    send_header(1'b1, 7'h09);
    receive_word(first);
    receive_word(second);
    end_transfer();
    check("COEF_DATA stream read 1", first, 32'hAAAA0002);
    check("COEF_DATA stream read 2", second, 32'hAAAA0003);
    spi_read(7'h08, value);
    check("COEF_ADDR after stream read", value, 32'h00000103);
    check("overlapping coefficient requests", overlapping, 0);

    // memory test start gating
    spi_write(7'h01, 32'h0000000D);
    spi_write(7'h10, 32'h00000001);
    check("MBIST start refused while rs_en", mbist_starts, 0);
    spi_write(7'h01, 32'h00000007);
    spi_write(7'h10, 32'h00000001);
    check("MBIST start accepted", mbist_starts, 1);

    if (errors == 0) begin
      $display("PASS tb_spi_regs: %0d checks", checks);
    end else begin
      $fatal(1, "FAIL tb_spi_regs: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
