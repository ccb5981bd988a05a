// ============================================================================
// spi_master.sv: mode-0 SPI master for register access
// ============================================================================

`timescale 1ns / 1ps

module spi_master (
  output logic sclk,
  output logic csn,
  output logic mosi,
  input  wire  miso
);

  real half_period   = 50.0;
  real csn_lead      = 50.0;
  real csn_lag       = 50.0;
  real csn_high_time = 100.0;
  int  misplaced_bits;

  // A random start can leave the SPI resets low with no falling edge, which
  // an event-driven flop never sees. A short low pulse on csn at power-up,
  // with sclk idle, gives the shift logic's reset that edge.
  initial begin
    sclk = 1'b0;
    csn = 1'b0;
    mosi = 1'b0;
    misplaced_bits = 0;
    #(1.0);
    csn = 1'b1;
  end

  task automatic set_period(input real period);
    half_period = period / 2.0;
  endtask

  // CSN stays high for at least 100 ns.
  task automatic set_gap(input real gap);
    csn_high_time = gap < 100.0 ? 100.0 : gap;
  endtask

  // ==========================================================================
  // Bit level
  // ==========================================================================

  // MOSI changes while SCLK is low. MISO is read just before the rising edge,
  // which gives the bit launched on the previous rising edge.
  task automatic shift_bit(input logic out_bit, output logic in_bit);
    mosi = out_bit;
    #(half_period);
    in_bit = miso;
    sclk = 1'b1;
    #(half_period);
    sclk = 1'b0;
  endtask

  // CSN leads the first rising edge and trails the last one by at least 50 ns.
  task automatic select();
    csn = 1'b0;
    #(csn_lead);
  endtask

  task automatic deselect();
    #(csn_lag);
    csn = 1'b1;
    mosi = 1'b0;
    #(csn_high_time);
  endtask

  task automatic send_command(input logic read, input logic [6:0] address, output logic [7:0] echo);
    logic [7:0] command;
    command = {read, address};
    for (int i = 7; i >= 0; i--) begin
      shift_bit(command[i], echo[i]);
    end
  endtask

  // Turnaround of a read group: MISO must stay 0 outside a data phase.
  task automatic turnaround();
    logic in_bit;
    for (int i = 0; i < 8; i++) begin
      shift_bit(1'b0, in_bit);
      if (in_bit !== 1'b0) begin
        misplaced_bits++;
      end
    end
  endtask

  // ==========================================================================
  // Transactions
  // ==========================================================================

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [7:0] echo;
    logic in_bit;
    select();
    send_command(1'b0, address, echo);
    for (int i = 31; i >= 0; i--) begin
      shift_bit(data[i], in_bit);
    end
    deselect();
  endtask

  // Several 32-bit groups in one transaction write the same address again.
  task automatic write_stream(input logic [6:0] address, input logic [31:0] words[], input int count);
    logic [7:0] echo;
    logic in_bit;
    select();
    send_command(1'b0, address, echo);
    for (int w = 0; w < count; w++) begin
      for (int i = 31; i >= 0; i--) begin
        shift_bit(words[w][i], in_bit);
      end
    end
    deselect();
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    logic [7:0] echo;
    select();
    send_command(1'b1, address, echo);
    if (echo !== 8'h00) begin
      misplaced_bits++;
    end
    turnaround();
    for (int i = 31; i >= 0; i--) begin
      shift_bit(1'b0, data[i]);
    end
    deselect();
  endtask

  // Further 40-cycle groups in one transaction read the same address again.
  task automatic read_stream(input logic [6:0] address, output logic [31:0] words[], input int count);
    logic [7:0] echo;
    words = new[count];
    select();
    send_command(1'b1, address, echo);
    for (int w = 0; w < count; w++) begin
      turnaround();
      for (int i = 31; i >= 0; i--) begin
        shift_bit(1'b0, words[w][i]);
      end
    end
    deselect();
  endtask

  // Shifts the first bit_count bits of a write and then raises CSN.
  task automatic write_aborted(input logic [6:0] address, input logic [31:0] data, input int bit_count);
    logic [39:0] frame;
    logic in_bit;
    frame = {1'b0, address, data};
    select();
    for (int i = 39; i >= 40 - bit_count; i--) begin
      shift_bit(frame[i], in_bit);
    end
    deselect();
  endtask

  // Shifts frame[bit_count - 1] first and frame[0] last in one transaction.
  task automatic shift_frame(input logic [127:0] frame, input int bit_count);
    logic in_bit;
    select();
    for (int i = bit_count - 1; i >= 0; i--) begin
      shift_bit(frame[i], in_bit);
    end
    deselect();
  endtask

endmodule
