// ============================================================================
// result_buffer.sv: two-frame result buffer towards the MCLK domain
// ============================================================================

module result_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             results_valid,
  input  logic [3:0][23:0] channel_results,
  input  logic             frame_check,
  input  logic             zero_write,
  input  logic             frame_window_error,
  input  logic             frame_slot,
  output logic             result_toggle,
  output logic [1:0][95:0] result_samples,
  output logic [1:0]       result_window_error
);

  // Two MCLK periods and margin in core cycles
  localparam bit [3:0] SETTLE = 4'd12;

  logic       result_write;
  logic       realign;
  logic [3:0] settle_q;
  logic       update_pending_q;

  // --------------------------------------------------------------------------
  // Slot write
  // --------------------------------------------------------------------------

  assign result_write = results_valid || zero_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_samples      <= '0;
      result_window_error <= '0;
    end else if (result_write) begin
      result_samples[frame_slot]      <= zero_write ? '0 : channel_results;
      result_window_error[frame_slot] <= zero_write && frame_window_error;
    end
  end

  // --------------------------------------------------------------------------
  // Result toggle
  // --------------------------------------------------------------------------

  // The slot is the request's toggle value and the result toggle is set to
  // it, so a request that was never answered cannot shift the slots. Such a
  // request leaves the toggle equal to the next slot, so the toggle is turned
  // away at the next window check and set back with the result. The return
  // waits until the turned value has lasted two MCLK periods, because an
  // answer without a frame follows the check by one cycle.
  assign realign = frame_check && result_toggle == frame_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_toggle    <= 1'b0;
      settle_q         <= '0;
      update_pending_q <= 1'b0;
    end else begin
      if (realign) begin
        settle_q <= SETTLE;
      end else if (settle_q != '0) begin
        settle_q <= settle_q - 4'd1;
      end

      if (realign) begin
        result_toggle <= !frame_slot;
      end else if ((result_write || update_pending_q) && settle_q == '0) begin
        result_toggle <= frame_slot;
      end

      if (result_write && settle_q != '0) begin
        update_pending_q <= 1'b1;
      end else if (settle_q == '0) begin
        update_pending_q <= 1'b0;
      end
    end
  end

endmodule
