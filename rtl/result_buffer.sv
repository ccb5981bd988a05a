// ============================================================================
// result_buffer.sv: two-frame result buffer towards the MCLK domain
// ============================================================================

module result_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             results_valid,
  input  logic [3:0][23:0] channel_results,
  input  logic             zero_write,
  input  logic             frame_window_error,
  input  logic             frame_slot,
  output logic             result_toggle,
  output logic [1:0][95:0] result_samples,
  output logic [1:0]       result_window_error
);

  // --------------------------------------------------------------------------
  // Slot write
  // --------------------------------------------------------------------------

  // The slot is the request's toggle value and the result toggle is set to
  // it, so a request that was never answered cannot shift the slots.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_toggle       <= 1'b0;
      result_samples      <= '0;
      result_window_error <= '0;
    end else if (results_valid || zero_write) begin
      result_toggle                   <= frame_slot;
      result_samples[frame_slot]      <= zero_write ? '0 : channel_results;
      result_window_error[frame_slot] <= zero_write && frame_window_error;
    end
  end

endmodule
