// ============================================================================
// spi_slave.sv: mode-0 SPI shift logic and held request
// ============================================================================

module spi_slave (
  input  logic        sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        csn,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_enable,
  output logic        request_read,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  output logic        request_toggle,
  input  logic [31:0] read_data
);

  // ==========================================================================
  // Transaction reset
  // ==========================================================================

  // The shift logic is released asynchronously by the falling edge of csn.
  // This is safe because sclk is idle while csn is high, and the recovery
  // from csn to the first sclk edge is timed. rst_n is the SPI reset of the
  // core, which after a chip reset rises only once csn has been high, so it
  // is released while sclk is idle as well.
  logic shift_rst_n;

  assign shift_rst_n = test_mode ? rst_n : (rst_n && !csn);
  assign miso_enable = !csn;

  // ==========================================================================
  // Bit position
  // ==========================================================================

  logic        header_done_q;
  logic        streaming_q;
  logic        read_q;
  logic [6:0]  address_q;
  logic [5:0]  bit_q;
  logic [31:0] shift_q;
  logic        miso_q;
  logic        header_end;
  logic        write_end;
  logic        read_start;
  logic        group_end;

  assign header_end = !header_done_q && (bit_q == 6'd7);
  assign write_end  = header_done_q && !read_q && (bit_q == 6'd31);
  assign group_end  = header_done_q && read_q && (bit_q == 6'd39);

  // Reads are requested after the address byte and on the first turnaround
  // edge of each later group, so an aborted group costs no access.
  assign read_start = (header_end && shift_q[6]) || (header_done_q && read_q && streaming_q && (bit_q == 6'd0));

  always_ff @(posedge sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      header_done_q <= 1'b0;
      streaming_q   <= 1'b0;
      read_q        <= 1'b0;
      address_q     <= 7'd0;
      bit_q         <= 6'd0;
    end else begin
      if (header_end) begin
        header_done_q <= 1'b1;
        read_q        <= shift_q[6];
        address_q     <= {shift_q[5:0], mosi};
      end

      if (group_end) begin
        streaming_q <= 1'b1;
      end

      if (header_end || write_end || group_end) begin
        bit_q <= 6'd0;
      end else begin
        bit_q <= bit_q + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Shift register and MISO
  // ==========================================================================

  // Read data bit 31 leaves on edge 16, the last turnaround edge, and bit 0
  // is sampled by the master on edge 48.
  logic read_load;
  logic read_shift;

  assign read_load  = header_done_q && read_q && (bit_q == 6'd7);
  assign read_shift = header_done_q && read_q && (bit_q >= 6'd8) && (bit_q <= 6'd38);

  always_ff @(posedge sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      shift_q <= '0;
      miso_q  <= 1'b0;
    end else if (read_load) begin
      shift_q <= {read_data[30:0], 1'b0};
      miso_q  <= read_data[31];
    end else if (read_shift) begin
      shift_q <= {shift_q[30:0], 1'b0};
      miso_q  <= shift_q[31];
    end else if (header_done_q && read_q) begin
      miso_q <= 1'b0;
    end else begin
      shift_q <= {shift_q[30:0], mosi};
    end
  end

  assign miso = miso_q;

  // ==========================================================================
  // Held request
  // ==========================================================================

  // The held request and its toggle see rst_n only. A csn rise must not
  // return the toggle to 0, which the core would take as a new request.
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_read    <= 1'b0;
      request_address <= 7'd0;
      request_data    <= '0;
      request_toggle  <= 1'b0;
    end else if (read_start) begin
      request_read    <= 1'b1;
      request_address <= header_end ? {shift_q[5:0], mosi} : address_q;
      request_toggle  <= !request_toggle;
    end else if (write_end) begin
      request_read    <= 1'b0;
      request_address <= address_q;
      request_data    <= {shift_q[30:0], mosi};
      request_toggle  <= !request_toggle;
    end
  end

endmodule
