// ============================================================================
// asrc_core.sv: resampler, modulator back end and control core
// ============================================================================

module asrc_core #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        mclk,
  input  logic        tdm_bclk,
  input  logic        tdm_fsync,
  input  logic        tdm_sdata,
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic [31:0] elements,
  output logic        lock,
  output logic        irq,
  output logic        mute
);

  // ==========================================================================
  // Lane count
  // ==========================================================================

  // A lane count other than 4 or 8 sizes this table to zero entries, which
  // stops elaboration.
  localparam int LANES_LEGAL       = (LANES == 4 || LANES == 8) ? 1 : 0;
  localparam int LANE_SPLIT [LANES_LEGAL] = '{LANES / 4};
  localparam int LANES_PER_CHANNEL = LANE_SPLIT[0];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // In test mode every register runs from core_clk, the shift clock.
  logic clk_mclk;
  logic clk_bclk;
  logic clk_sclk;

  clock_mux u_mclk_mux (
    .clk_func  (mclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_mclk)
  );

  clock_mux u_bclk_mux (
    .clk_func  (tdm_bclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_bclk)
  );

  clock_mux u_sclk_mux (
    .clk_func  (spi_sclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_sclk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_n;
  logic rst_mclk_n;
  logic rst_bclk_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  reset_sync u_mclk_reset (
    .clk        (clk_mclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_mclk_n)
  );

  reset_sync u_bclk_reset (
    .clk        (clk_bclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_bclk_n)
  );

  // After rst_n the SPI logic stays in reset until spi_csn rises, so the
  // rest of a transaction that rst_n cut is ignored. spi_hold_q copies a low
  // spi_csn while the core is in reset and clears once spi_csn is seen high.
  // It acts only while spi_csn is low, so its release always falls while
  // SCLK is idle. The flag and its synchronizer have no reset because they
  // must follow spi_csn during rst_n.
  logic spi_csn_sync;
  logic spi_hold_q;
  logic spi_rst_n;

  sync_cell u_spi_csn_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (spi_csn),
    .q     (spi_csn_sync)
  );

  always_ff @(posedge core_clk) begin
    spi_hold_q <= !spi_csn_sync && (spi_hold_q || !rst_core_n);
  end

  assign spi_rst_n = test_mode ? rst_n : (rst_n && (spi_csn || !spi_hold_q));

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, between scan_in and scan_out.
  assign scan_out = 8'd0;

  // ==========================================================================
  // TDM receiver
  // ==========================================================================

  logic        tdm_srst;
  logic [95:0] frame_samples;
  logic [7:0]  frame_index;
  logic        frame_toggle;

  tdm_rx u_tdm (
    .clk           (clk_bclk),
    .rst_n         (rst_bclk_n),
    .soft_reset    (tdm_srst),
    .fsync         (tdm_fsync),
    .sdata         (tdm_sdata),
    .frame_samples (frame_samples),
    .frame_index   (frame_index),
    .frame_toggle  (frame_toggle)
  );

  // ==========================================================================
  // SPI and registers
  // ==========================================================================

  logic        spi_request_read;
  logic [6:0]  spi_request_address;
  logic [31:0] spi_request_data;
  logic        spi_request_toggle;
  logic [31:0] spi_read_data;

  spi_slave u_spi (
    .sclk            (clk_sclk),
    .rst_n           (spi_rst_n),
    .test_mode       (test_mode),
    .csn             (spi_csn),
    .mosi            (spi_mosi),
    .miso            (spi_miso),
    .miso_enable     (spi_miso_enable),
    .request_read    (spi_request_read),
    .request_address (spi_request_address),
    .request_data    (spi_request_data),
    .request_toggle  (spi_request_toggle),
    .read_data       (spi_read_data)
  );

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
  logic        coef_done;
  logic [31:0] coef_read_data;
  logic        latency_clear;
  logic [15:0] latency_max;
  logic [31:0] frame_count;
  logic [31:0] underrun_count;
  logic [31:0] window_error_count;
  logic [25:0] last_position;
  logic        underrun_event;
  logic        window_error_event;
  logic        tracker_lock;
  logic        mbist_start;
  logic        mbist_start_allowed;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic        mbist_done_pulse;
  logic [7:0]  mbist_fail_map;

  reg_bank u_regs (
    .clk                 (core_clk),
    .rst_n               (rst_core_n),
    .spi_request_read    (spi_request_read),
    .spi_request_address (spi_request_address),
    .spi_request_data    (spi_request_data),
    .spi_request_toggle  (spi_request_toggle),
    .spi_read_data       (spi_read_data),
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
    .lock_mclk           (tracker_lock),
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
  // History writer and frame control
  // ==========================================================================

  logic [3:0]       hist_a_enable;
  logic [3:0]       hist_a_write;
  logic [3:0]       hist_a_read;
  logic [3:0][7:0]  hist_a_address;
  logic [3:0][31:0] hist_a_write_data;
  logic [3:0][31:0] hist_a_read_data;
  logic [3:0]       hist_b_enable;
  logic [3:0]       hist_b_read;
  logic [3:0][7:0]  hist_b_address;
  logic [3:0][31:0] hist_b_read_data;
  logic [7:0]       last_written_index;
  logic             history_valid;
  logic             history_busy;
  logic             history_read;
  logic [7:0]       history_address;
  logic [7:0]       history_address_second;
  logic             history_first;
  logic             history_last;

  hist_writer #(
    .LANES (LANES)
  ) u_hist_writer (
    .clk                    (core_clk),
    .rst_n                  (rst_core_n),
    .memory_test_active     (mbist_busy),
    .frame_toggle           (frame_toggle),
    .frame_samples          (frame_samples),
    .frame_index            (frame_index),
    .history_busy           (history_busy),
    .history_read           (history_read),
    .history_address_second (history_address_second),
    .sram_enable            (hist_a_enable),
    .sram_write             (hist_a_write),
    .sram_read              (hist_a_read),
    .sram_address           (hist_a_address),
    .sram_write_data        (hist_a_write_data),
    .last_written_index     (last_written_index),
    .history_valid          (history_valid)
  );

  logic        request_toggle;
  logic [26:0] request_word;
  logic        datapath_enable;
  logic        tap_valid;
  logic [6:0]  tap_index;
  logic [5:0]  frame_phase;
  logic [11:0] frame_fraction;
  logic        results_valid;
  logic        frame_check;
  logic        zero_write;
  logic        frame_window_error;
  logic        frame_slot;

  frame_ctrl #(
    .LANES (LANES)
  ) u_frame_ctrl (
    .clk                    (core_clk),
    .rst_n                  (rst_core_n),
    .soft_reset             (core_srst),
    .resampler_enable       (rs_en),
    .request_toggle         (request_toggle),
    .request_word           (request_word),
    .last_written_index     (last_written_index),
    .history_valid          (history_valid),
    .datapath_enable        (datapath_enable),
    .tap_valid              (tap_valid),
    .tap_index              (tap_index),
    .frame_phase            (frame_phase),
    .frame_fraction         (frame_fraction),
    .history_read           (history_read),
    .history_address        (history_address),
    .history_address_second (history_address_second),
    .history_first          (history_first),
    .history_last           (history_last),
    .history_busy           (history_busy),
    .results_valid          (results_valid),
    .frame_check            (frame_check),
    .zero_write             (zero_write),
    .frame_window_error     (frame_window_error),
    .frame_slot             (frame_slot),
    .latency_clear          (latency_clear),
    .latency_max            (latency_max),
    .frame_count            (frame_count),
    .underrun_count         (underrun_count),
    .window_error_count     (window_error_count),
    .last_position          (last_position),
    .underrun_event         (underrun_event),
    .window_error_event     (window_error_event)
  );

  // ==========================================================================
  // Coefficient engine
  // ==========================================================================

  logic [19:0]      coefficient_first;
  logic [19:0]      coefficient_second;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0]       bank_read;
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_mask;
  logic [3:0][63:0] bank_read_data;

  coef_engine #(
    .LANES (LANES)
  ) u_coef_engine (
    .clk                (core_clk),
    .rst_n              (rst_core_n),
    .soft_reset         (core_srst),
    .scan_en            (scan_en),
    .datapath_enable    (datapath_enable),
    .resampler_enable   (rs_en),
    .memory_test_active (mbist_busy),
    .edge_slope         (edge_slope),
    .tap_valid          (tap_valid),
    .tap_index          (tap_index),
    .frame_phase        (frame_phase),
    .frame_fraction     (frame_fraction),
    .coefficient_first  (coefficient_first),
    .coefficient_second (coefficient_second),
    .coef_request       (coef_request),
    .coef_write         (coef_write),
    .coef_address       (coef_address),
    .coef_write_data    (coef_write_data),
    .coef_done          (coef_done),
    .coef_read_data     (coef_read_data),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_read          (bank_read),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_mask          (bank_mask),
    .bank_read_data     (bank_read_data)
  );

  // ==========================================================================
  // MAC lanes
  // ==========================================================================

  // With eight lanes, lane 2c+1 reads the second tap of channel c through
  // history port A and hands its accumulator to lane 2c.
  logic [LANES-1:0]       lane_sram_enable;
  logic [LANES-1:0]       lane_sram_read;
  logic [LANES-1:0][7:0]  lane_sram_address;
  logic [LANES-1:0][50:0] lane_sum;
  logic [LANES-1:0][50:0] lane_carry;
  logic [LANES-1:0][23:0] lane_result;
  logic [LANES-1:0]       lane_result_valid;
  logic [3:0][23:0]       channel_results;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    localparam int  CHANNEL = n / LANES_PER_CHANNEL;
    localparam bit  SECOND  = (n % LANES_PER_CHANNEL) == 1;

    logic [23:0] sram_data;
    logic [19:0] coefficient;
    logic [50:0] partner_sum;
    logic [50:0] partner_carry;

    if (SECOND) begin : g_second
      assign sram_data     = hist_a_read_data[CHANNEL][23:0];
      assign coefficient   = coefficient_second;
      assign partner_sum   = '0;
      assign partner_carry = '0;
    end else if (LANES_PER_CHANNEL == 2) begin : g_first
      assign sram_data     = hist_b_read_data[CHANNEL][23:0];
      assign coefficient   = coefficient_first;
      assign partner_sum   = lane_sum[n + 1];
      assign partner_carry = lane_carry[n + 1];
    end else begin : g_single
      assign sram_data     = hist_b_read_data[CHANNEL][23:0];
      assign coefficient   = coefficient_first;
      assign partner_sum   = '0;
      assign partner_carry = '0;
    end

    mac_lane u_lane (
      .clk               (core_clk),
      .rst_n             (rst_core_n),
      .soft_reset        (core_srst),
      .scan_en           (scan_en),
      .datapath_enable   (datapath_enable),
      .history_read      (history_read),
      .history_address   (history_address),
      .history_first     (history_first),
      .history_last      (history_last),
      .sram_enable       (lane_sram_enable[n]),
      .sram_read         (lane_sram_read[n]),
      .sram_address      (lane_sram_address[n]),
      .sram_data         (sram_data),
      .coefficient       (coefficient),
      .partner_sum       (partner_sum),
      .partner_carry     (partner_carry),
      .accumulator_sum   (lane_sum[n]),
      .accumulator_carry (lane_carry[n]),
      .result            (lane_result[n]),
      .result_valid      (lane_result_valid[n])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign hist_b_enable[c]   = lane_sram_enable[c * LANES_PER_CHANNEL];
    assign hist_b_read[c]     = lane_sram_read[c * LANES_PER_CHANNEL];
    assign hist_b_address[c]  = lane_sram_address[c * LANES_PER_CHANNEL];
    assign channel_results[c] = lane_result[c * LANES_PER_CHANNEL];
  end

  assign results_valid = lane_result_valid[0];

  // ==========================================================================
  // Result buffer
  // ==========================================================================

  logic             result_toggle;
  logic [1:0][95:0] result_samples;
  logic [1:0]       result_window_error;

  result_buffer u_result_buffer (
    .clk                 (core_clk),
    .rst_n               (rst_core_n),
    .results_valid       (results_valid),
    .channel_results     (channel_results),
    .frame_check         (frame_check),
    .zero_write          (zero_write),
    .frame_window_error  (frame_window_error),
    .frame_slot          (frame_slot),
    .result_toggle       (result_toggle),
    .result_samples      (result_samples),
    .result_window_error (result_window_error)
  );

  // ==========================================================================
  // Memories and memory test
  // ==========================================================================

  logic [15:0] mbist_bus;
  logic [3:0]  coef_fail;
  logic [3:0]  hist_fail;

  mbist_ctrl u_mbist (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .start         (mbist_start),
    .start_allowed (mbist_start_allowed),
    .sram_fail     ({hist_fail, coef_fail}),
    .mbist_bus     (mbist_bus),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .done_pulse    (mbist_done_pulse),
    .fail_map      (mbist_fail_map)
  );

  coef_sram u_coef0 (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .men        (bank_enable[0]),
    .wen        (bank_write[0]),
    .ren        (bank_read[0]),
    .addr       (bank_address[0]),
    .din        (bank_write_data[0]),
    .bm         (bank_mask[0]),
    .dout_q     (bank_read_data[0]),
    .mbist_bus  (mbist_bus),
    .mbist_fail (coef_fail[0])
  );

  coef_sram u_coef1 (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .men        (bank_enable[1]),
    .wen        (bank_write[1]),
    .ren        (bank_read[1]),
    .addr       (bank_address[1]),
    .din        (bank_write_data[1]),
    .bm         (bank_mask[1]),
    .dout_q     (bank_read_data[1]),
    .mbist_bus  (mbist_bus),
    .mbist_fail (coef_fail[1])
  );

  coef_sram u_coef2 (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .men        (bank_enable[2]),
    .wen        (bank_write[2]),
    .ren        (bank_read[2]),
    .addr       (bank_address[2]),
    .din        (bank_write_data[2]),
    .bm         (bank_mask[2]),
    .dout_q     (bank_read_data[2]),
    .mbist_bus  (mbist_bus),
    .mbist_fail (coef_fail[2])
  );

  coef_sram u_coef3 (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .men        (bank_enable[3]),
    .wen        (bank_write[3]),
    .ren        (bank_read[3]),
    .addr       (bank_address[3]),
    .din        (bank_write_data[3]),
    .bm         (bank_mask[3]),
    .dout_q     (bank_read_data[3]),
    .mbist_bus  (mbist_bus),
    .mbist_fail (coef_fail[3])
  );

  hist_sram u_hist0 (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .a_men      (hist_a_enable[0]),
    .a_wen      (hist_a_write[0]),
    .a_ren      (hist_a_read[0]),
    .a_addr     (hist_a_address[0]),
    .a_din      (hist_a_write_data[0]),
    .a_dout_q   (hist_a_read_data[0]),
    .b_men      (hist_b_enable[0]),
    .b_ren      (hist_b_read[0]),
    .b_addr     (hist_b_address[0]),
    .b_dout_q   (hist_b_read_data[0]),
    .mbist_bus  (mbist_bus),
    .mbist_fail (hist_fail[0])
  );

  hist_sram u_hist1 (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .a_men      (hist_a_enable[1]),
    .a_wen      (hist_a_write[1]),
    .a_ren      (hist_a_read[1]),
    .a_addr     (hist_a_address[1]),
    .a_din      (hist_a_write_data[1]),
    .a_dout_q   (hist_a_read_data[1]),
    .b_men      (hist_b_enable[1]),
    .b_ren      (hist_b_read[1]),
    .b_addr     (hist_b_address[1]),
    .b_dout_q   (hist_b_read_data[1]),
    .mbist_bus  (mbist_bus),
    .mbist_fail (hist_fail[1])
  );

  hist_sram u_hist2 (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .a_men      (hist_a_enable[2]),
    .a_wen      (hist_a_write[2]),
    .a_ren      (hist_a_read[2]),
    .a_addr     (hist_a_address[2]),
    .a_din      (hist_a_write_data[2]),
    .a_dout_q   (hist_a_read_data[2]),
    .b_men      (hist_b_enable[2]),
    .b_ren      (hist_b_read[2]),
    .b_addr     (hist_b_address[2]),
    .b_dout_q   (hist_b_read_data[2]),
    .mbist_bus  (mbist_bus),
    .mbist_fail (hist_fail[2])
  );

  hist_sram u_hist3 (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .a_men      (hist_a_enable[3]),
    .a_wen      (hist_a_write[3]),
    .a_ren      (hist_a_read[3]),
    .a_addr     (hist_a_address[3]),
    .a_din      (hist_a_write_data[3]),
    .a_dout_q   (hist_a_read_data[3]),
    .b_men      (hist_b_enable[3]),
    .b_ren      (hist_b_read[3]),
    .b_addr     (hist_b_address[3]),
    .b_dout_q   (hist_b_read_data[3]),
    .mbist_bus  (mbist_bus),
    .mbist_fail (hist_fail[3])
  );

  // ==========================================================================
  // Frame timer and ratio tracker
  // ==========================================================================

  logic             mclk_soft_reset;
  logic [5:0]       frame_cycle;
  logic             frame_tick;
  logic [3:0]       element_strobe;
  logic             position_valid;
  logic [25:0]      position;
  logic             reacquire;
  logic [3:0][23:0] output_frame;

  frame_timer u_frame_timer (
    .clk                 (clk_mclk),
    .rst_n               (rst_mclk_n),
    .mclk_srst           (mclk_srst),
    .mute_force          (mute_force),
    .soft_reset          (mclk_soft_reset),
    .frame_cycle         (frame_cycle),
    .frame_tick          (frame_tick),
    .element_strobe      (element_strobe),
    .position_valid      (position_valid),
    .position            (position),
    .lock                (tracker_lock),
    .reacquire           (reacquire),
    .request_toggle      (request_toggle),
    .request_word        (request_word),
    .result_toggle       (result_toggle),
    .result_samples      (result_samples),
    .result_window_error (result_window_error),
    .frame_samples       (output_frame),
    .mute                (mute)
  );

  ratio_tracker u_tracker (
    .clk            (clk_mclk),
    .rst_n          (rst_mclk_n),
    .soft_reset     (mclk_soft_reset),
    .frame_toggle   (frame_toggle),
    .frame_index    (frame_index),
    .fixed_ratio    (fixed_ratio),
    .ratio          (ratio),
    .loop_config    (loop_config),
    .frame_tick     (frame_tick),
    .reacquire      (reacquire),
    .position_valid (position_valid),
    .position       (position),
    .lock           (tracker_lock)
  );

  assign lock = tracker_lock;

  // ==========================================================================
  // Interpolators
  // ==========================================================================

  logic [23:0]      halfband_sample;
  logic             halfband_valid;
  logic [3:0][23:0] modulator_samples;

  hb_interp u_hb (
    .clk           (clk_mclk),
    .rst_n         (rst_mclk_n),
    .soft_reset    (mclk_soft_reset),
    .frame_cycle   (frame_cycle),
    .frame_samples (output_frame),
    .sample        (halfband_sample),
    .sample_valid  (halfband_valid)
  );

  cic_interp u_cic (
    .clk             (clk_mclk),
    .rst_n           (rst_mclk_n),
    .soft_reset      (mclk_soft_reset),
    .element_phase   (frame_cycle[1:0]),
    .sample          (halfband_sample),
    .sample_valid    (halfband_valid),
    .channel_samples (modulator_samples)
  );

  // ==========================================================================
  // Noise shapers and element rotation
  // ==========================================================================

  logic [3:0][3:0] shaper_level;

  noise_shaper u_shaper0 (
    .clk        (clk_mclk),
    .rst_n      (rst_mclk_n),
    .soft_reset (mclk_soft_reset),
    .update     (element_strobe[0]),
    .mute       (mute),
    .sample     (modulator_samples[0]),
    .level      (shaper_level[0])
  );

  dwa u_dwa0 (
    .clk        (clk_mclk),
    .rst_n      (rst_mclk_n),
    .soft_reset (mclk_soft_reset),
    .load       (element_strobe[0]),
    .level      (shaper_level[0]),
    .elements   (elements[7:0])
  );

  noise_shaper u_shaper1 (
    .clk        (clk_mclk),
    .rst_n      (rst_mclk_n),
    .soft_reset (mclk_soft_reset),
    .update     (element_strobe[1]),
    .mute       (mute),
    .sample     (modulator_samples[1]),
    .level      (shaper_level[1])
  );

  dwa u_dwa1 (
    .clk        (clk_mclk),
    .rst_n      (rst_mclk_n),
    .soft_reset (mclk_soft_reset),
    .load       (element_strobe[0]),
    .level      (shaper_level[1]),
    .elements   (elements[15:8])
  );

  noise_shaper u_shaper2 (
    .clk        (clk_mclk),
    .rst_n      (rst_mclk_n),
    .soft_reset (mclk_soft_reset),
    .update     (element_strobe[2]),
    .mute       (mute),
    .sample     (modulator_samples[2]),
    .level      (shaper_level[2])
  );

  dwa u_dwa2 (
    .clk        (clk_mclk),
    .rst_n      (rst_mclk_n),
    .soft_reset (mclk_soft_reset),
    .load       (element_strobe[0]),
    .level      (shaper_level[2]),
    .elements   (elements[23:16])
  );

  noise_shaper u_shaper3 (
    .clk        (clk_mclk),
    .rst_n      (rst_mclk_n),
    .soft_reset (mclk_soft_reset),
    .update     (element_strobe[3]),
    .mute       (mute),
    .sample     (modulator_samples[3]),
    .level      (shaper_level[3])
  );

  dwa u_dwa3 (
    .clk        (clk_mclk),
    .rst_n      (rst_mclk_n),
    .soft_reset (mclk_soft_reset),
    .load       (element_strobe[0]),
    .level      (shaper_level[3]),
    .elements   (elements[31:24])
  );

endmodule
