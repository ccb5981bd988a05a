// ============================================================================
// tdm_source.sv: four-slot TDM transmitter with sample sources
// ============================================================================

`timescale 1ns / 1ps

module tdm_source #(
  parameter int TABLE_SIZE = 4096
) (
  output logic bclk,
  output logic fsync,
  output logic sdata
);

  localparam int SOURCE_ZERO  = 0;
  localparam int SOURCE_TABLE = 1;
  localparam int SOURCE_TONE  = 2;

  localparam real FULL_SCALE = 8388608.0;
  localparam real TWO_PI     = 6.283185307179586;

  real half_period = 20.345;
  bit  running;
  bit  stop_request;
  int  frames_sent;
  int  idle_bits = 8;
  int  fsync_width = 1;

  // sample sources
  int          source_kind;
  logic [95:0] table_words [TABLE_SIZE];
  int          table_length;
  int          table_start;
  real         tone_amplitude [4];
  real         tone_frequency [4];
  real         tone_phase     [4];

  logic [127:0] frame_bits;

  initial begin
    bclk = 1'b0;
    fsync = 1'b0;
    sdata = 1'b0;
    running = 1'b0;
    stop_request = 1'b0;
    frames_sent = 0;
    source_kind = SOURCE_ZERO;
    table_length = 0;
    table_start = 0;
    for (int c = 0; c < 4; c++) begin
      tone_amplitude[c] = 0.0;
      tone_frequency[c] = 0.0;
      tone_phase[c] = 0.0;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  task automatic set_rate(input real sample_rate_hz);
    half_period = 1.0e9 / (sample_rate_hz * 128.0) / 2.0;
  endtask

  task automatic set_period(input real period);
    half_period = period / 2.0;
  endtask

  task automatic start();
    stop_request = 1'b0;
    running = 1'b1;
  endtask

  // BCLK stops low after the current bit; a partial frame is left unfinished.
  task automatic stop();
    stop_request = 1'b1;
    wait (!running);
  endtask

  task automatic use_zero();
    source_kind = SOURCE_ZERO;
  endtask

  // Frame number start carries table word 0; frames before it carry zeros.
  task automatic use_table(input string path, input int length, input int start_frame);
    $readmemh(path, table_words, 0, length - 1);
    table_length = length;
    table_start = start_frame;
    source_kind = SOURCE_TABLE;
  endtask

  task automatic set_table_start(input int start_frame);
    table_start = start_frame;
  endtask

  task automatic use_tone(input real amplitude, input real frequency_hz);
    for (int c = 0; c < 4; c++) begin
      tone_amplitude[c] = amplitude;
      tone_frequency[c] = frequency_hz;
      tone_phase[c] = TWO_PI * real'(c) / 8.0;
    end
    source_kind = SOURCE_TONE;
  endtask

  // ==========================================================================
  // Frame content
  // ==========================================================================

  function automatic logic [23:0] tone_sample(input int channel);
    real value;
    value = tone_amplitude[channel] * FULL_SCALE * $sin(tone_phase[channel]);
    return 24'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  // Tone phase advances by the frame's duration, so a rate change keeps the
  // tone continuous in time.
  function automatic logic [127:0] next_frame(input int number);
    logic [95:0] samples;
    logic [127:0] bits;
    real frame_seconds;
    samples = '0;
    case (source_kind)
      SOURCE_TABLE: begin
        if (number >= table_start && number - table_start < table_length) begin
          samples = table_words[number - table_start];
        end
      end
      SOURCE_TONE: begin
        frame_seconds = 256.0 * half_period * 1.0e-9;
        for (int c = 0; c < 4; c++) begin
          samples[24 * c +: 24] = tone_sample(c);
          tone_phase[c] = tone_phase[c] + TWO_PI * tone_frequency[c] * frame_seconds;
          if (tone_phase[c] > TWO_PI) begin
            tone_phase[c] = tone_phase[c] - TWO_PI;
          end
        end
      end
      default: samples = '0;
    endcase
    bits = '0;
    for (int s = 0; s < 4; s++) begin
      bits[127 - 32 * s -: 24] = samples[24 * s +: 24];
    end
    return bits;
  endfunction

  // ==========================================================================
  // Line driver
  // ==========================================================================

  // Data and fsync change on the falling edge. Each start sends a few idle
  // bits with fsync low, because a frame begins only at an fsync rise.
  // fsync stays high for the first fsync_width bits of every frame.
  task automatic send_bit(input logic frame_start, input logic data_bit);
    bclk = 1'b0;
    fsync = frame_start;
    sdata = data_bit;
    #(half_period);
    bclk = 1'b1;
    #(half_period);
  endtask

  initial begin
    forever begin
      wait (running);
      for (int i = 0; i < idle_bits; i++) begin
        send_bit(1'b0, 1'b0);
      end
      while (!stop_request) begin
        frame_bits = next_frame(frames_sent);
        for (int b = 0; b < 128 && !stop_request; b++) begin
          send_bit(b < fsync_width, frame_bits[127 - b]);
          if (b == 127) begin
            frames_sent++;
          end
        end
      end
      bclk = 1'b0;
      fsync = 1'b0;
      sdata = 1'b0;
      running = 1'b0;
    end
  end

endmodule
