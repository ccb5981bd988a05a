// ============================================================================
// sync_cell.sv: two-flop synchronizer for single-bit crossings
// ============================================================================

module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 1'b0;
      q       <= 1'b0;
    end else begin
      stage_q <= d;
      q       <= stage_q;
    end
  end

endmodule
