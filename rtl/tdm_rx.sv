// ============================================================================
// tdm_rx.sv: four-slot TDM receiver with held frame words
// ============================================================================

module tdm_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        fsync,
  input  logic        sdata,
  output logic [95:0] frame_samples,
  output logic [7:0]  frame_index,
  output logic        frame_toggle
);

  // ==========================================================================
  // Soft reset
  // ==========================================================================

  // The run flag is synchronized rather than the soft reset itself, so the
  // receiver also stays held for the two cycles after rst_n while the
  // synchronizer fills.
  logic run;

  sync_cell u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!soft_reset),
    .q     (run)
  );

  // ==========================================================================
  // Frame position
  // ==========================================================================

  logic       fsync_q;
  logic       active_q;
  logic [6:0] bit_q;
  logic       frame_start;
  logic       sampling;
  logic [6:0] bit_index;
  logic       data_bit;
  logic       slot_end;
  logic       frame_end;

  assign frame_start = run && fsync && !fsync_q;
  assign sampling    = frame_start || active_q;
  assign bit_index   = frame_start ? 7'd0 : bit_q;
  assign data_bit    = sampling && (bit_index[4:0] < 5'd24);
  assign slot_end    = sampling && (bit_index[4:0] == 5'd23);
  assign frame_end   = sampling && (bit_index == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsync_q  <= 1'b1;
      active_q <= 1'b0;
      bit_q    <= 7'd0;
    end else if (!run) begin
      fsync_q  <= 1'b1;
      active_q <= 1'b0;
      bit_q    <= 7'd0;
    end else begin
      fsync_q <= fsync;
      if (frame_end) begin
        active_q <= 1'b0;
        bit_q    <= 7'd0;
      end else if (sampling) begin
        active_q <= 1'b1;
        bit_q    <= bit_index + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Sample shift and slot staging
  // ==========================================================================

  // Slot 3 stays in the shift register, which stops after bit 23 of a slot.
  logic [23:0] shift_q;
  logic [71:0] slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else if (data_bit) begin
      shift_q <= {shift_q[22:0], sdata};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else if (slot_end) begin
      case (bit_index[6:5])
        2'd0:    slot_q[23:0]  <= {shift_q[22:0], sdata};
        2'd1:    slot_q[47:24] <= {shift_q[22:0], sdata};
        2'd2:    slot_q[71:48] <= {shift_q[22:0], sdata};
        default: slot_q        <= slot_q;
      endcase
    end
  end

  // ==========================================================================
  // Held frame
  // ==========================================================================

  // Held words, index and toggle see rst_n only, so a soft reset never
  // creates or drops a frame on the receiving side. The index starts at 255
  // so that the first completed frame carries index 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_samples <= '0;
      frame_index   <= 8'hFF;
      frame_toggle  <= 1'b0;
    end else if (frame_end) begin
      frame_samples <= {shift_q, slot_q};
      frame_index   <= frame_index + 8'd1;
      frame_toggle  <= !frame_toggle;
    end
  end

endmodule
