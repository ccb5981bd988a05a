// ============================================================================
// hist_writer.sv: TDM frame intake into the channel history SRAMs
// ============================================================================

module hist_writer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             memory_test_active,
  input  logic             frame_toggle,
  input  logic [95:0]      frame_samples,
  input  logic [7:0]       frame_index,
  input  logic             history_busy,
  input  logic             history_read,
  input  logic [7:0]       history_address_second,
  output logic [3:0]       sram_enable,
  output logic [3:0]       sram_write,
  output logic [3:0]       sram_read,
  output logic [3:0][7:0]  sram_address,
  output logic [3:0][31:0] sram_write_data,
  output logic [7:0]       last_written_index,
  output logic             history_valid
);

  localparam bit SHARED_PORT = LANES == 8;

  logic             frame_sync;
  logic             frame_reference_q;
  logic             frame_pending;
  logic             frame_take;
  logic             write_pending_q;
  logic [7:0]       write_index_q;
  logic [3:0][23:0] write_data_q;
  logic             write_issue;
  logic             read_issue;

  // --------------------------------------------------------------------------
  // Frame intake
  // --------------------------------------------------------------------------

  sync_cell u_frame_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_toggle),
    .q     (frame_sync)
  );

  assign frame_pending = frame_sync != frame_reference_q;

  // Outside a march a pending write keeps its frame until it is issued,
  // because a frame taken while the write waits for a busy history would
  // replace an index and samples that were never written. The macro takes
  // the data at the edge that loads the next frame, so it still gets the
  // held samples. During a march the newest frame replaces the held one.
  assign frame_take = frame_pending && (memory_test_active || !write_pending_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_reference_q <= 1'b0;
    end else if (frame_take) begin
      frame_reference_q <= frame_sync;
    end
  end

  // The held words are stable for a whole TDM frame, so the write data is
  // taken once here and kept while a port A read uses the address register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      write_data_q  <= '0;
    end else if (frame_take) begin
      write_index_q <= frame_index;
      for (int c = 0; c < 4; c++) begin
        write_data_q[c] <= frame_samples[24*c +: 24];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port A
  // --------------------------------------------------------------------------

  // With eight lanes port A reads the second tap, so a write waits until the
  // frame has left the history. A memory test owns the macros, so the write
  // waits for its end and the newest frame is written then.
  assign read_issue  = SHARED_PORT && history_read && !memory_test_active;
  assign write_issue = write_pending_q && !(SHARED_PORT && history_busy) && !memory_test_active;

  // The core soft reset does not reach this block, so the history and its
  // write index stay current while the frame datapath is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q    <= 1'b0;
      sram_enable        <= '0;
      sram_write         <= '0;
      sram_read          <= '0;
      sram_address       <= '0;
      last_written_index <= '0;
      history_valid      <= 1'b0;
    end else begin
      if (frame_take) begin
        write_pending_q <= 1'b1;
      end else if (write_issue && !read_issue) begin
        write_pending_q <= 1'b0;
      end

      if (read_issue) begin
        sram_enable  <= '1;
        sram_write   <= '0;
        sram_read    <= '1;
        sram_address <= {4{history_address_second}};
      end else if (write_issue) begin
        sram_enable        <= '1;
        sram_write         <= '1;
        sram_read          <= '0;
        sram_address       <= {4{write_index_q}};
        last_written_index <= write_index_q;
        history_valid      <= 1'b1;
      end else begin
        sram_enable <= '0;
        sram_write  <= '0;
        sram_read   <= '0;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sram_write_data[c] = {8'd0, write_data_q[c]};
    end
  end

endmodule
