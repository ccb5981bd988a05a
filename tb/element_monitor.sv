// ============================================================================
// element_monitor.sv: element period decoder and DWA rotation checker
// ============================================================================

`timescale 1ns / 1ps

module element_monitor #(
  parameter int CAPACITY = 262144
) (
  input logic mclk,
  input wire  [31:0] elements
);

  localparam int REPORT_LIMIT = 5;

  bit          enabled;
  int          cycle;
  int          phase;
  logic [31:0] previous;
  int          pointer [4];
  int          periods;
  int          rotation_errors;
  int          timing_errors;
  logic [15:0] levels [CAPACITY];

  initial begin
    enabled = 1'b0;
    cycle = 0;
    phase = -1;
    previous = '0;
    periods = 0;
    rotation_errors = 0;
    timing_errors = 0;
    for (int c = 0; c < 4; c++) begin
      pointer[c] = 0;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // Called while the element registers are held in reset: the pointers
  // restart at 0 and the first change after release fixes the period phase.
  task automatic arm();
    phase = -1;
    previous = elements;
    for (int c = 0; c < 4; c++) begin
      pointer[c] = 0;
    end
    enabled = 1'b1;
  endtask

  task automatic disarm();
    enabled = 1'b0;
  endtask

  function automatic int level(input int period, input int channel);
    return int'(levels[period][4 * channel +: 4]);
  endfunction

  // ==========================================================================
  // Decoding
  // ==========================================================================

  function automatic logic [7:0] rotation(input int count, input int start);
    logic [15:0] doubled;
    logic [7:0] ones;
    ones = 8'((9'h1 << count) - 9'h1);
    doubled = {ones, ones} << start;
    return doubled[15:8];
  endfunction

  task automatic record();
    logic [7:0] pattern;
    logic [15:0] entry;
    int count;
    entry = '0;
    for (int c = 0; c < 4; c++) begin
      pattern = elements[8 * c +: 8];
      count = $countones(pattern);
      if (pattern !== rotation(count, pointer[c])) begin
        rotation_errors++;
        if (rotation_errors <= REPORT_LIMIT) begin
          $display("ERROR: %0.3f us element period %0d channel %0d: pattern %08b, level %0d, pointer %0d",
                   $realtime / 1000.0, periods, c, pattern, count, pointer[c]);
        end
      end
      pointer[c] = (pointer[c] + count) % 8;
      entry[4 * c +: 4] = 4'(count);
    end
    if (periods < CAPACITY) begin
      levels[periods] = entry;
    end
    periods++;
  endtask

  // Sampled mid-cycle, half an MCLK period after the loading edge.
  always @(negedge mclk) begin
    cycle++;
    if (enabled) begin
      if (phase < 0) begin
        if (elements !== previous) begin
          phase = cycle % 4;
          record();
        end
      end else if (cycle % 4 == phase) begin
        record();
      end else if (elements !== previous) begin
        timing_errors++;
        if (timing_errors <= REPORT_LIMIT) begin
          $display("ERROR: %0.3f us element outputs changed between element periods", $realtime / 1000.0);
        end
      end
    end
    previous = elements;
  end

endmodule
