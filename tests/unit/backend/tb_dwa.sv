// ============================================================================
// tb_dwa.sv: element rotation against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_dwa;

  localparam int PERIODS = 2000;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            soft_reset = 1'b1;
  logic            load;
  logic [3:0][3:0] level;
  logic [3:0][7:0] elements;

  logic [3:0]  inputs   [PERIODS*4];
  logic [31:0] expected [PERIODS];
  int          cycle;
  int          checked;
  int          errors;

  for (genvar c = 0; c < 4; c++) begin : g_dwa
    dwa u_dwa (
      .clk        (clk),
      .rst_n      (rst_n),
      .soft_reset (soft_reset),
      .load       (load),
      .level      (level[c]),
      .elements   (elements[c])
    );
  end

  always #20.345 clk = !clk;

  // Levels are held for the whole element period, as the shapers hold them
  always_comb begin
    load = !soft_reset && (cycle % 4 == 0) && cycle < PERIODS * 4;
    for (int c = 0; c < 4; c++) begin
      level[c] = inputs[4 * ((cycle / 4) % PERIODS) + c];
    end
  end

  always_ff @(posedge clk) begin
    if (soft_reset) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (!soft_reset && cycle % 4 == 1 && checked < PERIODS) begin
      if (elements !== expected[checked]) begin
        errors++;
        if (errors <= 5) begin
          $display("mismatch period %0d: got %h expected %h", checked, elements, expected[checked]);
        end
      end
      checked++;
    end
  end

  initial begin
    $readmemh("tests/cases/backend_dwa_in.hex", inputs);
    $readmemh("tests/cases/backend_dwa_out.hex", expected);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    soft_reset <= 1'b0;
    wait (checked == PERIODS);
    @(posedge clk);
    if (errors == 0) begin
      $display("PASS tb_dwa %0d element words", checked);
    end else begin
      $display("FAIL tb_dwa %0d of %0d element words wrong", errors, checked);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_dwa watchdog");
    $finish;
  end

endmodule
