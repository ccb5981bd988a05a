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
  // Channel history ring
  // ==========================================================================

  // The CIC is computed in its polyphase form: each output is a weighted sum
  // of the newest three inputs, with the weights of the impulse response
  // 1 3 6 10 12 12 10 6 3 1 picked by the element periods since the last
  // input. This equals the comb and integrator chain only while every
  // channel gets an input in every fourth element period, as the halfbands
  // deliver them. The ring turns every cycle, so entry 0 always belongs to
  // channel element_phase, which must step by one each cycle out of soft reset.
  typedef struct packed {
    logic [1:0]       periods;
    logic [2:0][23:0] history;
  } channel_state_t;

  channel_state_t ring [4];
  channel_state_t head;
  channel_state_t head_next;

  assign head = ring[0];

  // ==========================================================================
  // Newest three inputs
  // ==========================================================================

  logic [1:0]         phase;
  logic signed [23:0] newest;
  logic signed [23:0] middle;
  logic signed [23:0] oldest;

  always_comb begin
    head_next = head;
    if (sample_valid) begin
      phase             = 2'd0;
      newest            = sample;
      middle            = head.history[0];
      oldest            = head.history[1];
      head_next.history = {head.history[1:0], sample};
    end else begin
      phase             = head.periods + 2'd1;
      newest            = head.history[0];
      middle            = head.history[1];
      oldest            = head.history[2];
    end
    head_next.periods = phase;
  end

  // ==========================================================================
  // Weighted sum
  // ==========================================================================

  // Weights of newest, middle and oldest per phase, split into shifted terms
  //   phase 0: 1 12 3    phase 1: 3 12 1    phase 2: 6 10 0    phase 3: 10 6 0
  logic signed [WIDTH-1:0] term_eight;
  logic signed [WIDTH-1:0] term_four;
  logic signed [WIDTH-1:0] term_two;
  logic signed [WIDTH-1:0] term_low;
  logic signed [WIDTH-1:0] term_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    term_eight = WIDTH'(middle) <<< 3;
    term_four  = WIDTH'(middle) <<< 2;
    term_two   = WIDTH'(newest) <<< 1;
    term_low   = WIDTH'(middle) <<< 1;
    term_last  = '0;
    case (phase)
      2'd0: begin
        term_two  = WIDTH'(oldest) <<< 1;
        term_low  = WIDTH'(oldest);
        term_last = WIDTH'(newest);
      end
      2'd1: begin
        term_low  = WIDTH'(newest);
        term_last = WIDTH'(oldest);
      end
      2'd2: begin
        term_four = WIDTH'(newest) <<< 2;
      end
      default: begin
        term_eight = WIDTH'(newest) <<< 3;
      end
    endcase
  end

  // The weights of every phase add up to 16, rounded by adding half of it
  assign total = term_eight + term_four + term_two + term_low + term_last + WIDTH'(8);

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring            <= '{default: '0};
      channel_samples <= '0;
    end else if (soft_reset) begin
      ring            <= '{default: '0};
      channel_samples <= '0;
    end else begin
      ring[0]                        <= ring[1];
      ring[1]                        <= ring[2];
      ring[2]                        <= ring[3];
      ring[3]                        <= head_next;
      channel_samples[element_phase] <= total[WIDTH-1:4];
    end
  end

endmodule
