// ============================================================================
// reg_bank.sv: control and status registers behind the SPI port
// ============================================================================

module reg_bank (
  input  logic        clk,
  input  logic        rst_n,

  // SPI held request and read register
  input  logic        spi_request_read,
  input  logic [6:0]  spi_request_address,
  input  logic [31:0] spi_request_data,
  input  logic        spi_request_toggle,
  output logic [31:0] spi_read_data,

  // Control
  output logic        tdm_srst,
  output logic        core_srst,
  output logic        mclk_srst,
  output logic        rs_en,
  output logic        fixed_ratio,
  output logic        mute_force,
  output logic [23:0] ratio,
  output logic [15:0] loop_config,
  output logic [11:0] edge_slope,

  // Coefficient window
  output logic        coef_request,
  output logic        coef_write,
  output logic [11:0] coef_address,
  output logic [31:0] coef_write_data,
  input  logic        coef_done,
  input  logic [31:0] coef_read_data,

  // Frame monitor
  output logic        latency_clear,
  input  logic [15:0] latency_max,
  input  logic [31:0] frame_count,
  input  logic [31:0] underrun_count,
  input  logic [31:0] window_error_count,
  input  logic [25:0] last_position,
  input  logic        underrun_event,
  input  logic        window_error_event,

  // Tracker lock, mclk domain
  input  logic        lock_mclk,

  // Memory test
  output logic        mbist_start,
  output logic        mbist_start_allowed,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        mbist_done_pulse,
  input  logic [7:0]  mbist_fail_map,

  output logic        irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0]  ADDR_ID            = 7'h00;
  localparam logic [6:0]  ADDR_CTRL          = 7'h01;
  localparam logic [6:0]  ADDR_STATUS        = 7'h02;
  localparam logic [6:0]  ADDR_IRQ_FLAGS     = 7'h03;
  localparam logic [6:0]  ADDR_IRQ_ENABLE    = 7'h04;
  localparam logic [6:0]  ADDR_RATIO         = 7'h05;
  localparam logic [6:0]  ADDR_LOOP          = 7'h06;
  localparam logic [6:0]  ADDR_EDGE_SLOPE    = 7'h07;
  localparam logic [6:0]  ADDR_COEF_ADDR     = 7'h08;
  localparam logic [6:0]  ADDR_COEF_DATA     = 7'h09;
  localparam logic [6:0]  ADDR_FRAMES        = 7'h0A;
  localparam logic [6:0]  ADDR_UNDERRUNS     = 7'h0B;
  localparam logic [6:0]  ADDR_WINDOW_ERRORS = 7'h0C;
  localparam logic [6:0]  ADDR_LATENCY_MAX   = 7'h0D;
  localparam logic [6:0]  ADDR_LAST_POSITION = 7'h0E;
  localparam logic [6:0]  ADDR_MBIST_CTRL    = 7'h10;
  localparam logic [6:0]  ADDR_MBIST_STATUS  = 7'h11;

  localparam logic [31:0] CHIP_ID            = 32'h41535243;
  localparam logic [5:0]  CTRL_RESET         = 6'b000111;
  localparam logic [23:0] RATIO_RESET        = 24'h800000;
  localparam logic [15:0] LOOP_RESET         = 16'h20C8;

  // ==========================================================================
  // SPI request intake
  // ==========================================================================

  logic spi_toggle_sync;
  logic spi_toggle_seen_q;
  logic spi_event;
  logic write_event;
  logic read_event;

  sync_cell u_spi_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_request_toggle),
    .q     (spi_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_toggle_seen_q <= 1'b0;
    end else begin
      spi_toggle_seen_q <= spi_toggle_sync;
    end
  end

  assign spi_event   = spi_toggle_sync != spi_toggle_seen_q;
  assign write_event = spi_event && !spi_request_read;
  assign read_event  = spi_event && spi_request_read;

  logic write_ctrl;
  logic write_irq_flags;
  logic write_irq_enable;
  logic write_ratio;
  logic write_loop;
  logic write_edge_slope;
  logic write_coef_addr;
  logic write_latency_max;
  logic write_mbist_ctrl;
  logic coef_access;

  assign write_ctrl        = write_event && (spi_request_address == ADDR_CTRL);
  assign write_irq_flags   = write_event && (spi_request_address == ADDR_IRQ_FLAGS);
  assign write_irq_enable  = write_event && (spi_request_address == ADDR_IRQ_ENABLE);
  assign write_ratio       = write_event && (spi_request_address == ADDR_RATIO);
  assign write_loop        = write_event && (spi_request_address == ADDR_LOOP);
  assign write_edge_slope  = write_event && (spi_request_address == ADDR_EDGE_SLOPE);
  assign write_coef_addr   = write_event && (spi_request_address == ADDR_COEF_ADDR);
  assign write_latency_max = write_event && (spi_request_address == ADDR_LATENCY_MAX);
  assign write_mbist_ctrl  = write_event && (spi_request_address == ADDR_MBIST_CTRL);

  // Coefficient accesses are dropped while the resampler runs or the march
  // owns the SRAMs.
  assign coef_access = spi_event && (spi_request_address == ADDR_COEF_DATA) && !rs_en && !mbist_busy;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [5:0] ctrl_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q      <= CTRL_RESET;
      ratio       <= RATIO_RESET;
      loop_config <= LOOP_RESET;
      edge_slope  <= 12'd0;
    end else begin
      if (write_ctrl) begin
        ctrl_q <= spi_request_data[5:0];
      end
      if (write_ratio) begin
        ratio <= spi_request_data[23:0];
      end
      if (write_loop) begin
        loop_config <= spi_request_data[15:0];
      end
      if (write_edge_slope) begin
        edge_slope <= spi_request_data[11:0];
      end
    end
  end

  assign tdm_srst    = ctrl_q[0];
  assign core_srst   = ctrl_q[1];
  assign mclk_srst   = ctrl_q[2];
  assign rs_en       = ctrl_q[3];
  assign fixed_ratio = ctrl_q[4];
  assign mute_force  = ctrl_q[5];

  // ==========================================================================
  // Coefficient window
  // ==========================================================================

  // Only accesses that are carried out reach the engine and advance the
  // entry index.
  logic [11:0] coef_index_q;
  logic        coef_pending_q;
  logic        coef_read_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_index_q        <= 12'd0;
      coef_request        <= 1'b0;
      coef_write          <= 1'b0;
      coef_write_data     <= '0;
      coef_pending_q      <= 1'b0;
      coef_read_pending_q <= 1'b0;
    end else begin
      coef_request <= coef_access && !coef_pending_q;

      if (coef_access && !coef_pending_q) begin
        coef_write          <= !spi_request_read;
        coef_write_data     <= spi_request_data;
        coef_pending_q      <= 1'b1;
        coef_read_pending_q <= spi_request_read;
      end else if (coef_done) begin
        coef_pending_q      <= 1'b0;
        coef_read_pending_q <= 1'b0;
      end

      if (write_coef_addr) begin
        coef_index_q <= spi_request_data[11:0];
      end else if (coef_pending_q && coef_done) begin
        coef_index_q <= coef_index_q + 12'd1;
      end
    end
  end

  assign coef_address = coef_index_q;

  // ==========================================================================
  // Status inputs
  // ==========================================================================

  logic lock;
  logic lock_q;

  sync_cell u_lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lock_mclk),
    .q     (lock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_q <= 1'b0;
    end else begin
      lock_q <= lock;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic [3:0] irq_flags_q;
  logic [3:0] irq_enable_q;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign irq_set[0] = underrun_event;
  assign irq_set[1] = window_error_event;
  assign irq_set[2] = lock_q && !lock;
  assign irq_set[3] = mbist_done_pulse;

  assign irq_clear  = write_irq_flags ? spi_request_data[3:0] : 4'd0;

  // A flag set in the cycle of its clear stays set, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_flags_q  <= 4'd0;
      irq_enable_q <= 4'd0;
      irq          <= 1'b0;
    end else begin
      irq_flags_q <= (irq_flags_q & ~irq_clear) | irq_set;
      if (write_irq_enable) begin
        irq_enable_q <= spi_request_data[3:0];
      end
      irq <= |(irq_flags_q & irq_enable_q);
    end
  end

  // ==========================================================================
  // Frame monitor
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_clear <= 1'b0;
    end else begin
      latency_clear <= write_latency_max;
    end
  end

  // ==========================================================================
  // Memory test start
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_mbist_ctrl && spi_request_data[0];
    end
  end

  assign mbist_start_allowed = core_srst && !rs_en;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (spi_request_address)
      ADDR_ID:            read_value = CHIP_ID;
      ADDR_CTRL:          read_value = {26'd0, ctrl_q};
      ADDR_STATUS:        read_value = {28'd0, mbist_pass, mbist_done, mbist_busy, lock};
      ADDR_IRQ_FLAGS:     read_value = {28'd0, irq_flags_q};
      ADDR_IRQ_ENABLE:    read_value = {28'd0, irq_enable_q};
      ADDR_RATIO:         read_value = {8'd0, ratio};
      ADDR_LOOP:          read_value = {16'd0, loop_config};
      ADDR_EDGE_SLOPE:    read_value = {20'd0, edge_slope};
      ADDR_COEF_ADDR:     read_value = {20'd0, coef_index_q};
      ADDR_FRAMES:        read_value = frame_count;
      ADDR_UNDERRUNS:     read_value = underrun_count;
      ADDR_WINDOW_ERRORS: read_value = window_error_count;
      ADDR_LATENCY_MAX:   read_value = {16'd0, latency_max};
      ADDR_LAST_POSITION: read_value = {6'd0, last_position};
      ADDR_MBIST_STATUS:  read_value = {16'd0, mbist_fail_map, 5'd0, mbist_pass, mbist_done, mbist_busy};
      default:            read_value = 32'd0;
    endcase
  end

  // COEF_DATA reads that are carried out load when the engine answers, and
  // those that are dropped read 0 through the default above.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_read_data <= '0;
    end else if (coef_read_pending_q && coef_done) begin
      spi_read_data <= coef_read_data;
    end else if (read_event && !coef_access) begin
      spi_read_data <= read_value;
    end
  end

endmodule
