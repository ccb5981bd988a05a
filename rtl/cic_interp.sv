// ============================================================================
// cic_interp.sv: third-order CIC interpolator by four, four channels
// ============================================================================

module cic_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             soft_reset,
  input  logic [1:0]       element_phase,
  input  logic [23:0]      sample,
  input  logic             sample_valid,
  output logic [3:0][23:0] channel_samples
);

  localparam int WIDTH = 28;

  // ==========================================================================
  // Channel state
  // ==========================================================================

  logic [1:0]                    channel;
  logic [3:0][23:0]              delay_first;
  logic [3:0][24:0]              delay_second;
  logic [3:0][25:0]              delay_third;
  logic [3:0][2:0][WIDTH-1:0]    integrator;

  assign channel = element_phase;

  // ==========================================================================
  // Combs at 1.536 MHz
  // ==========================================================================

  logic signed [24:0] comb_first;
  logic signed [25:0] comb_second;
  logic signed [26:0] comb_third;
  logic signed [WIDTH-1:0] comb_out;

  assign comb_first  = $signed({sample[23], sample}) - $signed({delay_first[channel][23], delay_first[channel]});
  assign comb_second = $signed({comb_first[24], comb_first}) - $signed({delay_second[channel][24], delay_second[channel]});
  assign comb_third  = $signed({comb_second[25], comb_second}) - $signed({delay_third[channel][25], delay_third[channel]});
  assign comb_out    = sample_valid ? WIDTH'(comb_third) : '0;

  // ==========================================================================
  // Integrators at 6.144 MHz
  // ==========================================================================

  // Integrators wrap modulo 2^28: the output of the whole chain fits 28 bits,
  // so the wrapped intermediate sums still give the exact result.
  logic [WIDTH-1:0] integrated_first;
  logic [WIDTH-1:0] integrated_second;
  logic [WIDTH-1:0] integrated_third;
  logic [23:0]      rounded;

  assign integrated_first  = integrator[channel][0] + comb_out;
  assign integrated_second = integrator[channel][1] + integrated_first;
  assign integrated_third  = integrator[channel][2] + integrated_second;
  assign rounded           = integrated_third[WIDTH-1:4] + 24'(integrated_third[3]);

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_first     <= '0;
      delay_second    <= '0;
      delay_third     <= '0;
      integrator      <= '0;
      channel_samples <= '0;
    end else if (soft_reset) begin
      delay_first     <= '0;
      delay_second    <= '0;
      delay_third     <= '0;
      integrator      <= '0;
      channel_samples <= '0;
    end else begin
      if (sample_valid) begin
        delay_first[channel]  <= sample;
        delay_second[channel] <= comb_first;
        delay_third[channel]  <= comb_second;
      end
      integrator[channel][0]   <= integrated_first;
      integrator[channel][1]   <= integrated_second;
      integrator[channel][2]   <= integrated_third;
      channel_samples[channel] <= rounded;
    end
  end

endmodule
