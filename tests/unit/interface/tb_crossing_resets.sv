// ============================================================================
// tb_crossing_resets.sv: resets in every cycle of the toggle crossings
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Watch on one toggle crossing
// ----------------------------------------------------------------------------

// A flip of the sending toggle is a transfer. It reaches the receiving
// synchronizer output within three receiving cycles, and the receiver takes
// it in that cycle unless its soft reset is held then, and in no other
// cycle. No toggle changes
// under the sender's soft reset, nothing arrives that was not sent, and
// rst_n clears toggle, synchronizer and reference at once.
module crossing_watch #(
  parameter string NAME            = "",
  parameter real   RECEIVER_PERIOD = 8.695
) (
  input logic rst_n,
  input logic sender_clk,
  input logic sender_reset,
  input logic toggle,
  input logic receiver_clk,
  input logic receiver_reset,
  input logic sync_stage,
  input logic sync_q,
  input logic reference,
  input logic taken
);

  int   flips      = 0;
  int   arrivals   = 0;
  int   taken_any  = 0;
  int   dropped    = 0;
  int   errors     = 0;
  real  flip_time  = 0.0;
  logic sync_seen  = 1'b0;
  logic held_prior = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: %0.3f us %s: %s", $realtime / 1000.0, NAME, message);
    end
  endtask

  always @(negedge sender_clk) begin
    held_prior <= sender_reset;
  end

  always @(toggle) begin
    if (rst_n === 1'b1) begin
      flips++;
      flip_time = $realtime;
      if (held_prior) begin
        fail("toggle changed under the sender's soft reset");
      end
    end
  end

  always @(negedge receiver_clk) begin
    if (rst_n === 1'b1) begin
      if (sync_q !== sync_seen) begin
        arrivals++;
        if (arrivals > flips) begin
          fail("a transfer arrived that was not sent");
        end
        if (receiver_reset) begin
          dropped++;
          if (taken) begin
            fail("a transfer was taken under the receiver's soft reset");
          end
        end else begin
          taken_any++;
          if (!taken) begin
            fail("a transfer arrived outside the soft reset and was not taken");
          end
        end
      end else if (taken) begin
        fail("a transfer was taken in a cycle without an arrival");
      end
      if (flips > arrivals && $realtime - flip_time > 3.5 * RECEIVER_PERIOD) begin
        fail("a transfer did not arrive within three receiving cycles");
        arrivals = flips;
      end
    end
    sync_seen = sync_q;
  end

  always @(negedge rst_n) begin
    #(0.01);
    if (toggle !== 1'b0 || sync_stage !== 1'b0 || sync_q !== 1'b0 || reference !== 1'b0) begin
      fail($sformatf("rst_n left toggle %b, synchronizer %b%b, reference %b", toggle, sync_stage, sync_q,
                     reference));
    end
    flips = 0;
    arrivals = 0;
    sync_seen = 1'b0;
  end

endmodule

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

module tb_crossing_resets;

  localparam real CORE_PERIOD  = 8.695;
  localparam real MCLK_PERIOD  = 40.69;
  localparam real BCLK_PERIOD  = 40.69;
  localparam real FRAME_PERIOD = 128.0 * BCLK_PERIOD;
  localparam real RESET_LENGTH = 733.0;

  // CSN fall to the 40th rising SCLK edge of a write
  localparam real SPI_LANDING = 50.0 + 39.5 * 100.0;

  localparam logic [6:0]  CTRL       = 7'h01;
  localparam logic [6:0]  IRQ_ENABLE = 7'h04;
  localparam logic [6:0]  ID         = 7'h00;
  localparam logic [31:0] ID_VALUE   = 32'h41535243;

  localparam logic [31:0] RUN        = 32'h10;
  localparam logic [31:0] TDM_SRST   = 32'h01;
  localparam logic [31:0] CORE_SRST  = 32'h02;
  localparam logic [31:0] MCLK_SRST  = 32'h04;

  logic core_clk = 1'b0;
  logic mclk     = 1'b0;
  logic rst_n    = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(MCLK_PERIOD / 2.0) mclk = ~mclk;

  wire        tdm_bclk;
  wire        tdm_fsync;
  wire        tdm_sdata;
  wire        spi_sclk;
  wire        spi_csn;
  wire        spi_mosi;
  logic       spi_miso;
  logic       spi_miso_enable;
  logic [7:0] scan_out;
  logic [31:0] elements;
  logic       lock;
  logic       irq;
  logic       mute;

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

  asrc_core #(.LANES(4)) u_core (
    .core_clk        (core_clk),
    .mclk            (mclk),
    .tdm_bclk        (tdm_bclk),
    .tdm_fsync       (tdm_fsync),
    .tdm_sdata       (tdm_sdata),
    .spi_sclk        (spi_sclk),
    .spi_csn         (spi_csn),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .elements        (elements),
    .lock            (lock),
    .irq             (irq),
    .mute            (mute)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  crossing_watch #(.NAME("TDM frame to core"), .RECEIVER_PERIOD(CORE_PERIOD)) u_frame_to_core (
    .rst_n          (rst_n),
    .sender_clk     (tdm_bclk),
    .sender_reset   (!u_core.u_tdm.run),
    .toggle         (u_core.u_tdm.frame_toggle),
    .receiver_clk   (core_clk),
    .receiver_reset (1'b0),
    .sync_stage     (u_core.u_hist_writer.u_frame_sync.stage_q),
    .sync_q         (u_core.u_hist_writer.frame_sync),
    .reference      (u_core.u_hist_writer.frame_reference_q),
    .taken          (u_core.u_hist_writer.frame_take)
  );

  crossing_watch #(.NAME("TDM frame to MCLK"), .RECEIVER_PERIOD(MCLK_PERIOD)) u_frame_to_mclk (
    .rst_n          (rst_n),
    .sender_clk     (tdm_bclk),
    .sender_reset   (!u_core.u_tdm.run),
    .toggle         (u_core.u_tdm.frame_toggle),
    .receiver_clk   (mclk),
    .receiver_reset (u_core.u_tracker.soft_reset),
    .sync_stage     (u_core.u_tracker.u_frame_sync.stage_q),
    .sync_q         (u_core.u_tracker.frame_sync),
    .reference      (u_core.u_tracker.frame_reference),
    .taken          (u_core.u_tracker.frame_event)
  );

  crossing_watch #(.NAME("request to core"), .RECEIVER_PERIOD(CORE_PERIOD)) u_request_to_core (
    .rst_n          (rst_n),
    .sender_clk     (mclk),
    .sender_reset   (u_core.u_frame_timer.soft_reset),
    .toggle         (u_core.u_frame_timer.request_toggle),
    .receiver_clk   (core_clk),
    .receiver_reset (u_core.core_srst),
    .sync_stage     (u_core.u_frame_ctrl.u_request_sync.stage_q),
    .sync_q         (u_core.u_frame_ctrl.request_sync),
    .reference      (u_core.u_frame_ctrl.request_reference_q),
    .taken          (!u_core.core_srst && !u_core.history_busy && u_core.u_frame_ctrl.request_pending)
  );

  crossing_watch #(.NAME("result to MCLK"), .RECEIVER_PERIOD(MCLK_PERIOD)) u_result_to_mclk (
    .rst_n          (rst_n),
    .sender_clk     (core_clk),
    .sender_reset   (1'b0),
    .toggle         (u_core.u_result_buffer.result_toggle),
    .receiver_clk   (mclk),
    .receiver_reset (u_core.u_frame_timer.soft_reset),
    .sync_stage     (u_core.u_frame_timer.u_result_sync.stage_q),
    .sync_q         (u_core.u_frame_timer.result_sync),
    .reference      (u_core.u_frame_timer.result_reference),
    .taken          (u_core.u_frame_timer.result_edge)
  );

  crossing_watch #(.NAME("SPI request to core"), .RECEIVER_PERIOD(CORE_PERIOD)) u_spi_to_core (
    .rst_n          (rst_n),
    .sender_clk     (spi_sclk),
    .sender_reset   (1'b0),
    .toggle         (u_core.u_spi.request_toggle),
    .receiver_clk   (core_clk),
    .receiver_reset (1'b0),
    .sync_stage     (u_core.u_regs.u_spi_sync.stage_q),
    .sync_q         (u_core.u_regs.spi_toggle_sync),
    .reference      (u_core.u_regs.spi_toggle_seen_q),
    .taken          (u_core.u_regs.spi_event)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR: %0.3f us %s", $realtime / 1000.0, message);
    end
  endtask

  // rst_n clears the held words of every crossing as well
  always @(negedge rst_n) begin
    #(0.01);
    check(u_core.u_tdm.frame_samples === '0 && u_core.u_tdm.frame_index === 8'hFF &&
          u_core.u_frame_timer.request_word === '0 && u_core.u_result_buffer.result_samples === '0 &&
          u_core.u_spi.request_data === '0 && u_core.u_regs.spi_read_data === '0,
          "rst_n left a held word of a crossing");
  end

  // MISO stays 0 from an rst_n fall inside a transaction to the CSN rise
  bit miso_watch = 1'b0;
  int miso_wrong = 0;

  always @(posedge spi_sclk) begin
    if (miso_watch && spi_miso !== 1'b0) begin
      miso_wrong++;
    end
  end

  always @(posedge spi_csn) begin
    miso_watch = 1'b0;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  real request_flip_time = 0.0;

  always @(u_core.u_frame_timer.request_toggle) begin
    if (rst_n) begin
      request_flip_time = $realtime;
    end
  end

  task automatic ctrl_write(input logic [31:0] value);
    u_spi.write(CTRL, value);
  endtask

  task automatic ctrl_write_at(input real landing, input logic [31:0] value);
    check($realtime <= landing - SPI_LANDING, $sformatf("CTRL write for %0.3f us started late", landing / 1000.0));
    #(landing - SPI_LANDING - $realtime);
    ctrl_write(value);
  endtask

  // All soft resets released, fixed ratio and resampler off. Frames, requests,
  // zero results and SPI writes keep every crossing busy.
  task automatic chip_start();
    ctrl_write(RUN);
    #(6.0 * FRAME_PERIOD);
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(50.0);
  endtask

  // rst_n falls at points swept through the transfers of one crossing,
  // from the flip of its toggle to three receiving cycles later.
  task automatic reset_through(input int crossing, input real receiver_period);
    logic [31:0] data;
    for (int k = 0; k < 8; k++) begin
      case (crossing)
        0:       @(u_core.u_tdm.frame_toggle);
        1:       @(u_core.u_frame_timer.request_toggle);
        2:       @(u_core.u_result_buffer.result_toggle);
        default: begin
          fork
            u_spi.write(IRQ_ENABLE, 32'h5);
          join_none
          @(u_core.u_spi.request_toggle);
        end
      endcase
      #(real'(k) * receiver_period / 2.0 + 0.3);
      chip_reset();
      wait fork;
      if (crossing == 3) begin
        u_spi.read(IRQ_ENABLE, data);
        check(data == 32'h0, $sformatf("IRQ_ENABLE 0x%0h after rst_n cut its write's crossing", data));
      end
      chip_start();
    end
  endtask

  // A soft reset is set and released by CTRL writes whose landing sweeps
  // over the flips of a crossing, in steps shorter than the receiving
  // clock period. Anchor 0 is the TDM frame, anchor 1 the request. The
  // watches check every transfer.
  real source_frame_time = 0.0;

  always @(u_source.frames_sent) begin
    source_frame_time = $realtime - BCLK_PERIOD / 2.0;
  end

  function automatic real next_anchor(input int anchor, input real after);
    real last;
    real period;
    last = anchor == 0 ? source_frame_time : request_flip_time;
    period = anchor == 0 ? FRAME_PERIOD : 64.0 * MCLK_PERIOD;
    return last + $ceil((after - last) / period) * period;
  endfunction

  task automatic soft_reset_through(input logic [31:0] bit_mask, input int set_anchor, input int release_anchor,
                                    input real lead, input real span, input int steps);
    real landing;
    real offset;
    for (int k = 0; k < steps; k++) begin
      offset = -span / 2.0 + span * real'(k) / real'(steps - 1);
      landing = next_anchor(set_anchor, $realtime + SPI_LANDING + lead + span) - lead + offset;
      ctrl_write_at(landing, RUN | bit_mask);
      landing = next_anchor(release_anchor, $realtime + SPI_LANDING + lead + span) - lead - offset;
      ctrl_write_at(landing, RUN);
      #(real'(2 + k % 2) * FRAME_PERIOD);
    end
  endtask

  // rst_n falls at points swept around the read request of an ID read
  // (edge 8 and its synchronizer) and around the load at edge 16. The rest
  // of the read shifts zeros, and the next read is whole.
  task automatic reset_in_read();
    logic [31:0] data;
    real fall;
    for (int k = 0; k < 16; k++) begin
      fall = k < 8 ? 50.0 + 7.5 * 100.0 + real'(k) * 5.0 + 0.3 : 50.0 + 15.5 * 100.0 - real'(k - 8) * 5.0 + 0.3;
      fork
        u_spi.read(ID, data);
        begin
          #(fall);
          miso_watch = 1'b1;
          chip_reset();
        end
      join
      check(data === 32'h0, $sformatf("ID read cut by rst_n %0.1f ns after CSN fell: 0x%08h", fall, data));
      u_spi.read(ID, data);
      check(data === ID_VALUE, $sformatf("ID read after a read cut by rst_n: 0x%08h", data));
      chip_start();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic string outcome(input int taken_count, input int dropped_count);
    return $sformatf("%0d taken, %0d dropped under a soft reset", taken_count, dropped_count);
  endfunction

  initial begin
    u_source.use_zero();
    u_source.set_rate(192000.0);
    u_source.start();
    #(1000.0);
    rst_n = 1'b1;
    #(100.0);
    chip_start();
    check(lock === 1'b1, "no lock after the start");

    reset_through(0, CORE_PERIOD);
    reset_through(0, MCLK_PERIOD);
    reset_through(1, CORE_PERIOD);
    reset_through(2, MCLK_PERIOD);
    reset_through(3, CORE_PERIOD);
    reset_in_read();

    // tdm_srst around frame completions, reaching the receiver about three
    // BCLK cycles after the CTRL write lands
    soft_reset_through(TDM_SRST, 0, 0, 130.0, 8.0 * BCLK_PERIOD, 25);
    // mclk_srst set around requests and their results, released around
    // frame events
    soft_reset_through(MCLK_SRST, 1, 0, 130.0, 8.0 * MCLK_PERIOD, 25);
    // core_srst around the arrival of requests
    soft_reset_through(CORE_SRST, 1, 1, CORE_PERIOD, 8.0 * CORE_PERIOD, 25);

    $display("TDM frame to core: %s", outcome(u_frame_to_core.taken_any, u_frame_to_core.dropped));
    $display("TDM frame to MCLK: %s", outcome(u_frame_to_mclk.taken_any, u_frame_to_mclk.dropped));
    $display("request to core: %s", outcome(u_request_to_core.taken_any, u_request_to_core.dropped));
    $display("result to MCLK: %s", outcome(u_result_to_mclk.taken_any, u_result_to_mclk.dropped));
    $display("SPI request to core: %s", outcome(u_spi_to_core.taken_any, u_spi_to_core.dropped));

    check(u_frame_to_mclk.dropped > 0 && u_request_to_core.dropped > 0 && u_result_to_mclk.dropped > 0,
          "a soft-reset sweep never dropped a transfer");
    check(miso_wrong == 0 && u_spi.misplaced_bits == 0,
          $sformatf("MISO not 0 after rst_n in %0d bits, %0d bits out of place", miso_wrong, u_spi.misplaced_bits));
    errors += u_frame_to_core.errors + u_frame_to_mclk.errors + u_request_to_core.errors + u_result_to_mclk.errors +
              u_spi_to_core.errors;
    if (errors == 0) begin
      $display("PASS tb_crossing_resets: %0d checks", checks);
    end else begin
      $display("FAIL tb_crossing_resets: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL tb_crossing_resets: watchdog");
    $finish;
  end

endmodule
