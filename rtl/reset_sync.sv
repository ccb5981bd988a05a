// ============================================================================
// reset_sync.sv: asynchronous assert, synchronous release reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_q;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q   <= 1'b0;
      release_q <= 1'b0;
    end else begin
      stage_q   <= 1'b1;
      release_q <= stage_q;
    end
  end

  // Scan controls every flop reset straight from the rst_n pad.
  assign rst_sync_n = test_mode ? rst_n : release_q;

endmodule
