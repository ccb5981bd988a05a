// ============================================================================
// dwa.sv: data-weighted averaging over eight unit elements
// ============================================================================

module dwa (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       soft_reset,
  input  logic       load,
  input  logic [3:0] level,
  output logic [7:0] elements
);

  logic [2:0]  pointer;
  logic [15:0] run;
  logic [15:0] rotated;
  logic [7:0]  selected;

  // Thermometer run of 'level' ones, rotated to start at the pointer
  always_comb begin
    run = '0;
    for (int k = 0; k < 8; k++) begin
      run[k] = 4'(k) < level;
    end
  end

  assign rotated  = run << pointer;
  assign selected = rotated[7:0] | rotated[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer  <= '0;
      elements <= '0;
    end else if (soft_reset) begin
      pointer  <= '0;
      elements <= '0;
    end else if (load) begin
      pointer  <= pointer + level[2:0];
      elements <= selected;
    end
  end

endmodule
