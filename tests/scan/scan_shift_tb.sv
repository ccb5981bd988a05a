// ============================================================================
// scan_shift_tb.sv: pseudo-random shift through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_CYCLES = 65536;
  localparam real PERIOD     = 40.0;

  // ==========================================================================
  // Chip in shift mode
  // ==========================================================================

  logic       core_clk  = 1'b0;
  logic       rst_n     = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [7:0] scan_in   = '0;
  wire [31:0] elem_out;

  // The scan-in pads have their drivers off in test mode.
  assign elem_out[23:16] = scan_in;

  asrc_chip dut (
    .core_clk  (core_clk),
    .mclk      (1'b0),
    .tdm_bclk  (1'b0),
    .tdm_fsync (1'b0),
    .tdm_sdata (1'b0),
    .spi_sclk  (1'b0),
    .spi_csn   (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .elem_out  (elem_out),
    .elem_clk  (),
    .lock      (),
    .irq       (),
    .mute      ()
  );

  always #(PERIOD / 2.0) core_clk = !core_clk;

  // ==========================================================================
  // Stimulus and response
  // ==========================================================================

  int         length [CHAINS];
  int         longest;
  int         cycles;
  logic [7:0] stimulus [MAX_CYCLES];
  logic [7:0] response [MAX_CYCLES];
  bit   [31:0] state;

  function automatic bit [31:0] xorshift(input bit [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // After k rising edges the last flop of a chain of length L holds the bit
  // that was on scan_in before edge k - L + 1, which is stimulus[k - L].
  function automatic logic expected(input int chain, input int k, input int delay);
    return stimulus[k - delay][chain];
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Flags stay outside the loops, because vvp 13 crashed on a return from a
  // loop that declared a variable of its own.
  function automatic int follows(input int chain, input bit inverted);
    int found = 0;
    int wrong;
    for (int delay = 1; delay < cycles / 2 && found == 0; delay++) begin
      wrong = 0;
      for (int k = delay; k <= cycles && wrong == 0; k++) begin
        if (response[k][chain] !== (expected(chain, k, delay) ^ inverted)) begin
          wrong = 1;
        end
      end
      if (wrong == 0) begin
        found = delay;
      end
    end
    return found;
  endfunction

  int failed_chains;

  task automatic check_chain(input int chain);
    int checked    = 0;
    int mismatched = 0;
    int unknown    = 0;
    int inverted   = 0;
    int first_bad  = -1;
    int delay;
    logic bit_out;

    for (int k = length[chain]; k <= cycles; k++) begin
      bit_out = response[k][chain];
      checked++;
      if ($isunknown(bit_out)) begin
        unknown++;
      end else if (bit_out !== expected(chain, k, length[chain])) begin
        mismatched++;
        if (bit_out === !expected(chain, k, length[chain])) begin
          inverted++;
        end
      end
      if (first_bad < 0 && bit_out !== expected(chain, k, length[chain])) begin
        first_bad = k;
      end
    end

    if (mismatched == 0 && unknown == 0) begin
      $display("PASS chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked);
      return;
    end

    failed_chains++;
    $display("FAIL chain %0d: %0d flops, %0d bits checked, %0d wrong (%0d inverted), %0d unknown, first at edge %0d",
             chain, length[chain], checked, mismatched, inverted, unknown, first_bad);
    delay = follows(chain, 1'b0);
    if (delay != 0) begin
      $display("     scan_out[%0d] follows scan_in[%0d] after %0d edges", chain, chain, delay);
    end
    delay = follows(chain, 1'b1);
    if (delay != 0) begin
      $display("     scan_out[%0d] follows scan_in[%0d] inverted after %0d edges", chain, chain, delay);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string name;
    int    value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("FAIL plusarg +length%0d missing", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Every chain sees more checked bits than the longest chain holds.
    cycles = 2 * longest + 32;
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL chains longer than %0d flops", MAX_CYCLES / 2);
      $finish;
    end

    state = 32'h2545_f491;
    for (int k = 0; k <= cycles; k++) begin
      state       = xorshift(state);
      stimulus[k] = state[7:0];
    end

    // The clock gates open on the first low phase with scan_en = 1.
    scan_in     = stimulus[0];
    response[0] = elem_out[7:0];
    for (int k = 1; k <= cycles; k++) begin
      @(negedge core_clk);
      response[k] = elem_out[7:0];
      scan_in     = stimulus[k];
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    $display("%s: %0d chains, %0d shift edges at %0.1f ns",
             failed_chains == 0 ? "SCAN SHIFT PASS" : "SCAN SHIFT FAIL", CHAINS, cycles, PERIOD);
    $finish;
  end

endmodule
