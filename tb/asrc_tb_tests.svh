// ============================================================================
// asrc_tb_tests.svh: test sequences of the top-level testbench
// ============================================================================

// ============================================================================
// Common steps
// ============================================================================

task automatic wait_for_irq(input logic level, input real timeout, output bit seen);
  real start;
  start = $realtime;
  seen = 1'b0;
  while ($realtime - start < timeout) begin
    if (irq === level) begin
      seen = 1'b1;
      return;
    end
    #(10.0);
  end
endtask

task automatic wait_for_frames(input int target);
  while (u_source.frames_sent < target) begin
    #(1000.0);
  end
endtask

// A request is answered only once its taps lie in frames written since
// rst_n, 192 of them at the lag of 64, so traffic starts after that many.
localparam int HISTORY_FILL = 192;

// Time at which the source completed its newest frame
real last_frame_time;
real previous_frame_time;

always @(u_source.frames_sent) begin
  previous_frame_time = last_frame_time;
  last_frame_time = $realtime;
end

// The element registers clear at any cycle, so the monitor stops first.
task automatic mclk_reset_on();
  u_monitor.disarm();
  ctrl_set(CTRL_MCLK_SRST);
endtask

function automatic logic [7:0] index_of(input logic [31:0] position);
  return position[25:18];
endfunction

// Absolute frame number whose 8-bit index is index, nearest to reference.
function automatic int absolute_frame(input logic [7:0] index, input int reference);
  int candidate;
  candidate = reference - ((reference - int'(index)) % 256 + 256) % 256;
  if (reference - candidate > 128) begin
    candidate += 256;
  end
  return candidate;
endfunction

// ============================================================================
// Fixed-ratio segment checked against the model
// ============================================================================

// The signal table starts at frame S. The MCLK domain is released once
// RELEASE_LEAD frames of it are in the history, and the bench reads the first
// position i0. The data files hold one expected element stream for each
// start i0 - S in a small range, and the stream of the start seen is found
// by a bounded search and then checked in every element period.
localparam int EXPECTED_CAPACITY = 32768;
localparam int RELEASE_LEAD      = 70;
localparam int SEARCH_PERIODS    = 2048;

logic [15:0] expected_levels [EXPECTED_CAPACITY];
int          expected_base;
int          segment_start;

task automatic fixed_segment(input string name, input logic [31:0] ratio, input int table_start,
                             output int frames_checked);
  logic [31:0] position;
  logic [31:0] previous;
  logic [31:0] ratio_18;
  logic [31:0] start_position;
  int level_periods;
  int first_start;
  int last_request;
  int signal_frames;
  int starts;
  int signal_frame;
  int request;
  int first_frame;
  int start;
  int lag;
  int periods_at_release;
  int found;
  bit aligned;
  real release_time;

  frames_checked = 0;
  read_info($sformatf("tests/cases/bench_%s_info.hex", name));
  signal_frame = table_start + int'(info_words[0]);
  level_periods = int'(info_words[1]);
  first_start = int'(info_words[2]);
  last_request = int'(info_words[3]);
  signal_frames = int'(info_words[4]);
  starts = int'(info_words[5]);
  if (level_periods <= 0 || level_periods * starts > EXPECTED_CAPACITY) begin
    fail($sformatf("%s: expected data missing", name));
    return;
  end
  $readmemh($sformatf("tests/cases/bench_%s_levels.hex", name), expected_levels, 0, level_periods * starts - 1);

  // ratio under reset
  if ((ctrl_shadow & CTRL_MCLK_SRST) == 0) begin
    mclk_reset_on();
  end
  reg_write(ADDRESS_RATIO, ratio);
  ctrl_set(CTRL_FIXED | CTRL_RS_EN);
  wait_for_frames(signal_frame + RELEASE_LEAD);
  u_monitor.arm();
  reg_read(ADDRESS_LAST_POSITION, previous);
  ctrl_clear(CTRL_MCLK_SRST);
  release_time = $realtime;
  periods_at_release = u_monitor.periods;

  // Polls are 5 us apart, less than two frames, so the first new position
  // belongs to request 0 or 1.
  position = previous;
  while (position == previous && $realtime - release_time < 200000.0) begin
    reg_read(ADDRESS_LAST_POSITION, position);
  end
  if (position == previous) begin
    fail($sformatf("%s: LAST_POSITION unchanged 200 us after the MCLK release", name));
    return;
  end
  ratio_18 = ratio >> 6;
  request = -1;
  for (int n = 1; n >= 0; n--) begin
    start_position = (position - 32'(n) * ratio_18) & 32'h03ff_ffff;
    if (start_position[17:0] == 0) begin
      request = n;
    end
  end
  if (request < 0) begin
    fail($sformatf("%s: first position 0x%07h is not a whole index after 0 or 1 requests", name, position));
    return;
  end
  first_frame = absolute_frame(index_of(start_position), u_source.frames_sent - 64);
  start = first_frame - signal_frame;
  lag = u_source.frames_sent - 1 - absolute_frame(index_of(position), u_source.frames_sent - 64);
  note($sformatf("%s: first index %0d, start %0d frames into the signal, lag %0d", name,
                 index_of(start_position), start, lag));
  check(lag >= 60 && lag <= 68, $sformatf("%s: lag %0d between the write index and the read position", name, lag));
  if (start < first_start || start >= first_start + starts) begin
    fail($sformatf("%s: start %0d outside the expected %0d..%0d", name, start, first_start, first_start + starts - 1));
    return;
  end
  expected_base = (start - first_start) * level_periods;

  // run past the last request
  while (u_monitor.periods < periods_at_release + (last_request + 12) * 16) begin
    #(5000.0);
  end
  reg_read(ADDRESS_LAST_POSITION, position);
  lag = u_source.frames_sent - 1 - absolute_frame(index_of(position), u_source.frames_sent - 64);
  // A ratio below one half lets the lag grow by the difference per request.
  check(lag >= 60 && lag <= 69 + int'(real'(last_request) * (0.5 - real'(ratio) / 16777216.0)),
        $sformatf("%s: lag %0d at the end of the segment", name, lag));
  note($sformatf("%s: lag %0d at the end", name, lag));

  // align, then compare every period
  aligned = 1'b0;
  found = 0;
  for (int d = periods_at_release; d < periods_at_release + SEARCH_PERIODS &&
       d + level_periods <= u_monitor.periods && !aligned; d++) begin
    aligned = 1'b1;
    for (int j = 0; j < level_periods && aligned; j++) begin
      if (u_monitor.levels[d + j] !== expected_levels[expected_base + j]) begin
        aligned = 1'b0;
      end
    end
    found = d;
  end
  if (!aligned) begin
    fail($sformatf("%s: no alignment of %0d expected element periods in %0d recorded", name, level_periods,
                   u_monitor.periods));
    report_first_mismatch(name, level_periods, periods_at_release);
    return;
  end
  frames_checked = signal_frames;
  segment_start = found;
  note($sformatf("%s: %0d element periods (%0d frames) match the model from period %0d", name, level_periods,
                 signal_frames, found));
endtask

// Reports the offset with the longest matching prefix.
task automatic report_first_mismatch(input string name, input int level_periods, input int first_period);
  int best_offset;
  int best_length;
  int length;
  best_offset = 0;
  best_length = -1;
  for (int d = first_period; d < first_period + SEARCH_PERIODS && d + level_periods <= u_monitor.periods; d++) begin
    length = 0;
    while (length < level_periods && u_monitor.levels[d + length] === expected_levels[expected_base + length]) begin
      length++;
    end
    if (length > best_length) begin
      best_length = length;
      best_offset = d;
    end
  end
  if (best_length >= 0 && best_length < level_periods) begin
    $display("ERROR: %s: best alignment at period %0d matches %0d periods, then levels %04h, expected %04h",
             name, best_offset, best_length, u_monitor.levels[best_offset + best_length],
             expected_levels[expected_base + best_length]);
  end
endtask

// ============================================================================
// workload
// ============================================================================

// Four channels at 192 kHz, fixed ratio 0.5, every clock at its stated
// period. The MCLK domain leaves reset 1 ms after the TDM stream starts.
task automatic test_workload();
  logic [31:0] latency;
  logic [31:0] underruns;
  logic [31:0] frames;
  logic [31:0] window_errors;
  int frames_checked;
  int table_start;

  deadline_us = 4000.0;
  chip_reset(1000.0);
  reg_write(ADDRESS_RATIO, 32'h0080_0000);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST);
  #(500.0);
  read_info("tests/cases/bench_workload_tdm_info.hex");
  u_source.use_table("tests/cases/bench_workload_tdm.hex", int'(info_words[0]), 32'h7fff_ffff);
  u_source.set_rate(RATE_192K);
  u_source.start();
  read_info("tests/cases/bench_fixed_coef_info.hex");
  coef_load_subset("tests/cases/bench_fixed_coef.hex", int'(info_words[0]));
  table_start = u_source.frames_sent + 4;
  u_source.set_table_start(table_start);
  fixed_segment("workload", 32'h0080_0000, table_start, frames_checked);

  reg_read(ADDRESS_LATENCY_MAX, latency);
  reg_read(ADDRESS_UNDERRUNS, underruns);
  reg_read(ADDRESS_FRAMES, frames);
  reg_read(ADDRESS_WINDOW_ERRORS, window_errors);
  note($sformatf("FRAMES %0d, WINDOW_ERRORS %0d", frames, window_errors));
  check(window_errors == 0, $sformatf("WINDOW_ERRORS %0d in fixed-ratio traffic", window_errors));
  check(underruns == 0, $sformatf("UNDERRUNS %0d", underruns));
  check(latency > 0 && latency <= 160, $sformatf("LATENCY_MAX %0d core cycles", latency));
  check(frames_checked >= 128, $sformatf("%0d frames checked", frames_checked));
  $display("FIGURE latency %0d", latency);
  $display("FIGURE underruns %0d", underruns);
  $display("FIGURE frames %0d", frames_checked);
endtask

// ============================================================================
// mirror
// ============================================================================

// Two fixed ratios: 0x7E0000 visits every phase at f = 0 and f = 2048, and
// 0x7BFFC0 every phase at f = 4095 down to 4032. Both use the mirrored half
// of the prototype on taps 64 to 127, so the whole image is loaded. SCLK
// runs at 20 ns in this run only, to load the 4,096 entries in 2.6 ms.
task automatic test_mirror();
  int frames_half;
  int frames_largest;
  int table_start;

  deadline_us = 8000.0;
  chip_reset(1000.0);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST);
  #(500.0);
  read_info("tests/cases/bench_mirror_tdm_info.hex");
  u_source.use_table("tests/cases/bench_mirror_tdm.hex", int'(info_words[0]), 32'h7fff_ffff);
  u_source.set_rate(RATE_192K);
  u_source.start();
  u_spi.set_period(20.0);
  coef_load_image();
  u_spi.set_period(SCLK_PERIOD);
  table_start = u_source.frames_sent + 4;
  u_source.set_table_start(table_start);
  fixed_segment("mirror_half", 32'h007E_0000, table_start, frames_half);
  mclk_reset_on();
  fixed_segment("mirror_largest", 32'h007B_FFC0, table_start, frames_largest);
  check(frames_half >= 128 && frames_largest >= 64,
        $sformatf("mirror frames checked %0d and %0d", frames_half, frames_largest));
endtask

// ============================================================================
// dc
// ============================================================================

// Four DC levels at RATIO 0.5 - 37 x 2^-18, so f falls through its whole
// range from 0. Beyond the comparison with the model, the element levels of
// each channel must average to the same value in every window. fsync is high
// for the whole of slot 0 here, and only its rise may start a frame.
localparam logic [31:0] DC_RATIO = 32'h0080_0000 - 32'd37 * 32'd64;

task automatic test_dc();
  logic [31:0] window_errors;
  logic [31:0] underruns;
  int frames_checked;
  int table_start;
  int skip;
  int window;
  int windows;
  real tolerance;
  real expected;
  real mean;
  real worst;

  deadline_us = 4000.0;
  chip_reset(1000.0);
  reg_write(ADDRESS_IRQ_ENABLE, IRQ_UNDERRUN | IRQ_WINDOW_ERROR | IRQ_LOCK_LOST);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST);
  #(500.0);
  read_info("tests/cases/bench_dc_tdm_info.hex");
  u_source.use_table("tests/cases/bench_dc_tdm.hex", int'(info_words[0]), 32'h7fff_ffff);
  u_source.set_rate(RATE_192K);
  u_source.fsync_width = 32;
  u_source.start();
  read_info("tests/cases/bench_dc_coef_info.hex");
  u_spi.set_period(20.0);
  coef_load_subset("tests/cases/bench_dc_coef.hex", int'(info_words[0]));
  u_spi.set_period(SCLK_PERIOD);
  table_start = u_source.frames_sent + 4;
  u_source.set_table_start(table_start);
  fixed_segment("dc", DC_RATIO, table_start, frames_checked);
  check(frames_checked >= 128, $sformatf("%0d DC frames checked", frames_checked));

  // window means once the back end has settled
  read_info("tests/cases/bench_dc_limits_info.hex");
  skip = int'(info_words[0]);
  window = int'(info_words[1]);
  windows = int'(info_words[2]);
  tolerance = real'(int'(info_words[3])) / 1.0e6;
  if (frames_checked > 0) begin
    for (int c = 0; c < 4; c++) begin
      expected = real'(int'(info_words[4 + c])) / 1.0e6;
      worst = 0.0;
      for (int w = 0; w < windows; w++) begin
        mean = 0.0;
        for (int j = 0; j < window; j++) begin
          mean += real'(u_monitor.level(segment_start + skip + w * window + j, c) - 4) / 4.0;
        end
        mean = mean / real'(window);
        worst = (mean - expected > worst) ? mean - expected : (expected - mean > worst) ? expected - mean : worst;
        check(mean > expected - tolerance && mean < expected + tolerance,
              $sformatf("channel %0d window %0d mean level %0.5f, expected %0.5f +- %0.5f", c, w, mean, expected,
                        tolerance));
      end
      note($sformatf("channel %0d: %0d windows within %0.5f of %0.5f (limit %0.5f)", c, windows, worst, expected,
                     tolerance));
    end
  end

  reg_read(ADDRESS_WINDOW_ERRORS, window_errors);
  reg_read(ADDRESS_UNDERRUNS, underruns);
  check(window_errors == 0 && underruns == 0,
        $sformatf("WINDOW_ERRORS %0d, UNDERRUNS %0d in DC traffic", window_errors, underruns));
  check(irq === 1'b0, "irq high in DC traffic");
  scan_input_pads();
endtask

// In test mode elem_out[23:16] are scan inputs with their drivers off, so
// they show what the bench drives while channel 2 still carries its DC level.
// Test mode is entered here in traffic, where the element registers hold
// ones, and the chip is reset afterwards.
task automatic scan_input_pads();
  logic [7:0] patterns[3] = '{8'h00, 8'hA5, 8'h5A};
  int wrong;
  int ones;

  wrong = 0;
  ones = 0;
  for (int k = 0; k < 16; k++) begin
    @(negedge mclk);
    ones += $countones(elem_out[23:16]);
  end
  check(ones > 0, "channel 2 elements idle before the test-mode check");
  u_monitor.disarm();
  test_mode = 1'b1;
  scan_drive = 1'b1;
  foreach (patterns[i]) begin
    scan_pattern = patterns[i];
    for (int k = 0; k < 32; k++) begin
      @(negedge core_clk);
      wrong += elem_out[23:16] !== patterns[i];
    end
  end
  scan_drive = 1'b0;
  test_mode = 1'b0;
  check(wrong == 0, $sformatf("elem_out[23:16] differed from the scan inputs in %0d of 96 test-mode cycles", wrong));
  chip_reset(1000.0);
endtask

// ============================================================================
// spi
// ============================================================================

task automatic test_spi();
  logic [31:0] words[];
  logic [31:0] pattern[];
  logic [31:0] changed[];
  logic [31:0] single[];
  logic [31:0] data;
  bit seen;

  deadline_us = 1000.0;
  chip_reset(1000.0);

  // first transfer after reset is a write
  reg_write(ADDRESS_RATIO, 32'h00A5_C3E1);
  reg_expect(ADDRESS_RATIO, 32'h00A5_C3E1, 32'h00FF_FFFF, "RATIO after the first write");

  // reset values
  reg_expect(ADDRESS_ID, ID_VALUE, '1, "ID");
  reg_expect(ADDRESS_CTRL, 32'h7, '1, "CTRL reset value");
  reg_expect(ADDRESS_LOOP, 32'h0000_20C8, '1, "LOOP reset value");
  reg_expect(ADDRESS_IRQ_FLAGS, 32'h0, '1, "IRQ_FLAGS reset value");
  reg_expect(ADDRESS_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE reset value");
  reg_expect(ADDRESS_EDGE_SLOPE, 32'h0, '1, "EDGE_SLOPE reset value");
  reg_expect(ADDRESS_COEF_ADDR, 32'h0, '1, "COEF_ADDR reset value");
  reg_expect(ADDRESS_FRAMES, 32'h0, '1, "FRAMES reset value");
  reg_expect(ADDRESS_UNDERRUNS, 32'h0, '1, "UNDERRUNS reset value");
  reg_expect(ADDRESS_WINDOW_ERRORS, 32'h0, '1, "WINDOW_ERRORS reset value");
  reg_expect(ADDRESS_LATENCY_MAX, 32'h0, '1, "LATENCY_MAX reset value");
  reg_expect(ADDRESS_LAST_POSITION, 32'h0, '1, "LAST_POSITION reset value");
  reg_expect(ADDRESS_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS reset value");
  reg_expect(7'h0F, 32'h0, '1, "unlisted address 0x0F");
  reg_expect(7'h7F, 32'h0, '1, "unlisted address 0x7F");
  reg_write(7'h12, 32'hFFFF_FFFF);
  reg_expect(7'h12, 32'h0, '1, "unlisted address 0x12 after a write");

  // aborted writes are dropped
  u_spi.write_aborted(ADDRESS_IRQ_ENABLE, 32'hF, 5);
  u_spi.write_aborted(ADDRESS_IRQ_ENABLE, 32'hF, 13);
  u_spi.write_aborted(ADDRESS_IRQ_ENABLE, 32'hF, 39);
  reg_expect(ADDRESS_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after writes cut by CSN");
  reg_write(ADDRESS_IRQ_ENABLE, 32'h5);
  reg_expect(ADDRESS_IRQ_ENABLE, 32'h5, '1, "IRQ_ENABLE after a whole write");

  // A repeated write or read would move COEF_ADDR twice.
  pattern = new[4];
  pattern[0] = 32'hFFFF_FFFF;
  pattern[1] = 32'h8000_0001;
  pattern[2] = 32'h7FFF_FFFE;
  pattern[3] = 32'hA5A5_5A5A;
  reg_write(ADDRESS_COEF_ADDR, 32'h20);
  u_spi.write_stream(ADDRESS_COEF_DATA, pattern, 1);
  reg_expect(ADDRESS_COEF_ADDR, 32'h21, '1, "COEF_ADDR after one COEF_DATA write");
  coef_write_run(32'h20, pattern, 4);
  reg_expect(ADDRESS_COEF_ADDR, 32'h24, '1, "COEF_ADDR after four streamed COEF_DATA writes");
  u_spi.write_aborted(ADDRESS_COEF_DATA, 32'h1234_5678, 20);
  reg_expect(ADDRESS_COEF_ADDR, 32'h24, '1, "COEF_ADDR after a cut COEF_DATA write");

  // back-to-back reads with the shortest CSN gap, alternating MSBs
  u_spi.set_gap(50.0);
  reg_write(ADDRESS_COEF_ADDR, 32'h20);
  for (int i = 0; i < 4; i++) begin
    reg_expect(ADDRESS_COEF_DATA, pattern[i], '1, $sformatf("COEF_DATA entry 0x%02h back to back", 32 + i));
    reg_expect(ADDRESS_COEF_ADDR, 32'(33 + i), '1, "COEF_ADDR just moved by the core");
    reg_expect(ADDRESS_ID, ID_VALUE, '1, "ID between back-to-back reads");
  end
  u_spi.set_gap(100.0);

  // several read groups in one transaction
  reg_write(ADDRESS_COEF_ADDR, 32'h20);
  u_spi.read_stream(ADDRESS_COEF_DATA, words, 4);
  for (int i = 0; i < 4; i++) begin
    check(words[i] === pattern[i], $sformatf("COEF_DATA read group %0d: 0x%08h, expected 0x%08h", i, words[i],
                                             pattern[i]));
  end
  reg_expect(ADDRESS_COEF_ADDR, 32'h24, '1, "COEF_ADDR after four read groups");
  u_spi.read_stream(ADDRESS_ID, words, 3);
  for (int i = 0; i < 3; i++) begin
    check(words[i] === ID_VALUE, $sformatf("ID read group %0d: 0x%08h", i, words[i]));
  end

  // Each later read group follows a COEF_ADDR step the core has just made,
  // and the held word before each group has the other MSB.
  changed = new[4];
  single = new[1];
  changed[0] = 32'h0000_0001;
  changed[1] = 32'h8000_0000;
  changed[2] = 32'h7FFF_FFFF;
  changed[3] = 32'hFFFF_FFFE;
  coef_write_run(32'h50, changed, 4);
  reg_write(ADDRESS_COEF_ADDR, 32'h50);
  u_spi.read_stream(ADDRESS_COEF_DATA, words, 4);
  for (int i = 0; i < 4; i++) begin
    check(words[i][31] === changed[i][31], $sformatf("first data bit of read group %0d: %b", i, words[i][31]));
    check(words[i] === changed[i], $sformatf("COEF_DATA read group %0d after a core step: 0x%08h, expected 0x%08h",
                                             i, words[i], changed[i]));
  end

  // entry rewritten one transaction before its read
  for (int i = 0; i < 4; i++) begin
    reg_write(ADDRESS_COEF_ADDR, 32'h54);
    single[0] = changed[i];
    u_spi.write_stream(ADDRESS_COEF_DATA, single, 1);
    reg_write(ADDRESS_COEF_ADDR, 32'h54);
    reg_read(ADDRESS_COEF_DATA, data);
    check(data[31] === changed[i][31], $sformatf("first data bit of a rewritten entry: %b", data[31]));
    check(data === changed[i], $sformatf("rewritten entry read 0x%08h, expected 0x%08h", data, changed[i]));
  end

  // read of a flag the core has just set
  reg_write(ADDRESS_IRQ_ENABLE, IRQ_MBIST_DONE);
  reg_write(ADDRESS_MBIST_CTRL, 32'h1);
  wait_for_irq(1'b1, 400000.0, seen);
  check(seen, "irq did not rise at the end of the march");
  reg_expect(ADDRESS_IRQ_FLAGS, IRQ_MBIST_DONE, '1, "IRQ_FLAGS read as irq rises");
  reg_expect(ADDRESS_MBIST_STATUS, 32'h6, 32'hFFFF, "MBIST_STATUS read as irq rises");
  reg_write(ADDRESS_IRQ_FLAGS, IRQ_MBIST_DONE);
  reg_expect(ADDRESS_IRQ_FLAGS, 32'h0, '1, "IRQ_FLAGS after write 1 to clear");
  check(irq === 1'b0, "irq still high after its flag was cleared");

  // a write as the first transfer right after rst_n rises
  rst_n = 1'b0;
  #(1000.0);
  rst_n = 1'b1;
  ctrl_shadow = CTRL_TDM_SRST | CTRL_CORE_SRST | CTRL_MCLK_SRST;
  #(1.0);
  reg_write(ADDRESS_EDGE_SLOPE, 32'hABC);
  reg_expect(ADDRESS_EDGE_SLOPE, 32'hABC, '1, "EDGE_SLOPE written right after rst_n");
  reg_expect(ADDRESS_RATIO, 32'h0080_0000, '1, "RATIO reset value");
  reg_expect(ADDRESS_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS after rst_n");

  spi_reset_in_transfer();
endtask

// rst_n falls delay ns after rising SCLK edge edge_count of a transaction
// that starts now. It rises after the minimum length, or with on_edge set,
// together with the first rising edge after the minimum.
localparam real RESET_MINIMUM = 733.0;

task automatic reset_in_frame(input int edge_count, input real delay, input bit on_edge, output real length);
  real fall;

  repeat (edge_count) @(posedge spi_sclk);
  #(delay);
  u_monitor.disarm();
  rst_n = 1'b0;
  fall = $realtime;
  if (on_edge) begin
    while ($realtime - fall < RESET_MINIMUM) begin
      @(posedge spi_sclk);
    end
  end else begin
    #(RESET_MINIMUM);
  end
  rst_n = 1'b1;
  length = $realtime - fall;
  ctrl_shadow = CTRL_TDM_SRST | CTRL_CORE_SRST | CTRL_MCLK_SRST;
endtask

// Each frame is a two-word COEF_DATA write that rst_n cuts. A bit counter
// restarted by the release would take the remaining bits as a new command.
// Released 42 ns before edge 33, edges 33 to 72 read as an MBIST start.
// Released on edge 32, they read as an IRQ_ENABLE write if that edge counts
// and as a COEF_ADDR write if it does not.
task automatic spi_reset_in_transfer();
  logic [71:0] frame;
  real length;

  // release between edges
  frame = {1'b0, ADDRESS_COEF_DATA, 32'hC3A5_5A10, 32'h0000_0001};
  fork
    u_spi.shift_frame(128'(frame), 72);
    reset_in_frame(25, 25.0, 1'b0, length);
  join
  note($sformatf("rst_n low for %0.1f ns inside a COEF_DATA write", length));
  reg_write(ADDRESS_EDGE_SLOPE, 32'h5A3);
  reg_expect(ADDRESS_EDGE_SLOPE, 32'h5A3, '1, "EDGE_SLOPE written after a transaction cut by rst_n");
  reg_expect(ADDRESS_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS after rst_n inside a transaction");
  reg_expect(ADDRESS_STATUS, 32'h0, STATUS_MBIST_BUSY | STATUS_MBIST_DONE, "STATUS after rst_n inside a transaction");
  reg_expect(ADDRESS_COEF_ADDR, 32'h0, '1, "COEF_ADDR after rst_n inside a transaction");

  // release on an SCLK edge
  frame = {1'b0, ADDRESS_COEF_DATA, 32'h5A5A_5008, 32'hFFFF_FFFF};
  fork
    u_spi.shift_frame(128'(frame), 72);
    reset_in_frame(24, 60.0, 1'b1, length);
  join
  note($sformatf("rst_n low for %0.1f ns, released on an SCLK edge", length));
  reg_write(ADDRESS_EDGE_SLOPE, 32'hA5C);
  reg_expect(ADDRESS_EDGE_SLOPE, 32'hA5C, '1, "EDGE_SLOPE written after a release on an SCLK edge");
  reg_expect(ADDRESS_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a release on an SCLK edge");
  reg_expect(ADDRESS_COEF_ADDR, 32'h0, '1, "COEF_ADDR after a release on an SCLK edge");
  reg_expect(ADDRESS_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS after a release on an SCLK edge");
endtask

// ============================================================================
// coefload
// ============================================================================

// Five runs of 16 entries from the image: one in each bank and the last
// sixteen entries, which reach the top word of bank 3.
task automatic test_coefload();
  logic [31:0] words[];
  logic [31:0] readback[];
  int first_entries[5] = '{0, 80, 136, 200, 4080};

  deadline_us = 1500.0;
  chip_reset(1000.0);
  reg_write(ADDRESS_EDGE_SLOPE, 32'(edge_slope_word[0]));
  reg_expect(ADDRESS_EDGE_SLOPE, 32'(edge_slope_word[0]), '1, "EDGE_SLOPE");

  words = new[16];
  foreach (first_entries[r]) begin
    for (int i = 0; i < 16; i++) begin
      words[i] = image_words[first_entries[r] + i];
    end
    coef_write_run(first_entries[r], words, 16);
    reg_expect(ADDRESS_COEF_ADDR, 32'((first_entries[r] + 16) % 4096), '1, "COEF_ADDR after a stream");
  end
  foreach (first_entries[r]) begin
    coef_read_run(first_entries[r], 16, readback);
    for (int i = 0; i < 16; i++) begin
      check(readback[i] === image_words[first_entries[r] + i],
            $sformatf("entry %0d read 0x%08h, expected 0x%08h", first_entries[r] + i, readback[i],
                      image_words[first_entries[r] + i]));
    end
  end

  // ignored while the resampler is enabled
  ctrl_set(CTRL_RS_EN);
  words = new[2];
  words[0] = 32'hDEAD_BEEF;
  words[1] = 32'h1234_5678;
  coef_write_run(0, words, 2);
  reg_expect(ADDRESS_COEF_ADDR, 32'h0, '1, "COEF_ADDR after writes with rs_en = 1");
  reg_expect(ADDRESS_COEF_DATA, 32'h0, '1, "COEF_DATA read with rs_en = 1");
  reg_expect(ADDRESS_COEF_ADDR, 32'h0, '1, "COEF_ADDR after a read with rs_en = 1");

  // core datapath released: the access path still works
  ctrl_clear(CTRL_RS_EN | CTRL_CORE_SRST);
  coef_read_run(0, 2, readback);
  for (int i = 0; i < 2; i++) begin
    check(readback[i] === image_words[i], $sformatf("entry %0d after ignored writes: 0x%08h", i, readback[i]));
  end
  words[0] = 32'h0F0F_0F0F;
  words[1] = 32'hF0F0_F0F0;
  coef_write_run(4094, words, 2);
  coef_read_run(4094, 2, readback);
  check(readback[0] === words[0] && readback[1] === words[1],
        $sformatf("entries 4094, 4095 with core_srst = 0: 0x%08h 0x%08h", readback[0], readback[1]));
  reg_expect(ADDRESS_COEF_ADDR, 32'h0, 32'hFFF, "COEF_ADDR wraps after entry 4095");
endtask

// ============================================================================
// mbist
// ============================================================================

task automatic test_mbist();
  logic [31:0] words[];
  logic [31:0] readback[];
  int probe_entries[4] = '{0, 1000, 2050, 4092};
  bit seen;
  real start;

  deadline_us = 1500.0;
  chip_reset(1000.0);
  reg_write(ADDRESS_IRQ_ENABLE, IRQ_MBIST_DONE);
  words = new[4];
  words[0] = 32'hFFFF_FFFF;
  words[1] = 32'h5555_AAAA;
  words[2] = 32'h0000_0001;
  words[3] = 32'h8000_0000;
  foreach (probe_entries[r]) begin
    coef_write_run(probe_entries[r], words, 4);
  end

  // start refused with rs_en = 1, then with core_srst = 0
  ctrl_set(CTRL_RS_EN);
  reg_write(ADDRESS_MBIST_CTRL, 32'h1);
  #(2000.0);
  reg_expect(ADDRESS_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS after a start with rs_en = 1");
  ctrl_clear(CTRL_RS_EN | CTRL_CORE_SRST);
  reg_write(ADDRESS_MBIST_CTRL, 32'h1);
  #(2000.0);
  reg_expect(ADDRESS_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS after a start with core_srst = 0");
  reg_expect(ADDRESS_STATUS, 32'h0, STATUS_MBIST_BUSY | STATUS_MBIST_DONE, "STATUS after refused starts");
  check(irq === 1'b0, "irq after refused starts");

  // accepted start
  ctrl_set(CTRL_CORE_SRST);
  reg_write(ADDRESS_MBIST_CTRL, 32'h1);
  start = $realtime;
  reg_expect(ADDRESS_MBIST_STATUS, 32'h1, 32'h7, "MBIST_STATUS while the march runs");
  reg_expect(ADDRESS_STATUS, STATUS_MBIST_BUSY, STATUS_MBIST_BUSY | STATUS_MBIST_DONE, "STATUS while the march runs");
  reg_write(ADDRESS_MBIST_CTRL, 32'h1);
  wait_for_irq(1'b1, 400000.0, seen);
  check(seen, "irq did not rise at the end of the march");
  note($sformatf("march took about %0.1f us", ($realtime - start) / 1000.0));
  reg_expect(ADDRESS_MBIST_STATUS, 32'h6, 32'hFFFF, "MBIST_STATUS after the march");
  reg_expect(ADDRESS_STATUS, STATUS_MBIST_DONE | STATUS_MBIST_PASS,
             STATUS_MBIST_BUSY | STATUS_MBIST_DONE | STATUS_MBIST_PASS, "STATUS after the march");
  reg_expect(ADDRESS_IRQ_FLAGS, IRQ_MBIST_DONE, '1, "IRQ_FLAGS after the march");
  reg_write(ADDRESS_IRQ_FLAGS, IRQ_MBIST_DONE);
  reg_expect(ADDRESS_IRQ_FLAGS, 32'h0, '1, "IRQ_FLAGS after write 1 to clear");
  check(irq === 1'b0, "irq still high after its flag was cleared");

  // every SRAM holds zeros
  foreach (probe_entries[r]) begin
    coef_read_run(probe_entries[r], 4, readback);
    for (int i = 0; i < 4; i++) begin
      check(readback[i] === 32'h0, $sformatf("entry %0d after the march: 0x%08h", probe_entries[r] + i,
                                             readback[i]));
    end
  end
  reg_expect(ADDRESS_MBIST_STATUS, 32'h6, 32'hFFFF, "MBIST_STATUS keeps its result");
endtask

// ============================================================================
// resets
// ============================================================================

// RATIO 0x800040 adds 2^-18 to one half, so the fraction of LAST_POSITION
// counts requests since the MCLK release: n = position[16:0]. Every episode
// starts and ends with the MCLK domain held, when no request is in flight,
// and FRAMES must then grow by exactly the requests made less those dropped.
localparam logic [31:0] COUNTING_RATIO = 32'h0080_0040;

logic [31:0] frames_held;
logic [31:0] underruns_held;
logic [31:0] window_errors_held;

task automatic read_counters(output logic [31:0] frames, output logic [31:0] underruns,
                             output logic [31:0] window_errors);
  reg_read(ADDRESS_FRAMES, frames);
  reg_read(ADDRESS_UNDERRUNS, underruns);
  reg_read(ADDRESS_WINDOW_ERRORS, window_errors);
endtask

task automatic traffic_start();
  read_counters(frames_held, underruns_held, window_errors_held);
  u_monitor.arm();
  ctrl_clear(CTRL_MCLK_SRST);
  #(16.0 * FRAME_PERIOD);
endtask

// Holds the MCLK domain and checks the counters against the requests made.
task automatic traffic_stop(input string what, input int dropped_min, input int dropped_max,
                            input int underruns_min, input int underruns_max);
  logic [31:0] position;
  logic [31:0] frames;
  logic [31:0] underruns;
  logic [31:0] window_errors;
  int requests;
  int dropped;

  if ((ctrl_shadow & CTRL_MCLK_SRST) == 0) begin
    #(8.0 * FRAME_PERIOD);
    mclk_reset_on();
  end
  #(2000.0);
  check(elem_out === 32'h0, $sformatf("%s: element outputs 0x%08h while mclk_srst is held", what, elem_out));
  reg_read(ADDRESS_LAST_POSITION, position);
  read_counters(frames, underruns, window_errors);
  requests = int'(position[16:0]) + 1;
  dropped = requests - int'(frames - frames_held);
  note($sformatf("%s: %0d requests, %0d frames, %0d underruns, %0d window errors", what, requests,
                 frames - frames_held, underruns - underruns_held, window_errors - window_errors_held));
  // A window error makes the tracker start again, which restarts the count.
  if (window_errors == window_errors_held) begin
    check(dropped >= dropped_min && dropped <= dropped_max,
          $sformatf("%s: %0d requests not answered, expected %0d..%0d", what, dropped, dropped_min, dropped_max));
  end
  check(int'(underruns - underruns_held) >= underruns_min && int'(underruns - underruns_held) <= underruns_max,
        $sformatf("%s: %0d underruns, expected %0d..%0d", what, underruns - underruns_held, underruns_min,
                  underruns_max));
  check(window_errors == window_errors_held, $sformatf("%s: %0d window errors", what,
                                                        window_errors - window_errors_held));
  frames_held = frames;
  underruns_held = underruns;
  window_errors_held = window_errors;
endtask

// The soft reset is set by one CTRL write and cleared by the next, and a
// register read follows each at the shortest CSN gap.
task automatic soft_reset_pulse(input logic [31:0] bits, input real hold, output real held);
  logic [31:0] data;
  real start;
  u_spi.set_gap(100.0);
  if ((bits & CTRL_MCLK_SRST) != 0) begin
    u_monitor.disarm();
  end
  ctrl_set(bits);
  start = $realtime;
  reg_read(ADDRESS_CTRL, data);
  check(data == ctrl_shadow, $sformatf("CTRL 0x%08h right after a soft reset was set", data));
  #(hold);
  ctrl_clear(bits);
  held = $realtime - start;
  reg_read(ADDRESS_CTRL, data);
  check(data == ctrl_shadow, $sformatf("CTRL 0x%08h right after a soft reset was cleared", data));
endtask

task automatic test_resets();
  logic [31:0] frames_before;
  int seed;
  int dropped;
  real held;
  real held_from;
  real delay;
  int offset;

  deadline_us = 9000.0;
  if (!$value$plusargs("seed=%d", seed)) begin
    seed = 1;
  end
  void'($urandom(seed));
  chip_reset(1000.0);
  reg_write(ADDRESS_RATIO, COUNTING_RATIO);
  reg_write(ADDRESS_IRQ_ENABLE, IRQ_UNDERRUN | IRQ_WINDOW_ERROR);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST);
  ctrl_set(CTRL_FIXED | CTRL_RS_EN);
  u_source.use_zero();
  u_source.set_rate(RATE_192K);
  u_source.start();

  // One turn of the index beyond the fill keeps the positions of the
  // episodes below near index 40.
  wait_for_frames(100 + 256);

  // mclk_srst alone: the episode brackets
  traffic_start();
  traffic_stop("mclk_srst", 0, 0, 0, 0);
  check(irq === 1'b0, "irq after MCLK soft resets alone");

  // A TDM reset that cleared the frame index would put the next write far
  // outside the window of the positions read now, near index 40.
  traffic_start();
  soft_reset_pulse(CTRL_TDM_SRST, 10000.0, held);
  note($sformatf("tdm_srst held %0.1f us", held / 1000.0));
  traffic_stop("tdm_srst", 0, 0, 0, 0);

  // core_srst alone, released at four points of the frame
  for (int k = 0; k < 4; k++) begin
    traffic_start();
    #(real'(k) * FRAME_PERIOD / 4.0);
    reg_read(ADDRESS_FRAMES, frames_before);
    soft_reset_pulse(CTRL_CORE_SRST, real'(k) * 3000.0, held);
    dropped = int'(held / FRAME_PERIOD);
    traffic_stop($sformatf("core_srst %0.1f us", held / 1000.0), dropped - 1, dropped + 2, 1, dropped + 2);
  end
  reg_expect(ADDRESS_IRQ_FLAGS, IRQ_UNDERRUN, IRQ_UNDERRUN | IRQ_WINDOW_ERROR, "IRQ_FLAGS after core soft resets");
  check(irq === 1'b1, "irq low after underruns");
  reg_write(ADDRESS_IRQ_FLAGS, IRQ_UNDERRUN);

  // core_srst held across frames: no frame is computed while it is held
  traffic_start();
  ctrl_set(CTRL_CORE_SRST);
  held_from = $realtime;
  reg_read(ADDRESS_FRAMES, frames_before);
  #(6.0 * FRAME_PERIOD);
  reg_expect(ADDRESS_FRAMES, frames_before, '1, "FRAMES while core_srst is held");
  ctrl_clear(CTRL_CORE_SRST);
  held = $realtime - held_from;
  dropped = int'(held / FRAME_PERIOD);
  traffic_stop($sformatf("core_srst held %0.1f us", held / 1000.0), dropped - 1, dropped + 2, 1, dropped + 2);

  // a march start during traffic is ignored
  traffic_start();
  reg_write(ADDRESS_MBIST_CTRL, 32'h1);
  reg_expect(ADDRESS_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS after a start during traffic");
  traffic_stop("march start refused", 0, 0, 0, 0);

  // all three together, then traffic again
  traffic_start();
  u_monitor.disarm();
  ctrl_set(CTRL_TDM_SRST | CTRL_CORE_SRST | CTRL_MCLK_SRST);
  traffic_stop("all soft resets set", 0, 1, 0, 1);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST);
  traffic_start();
  traffic_stop("after all soft resets", 0, 0, 0, 1);
  reg_write(ADDRESS_IRQ_FLAGS, IRQ_UNDERRUN);

  // rst_n at its minimum length from a random point of the traffic
  traffic_start();
  delay = real'($urandom_range(0, 20000));
  #(delay);
  note($sformatf("rst_n for 733 ns at a random point, %0.3f us into the traffic", delay / 1000.0));
  chip_reset(733.0);
  reg_expect(ADDRESS_CTRL, 32'h7, '1, "CTRL after rst_n");
  reg_expect(ADDRESS_RATIO, 32'h0080_0000, '1, "RATIO after rst_n");
  reg_expect(ADDRESS_FRAMES, 32'h0, '1, "FRAMES after rst_n");
  reg_expect(ADDRESS_UNDERRUNS, 32'h0, '1, "UNDERRUNS after rst_n");
  reg_expect(ADDRESS_WINDOW_ERRORS, 32'h0, '1, "WINDOW_ERRORS after rst_n");
  reg_expect(ADDRESS_LATENCY_MAX, 32'h0, '1, "LATENCY_MAX after rst_n");
  reg_expect(ADDRESS_LAST_POSITION, 32'h0, '1, "LAST_POSITION after rst_n");
  reg_expect(ADDRESS_IRQ_FLAGS, 32'h0, '1, "IRQ_FLAGS after rst_n");
  reg_expect(ADDRESS_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after rst_n");
  reg_expect(ADDRESS_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS after rst_n");
  check(elem_out === 32'h0, $sformatf("element outputs 0x%08h after rst_n", elem_out));
  check(irq === 1'b0 && lock === 1'b0, "irq or lock high after rst_n");

  // traffic again after rst_n
  reg_write(ADDRESS_RATIO, COUNTING_RATIO);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST);
  ctrl_set(CTRL_FIXED | CTRL_RS_EN);
  #(real'(HISTORY_FILL + 8) * 128.0 * 2.0 * u_source.half_period);
  frames_held = 0;
  underruns_held = 0;
  window_errors_held = 0;
  u_monitor.arm();
  ctrl_clear(CTRL_MCLK_SRST);
  #(16.0 * FRAME_PERIOD);
  traffic_stop("after rst_n", 0, 0, 0, 0);

  // rst_n at its minimum length at a random point of a march
  ctrl_set(CTRL_CORE_SRST);
  ctrl_clear(CTRL_RS_EN);
  reg_write(ADDRESS_MBIST_CTRL, 32'h1);
  delay = real'($urandom_range(500, 40000));
  #(delay);
  note($sformatf("rst_n for 733 ns %0.3f us into a march", delay / 1000.0));
  chip_reset(733.0);
  reg_expect(ADDRESS_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS after rst_n cut a march");
  reg_expect(ADDRESS_STATUS, 32'h0, STATUS_MBIST_BUSY | STATUS_MBIST_DONE | STATUS_MBIST_PASS,
             "STATUS after rst_n cut a march");
  reg_write(ADDRESS_MBIST_CTRL, 32'h1);
  #(50000.0);
  reg_expect(ADDRESS_MBIST_STATUS, 32'h6, 32'hFFFF, "march after rst_n cut the previous one");

  // rst_n at its minimum length with BCLK at 32 kHz, the clock that sets it
  frame_index_after_reset(offset);

  // window errors from a fixed ratio that outruns the input
  window_recovery(offset);
  window_errors_held_off(offset);
endtask

// rst_n of 733 ns at a random point of a 32 kHz frame. The TDM receiver is
// released in the middle of a frame, so index 0 is the frame after it.
task automatic frame_index_after_reset(output int offset);
  real tdm_frame;
  real delay;
  real landing;
  int first_frame;

  u_source.set_rate(32000.0);
  tdm_frame = 256.0 * u_source.half_period;
  wait_for_frames(u_source.frames_sent + 2);
  delay = real'($urandom_range(0, int'(tdm_frame)));
  #(delay);
  note($sformatf("rst_n for 733 ns, %0.3f us into a 32 kHz frame", delay / 1000.0));
  chip_reset(733.0);
  reg_expect(ADDRESS_CTRL, 32'h7, '1, "CTRL after rst_n at 32 kHz");
  reg_expect(ADDRESS_LAST_POSITION, 32'h0, '1, "LAST_POSITION after rst_n at 32 kHz");
  reg_write(ADDRESS_RATIO, COUNTING_RATIO);
  ctrl_set(CTRL_FIXED | CTRL_RS_EN);
  @(u_source.frames_sent);
  landing = $realtime + tdm_frame / 2.0;
  first_frame = u_source.frames_sent + 1;
  ctrl_write_at(landing, ctrl_shadow & ~(CTRL_TDM_SRST | CTRL_CORE_SRST));
  wait_for_frames(u_source.frames_sent + 3);

  // history filled at 192 kHz, then 32 kHz again
  u_source.set_rate(RATE_192K);
  wait_for_frames(u_source.frames_sent + HISTORY_FILL + 8);
  u_source.set_rate(32000.0);
  wait_for_frames(u_source.frames_sent + 2);
  measure_frame_offset(offset);
  check(offset == first_frame % 256,
        $sformatf("frame %0d of the source has index 0 after rst_n, expected frame %0d", offset, first_frame));
  reg_expect(ADDRESS_WINDOW_ERRORS, 32'h0, '1, "WINDOW_ERRORS after rst_n at 32 kHz");
endtask

// ============================================================================
// handshake
// ============================================================================

// CSN fall to the 40th rising SCLK edge of a write, where it is carried out
localparam real SPI_LANDING = 50.0 + 39.5 * SCLK_PERIOD;
localparam logic [31:0] COUNTING_STEP = COUNTING_RATIO >> 6;

localparam int CORE_STEPS = 300;
localparam int MCLK_STEPS = 64;
localparam int TDM_STEPS  = 128;
localparam int TDM_GROUP  = 8;

int requests_made;

task automatic ctrl_write_at(input real landing, input logic [31:0] value);
  if ($realtime > landing - SPI_LANDING) begin
    fail($sformatf("CTRL write meant for %0.3f us started late", landing / 1000.0));
  end else begin
    #(landing - SPI_LANDING - $realtime);
  end
  reg_write(ADDRESS_CTRL, value);
endtask

// Requests since the MCLK release and the whole start position, from
// LAST_POSITION at COUNTING_RATIO while the MCLK domain is held.
task automatic read_episode(output int requests, output logic [7:0] start_index);
  logic [31:0] position;
  logic [31:0] start;
  reg_read(ADDRESS_LAST_POSITION, position);
  requests = int'(position[16:0]) + 1;
  start = (position - 32'(requests - 1) * COUNTING_STEP) & 32'h03ff_ffff;
  check(start[17:0] == 0, $sformatf("LAST_POSITION 0x%07h is not %0d requests from a whole index", position,
                                    requests - 1));
  start_index = start[25:18];
  requests_made += requests;
endtask

// Source frame number less the chip's frame index, mod 256. The MCLK domain
// is released in the middle of a frame, so its first event is the next frame.
task automatic measure_frame_offset(output int offset);
  real tdm_frame;
  real landing;
  int event_frame;
  int requests;
  logic [7:0] start_index;

  tdm_frame = 256.0 * u_source.half_period;
  @(u_source.frames_sent);
  event_frame = u_source.frames_sent + 1;
  landing = $realtime + 1.5 * tdm_frame;
  ctrl_write_at(landing, ctrl_shadow & ~CTRL_MCLK_SRST);
  #(tdm_frame + 2.0 * FRAME_PERIOD);
  mclk_reset_on();
  read_episode(requests, start_index);
  offset = ((event_frame - int'(start_index) - 64) % 256 + 256) % 256;
endtask

task automatic check_counters(input string what, input logic [31:0] frames_start, input logic [31:0] underruns_start,
                              input logic [31:0] window_errors_start, input int requests);
  logic [31:0] frames;
  logic [31:0] underruns;
  logic [31:0] window_errors;
  read_counters(frames, underruns, window_errors);
  note($sformatf("%s: %0d requests, %0d frames, %0d underruns, %0d window errors", what, requests,
                 frames - frames_start, underruns - underruns_start, window_errors - window_errors_start));
  check(int'(frames - frames_start) == requests && underruns == underruns_start &&
        window_errors == window_errors_start,
        $sformatf("%s: %0d requests gave %0d frames, %0d underruns, %0d window errors", what, requests,
                  frames - frames_start, underruns - underruns_start, window_errors - window_errors_start));
endtask

// core_srst is held for three request periods less the 142-cycle frame
// latency, so exactly three requests lose their result wherever the pulse
// falls, give or take one at the edges of the jitter. Two of their underrun
// flags ride on requests that reach the core while it is held and are not
// taken, so each pulse counts one underrun. Steps are five request periods
// and one core cycle apart, so the release moves through one request period
// and the request toggle alternates between steps.
task automatic sweep_core_release();
  real origin;
  real landing;
  real hold;

  hold = 3.0 * FRAME_PERIOD - 142.0 * core_period;
  traffic_start();
  origin = $realtime + SPI_LANDING + 1000.0;
  for (int k = 0; k < CORE_STEPS; k++) begin
    landing = origin + real'(k) * (5.0 * FRAME_PERIOD + core_period + 0.05);
    ctrl_write_at(landing, ctrl_shadow | CTRL_CORE_SRST);
    ctrl_write_at(landing + hold, ctrl_shadow & ~CTRL_CORE_SRST);
  end
  traffic_stop($sformatf("core_srst sweep of %0d releases", CORE_STEPS), 3 * CORE_STEPS - 8, 3 * CORE_STEPS + 8,
               CORE_STEPS, CORE_STEPS);
endtask

// Each step releases the MCLK domain one MCLK cycle later, across the
// completion of a TDM frame, and sets mclk_srst again at a fixed time, which
// falls one MCLK cycle earlier in the request period each step. Every request
// made must give a frame, and the first event after each release is the next
// frame, or one completed within 500 ns of the release.
task automatic sweep_mclk_reset();
  logic [31:0] frames_start;
  logic [31:0] underruns_start;
  logic [31:0] window_errors_start;
  logic [7:0] start_index;
  real tdm_frame;
  real origin;
  real base;
  real landing;
  real completed_before;
  real completed_after;
  int offset;
  int requests;
  int event_frame;
  int difference;
  int late;
  int early;

  tdm_frame = 256.0 * u_source.half_period;
  read_counters(frames_start, underruns_start, window_errors_start);
  requests_made = 0;
  measure_frame_offset(offset);
  late = 0;
  early = 0;
  @(u_source.frames_sent);
  origin = $realtime + 2.0 * tdm_frame;
  for (int k = 0; k < MCLK_STEPS; k++) begin
    base = origin + real'(k) * 6.0 * tdm_frame;
    landing = base + real'(k - MCLK_STEPS / 2) * (MCLK_PERIOD + 0.6);
    ctrl_write_at(landing, ctrl_shadow & ~CTRL_MCLK_SRST);
    event_frame = u_source.frames_sent;
    completed_before = last_frame_time;
    if (last_frame_time > landing) begin
      event_frame--;
      completed_before = previous_frame_time;
    end
    completed_after = completed_before + tdm_frame;
    ctrl_write_at(base + 6.0 * FRAME_PERIOD, ctrl_shadow | CTRL_MCLK_SRST);
    read_episode(requests, start_index);
    difference = ((event_frame - int'(start_index) - 64 - offset) % 256 + 256 + 128) % 256 - 128;
    late += difference == 1;
    early += difference == -1;
    check(difference == 0 || (difference == 1 && landing - completed_before < 500.0) ||
          (difference == -1 && completed_after - landing < 500.0),
          $sformatf("MCLK release %0.0f ns after a frame: first event frame %0d off", landing - completed_before,
                    difference));
  end
  note($sformatf("%0d MCLK releases: %0d took the frame before, %0d the frame after", MCLK_STEPS, late, early));
  check_counters("mclk_srst sweep", frames_start, underruns_start, window_errors_start, requests_made);
endtask

// Each tdm_srst pulse is one TDM frame long and starts one BCLK cycle later
// in the frame than the one before. It loses the frames completed under it
// and the frame it cuts, two in all but the steps at the edges of the jitter.
task automatic sweep_tdm_reset();
  logic [31:0] frames_start;
  logic [31:0] underruns_start;
  logic [31:0] window_errors_start;
  real tdm_frame;
  real origin;
  real landing;
  int offset;
  int previous;
  int lost;
  int total;
  int k;

  tdm_frame = 256.0 * u_source.half_period;
  read_counters(frames_start, underruns_start, window_errors_start);
  requests_made = 0;
  measure_frame_offset(previous);
  total = 0;
  for (int g = 0; g < TDM_STEPS / TDM_GROUP; g++) begin
    @(u_source.frames_sent);
    origin = $realtime + tdm_frame;
    for (int j = 0; j < TDM_GROUP; j++) begin
      k = g * TDM_GROUP + j;
      landing = origin + real'(j) * 2.0 * tdm_frame + real'(k) * (2.0 * u_source.half_period + 0.31);
      ctrl_write_at(landing, ctrl_shadow | CTRL_TDM_SRST);
      ctrl_write_at(landing + tdm_frame, ctrl_shadow & ~CTRL_TDM_SRST);
    end
    measure_frame_offset(offset);
    lost = ((offset - previous) % 256 + 256) % 256;
    total += lost;
    check(lost >= TDM_GROUP && lost <= 3 * TDM_GROUP,
          $sformatf("tdm_srst steps %0d to %0d lost %0d frames", g * TDM_GROUP, g * TDM_GROUP + TDM_GROUP - 1, lost));
    previous = offset;
  end
  note($sformatf("%0d tdm_srst pulses lost %0d frames", TDM_STEPS, total));
  check(total >= 2 * TDM_STEPS - 6 && total <= 2 * TDM_STEPS + 6,
        $sformatf("%0d tdm_srst pulses lost %0d frames, expected %0d +- 6", TDM_STEPS, total, 2 * TDM_STEPS));
  check_counters("tdm_srst sweep", frames_start, underruns_start, window_errors_start, requests_made);
endtask

task automatic test_handshake();
  deadline_us = 12000.0;
  chip_reset(1000.0);
  reg_write(ADDRESS_RATIO, COUNTING_RATIO);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST);
  ctrl_set(CTRL_FIXED | CTRL_RS_EN);
  u_source.use_zero();
  u_source.set_rate(RATE_192K);
  u_source.start();
  wait_for_frames(HISTORY_FILL + 8);

  sweep_core_release();
  reg_expect(ADDRESS_IRQ_FLAGS, IRQ_UNDERRUN, IRQ_UNDERRUN | IRQ_WINDOW_ERROR, "IRQ_FLAGS after the core_srst sweep");
  reg_write(ADDRESS_IRQ_FLAGS, '1);
  sweep_mclk_reset();
  sweep_tdm_reset();
  reg_expect(ADDRESS_IRQ_FLAGS, 32'h0, IRQ_UNDERRUN | IRQ_WINDOW_ERROR, "IRQ_FLAGS after the MCLK and TDM sweeps");
endtask

// ============================================================================
// Tone measurement
// ============================================================================

// The input tone is 6 kHz, exactly 1024 element periods of 162.76 ns, so a
// single DFT bin over 1024 periods decimates the element levels to the
// tone's amplitude and phase. The phase is referred to period 0.
localparam int  TONE_PERIODS   = 1024;
localparam real TONE_FREQUENCY = 6000.0;
localparam real TONE_AMPLITUDE = 0.4;
localparam real PI             = 3.141592653589793;

real tone_expected;
real tone_tolerance;
real phase_tolerance;

task automatic load_tone_limits();
  read_info("tests/cases/bench_tone_info.hex");
  tone_expected = real'(info_words[0]) / 1.0e6;
  tone_tolerance = real'(info_words[1]) / 1.0e6;
  phase_tolerance = real'(info_words[2]) / 1.0e3;
endtask

task automatic measure_tone(input int first_period, input int channel, output real amplitude, output real phase);
  real in_phase;
  real quadrature;
  real value;
  real angle;
  in_phase = 0.0;
  quadrature = 0.0;
  for (int k = 0; k < TONE_PERIODS; k++) begin
    value = real'(u_monitor.level(first_period + k, channel) - 4) / 4.0;
    angle = 2.0 * PI * real'((first_period + k) % TONE_PERIODS) / real'(TONE_PERIODS);
    in_phase += value * $cos(angle);
    quadrature += value * $sin(angle);
  end
  amplitude = 2.0 * $sqrt(in_phase * in_phase + quadrature * quadrature) / real'(TONE_PERIODS);
  phase = $atan2(quadrature, in_phase) * 180.0 / PI;
endtask

// Two windows back to back: amplitude within the model's tolerance on every
// channel, and no phase drift between them.
int lock_edges;
int mute_edges;

always @(lock) begin
  lock_edges++;
end

always @(mute) begin
  mute_edges++;
end

task automatic check_tone(input string what);
  real amplitude;
  real first_phase;
  real second_phase;
  real drift;
  int first_period;
  int lock_start;
  int mute_start;
  logic [31:0] position;
  first_period = u_monitor.periods;
  lock_start = lock_edges;
  mute_start = mute_edges;
  while (u_monitor.periods < first_period + 2 * TONE_PERIODS + 1) begin
    reg_read(ADDRESS_LAST_POSITION, position);
    if ($test$plusargs("trace")) begin
      note($sformatf("position 0x%07h, %0d TDM frames", position, u_source.frames_sent));
    end
    #(10000.0);
  end
  check(lock_edges == lock_start && mute_edges == mute_start,
        $sformatf("%s: lock changed %0d times and mute %0d times during the tone windows", what,
                  lock_edges - lock_start, mute_edges - mute_start));
  for (int c = 0; c < 4; c++) begin
    measure_tone(first_period, c, amplitude, first_phase);
    check(amplitude > tone_expected - tone_tolerance && amplitude < tone_expected + tone_tolerance,
          $sformatf("%s: channel %0d tone amplitude %0.5f, model %0.5f +- %0.5f", what, c, amplitude, tone_expected,
                    tone_tolerance));
    measure_tone(first_period + TONE_PERIODS, c, amplitude, second_phase);
    drift = second_phase - first_phase;
    drift = drift > 180.0 ? drift - 360.0 : drift < -180.0 ? drift + 360.0 : drift;
    check(drift < phase_tolerance && drift > -phase_tolerance,
          $sformatf("%s: channel %0d tone phase moved %0.3f degrees in one window", what, c, drift));
    if (c == 0) begin
      note($sformatf("%s: tone amplitude %0.5f, phase drift %0.3f degrees", what, amplitude, drift));
    end
  end
endtask

// Lock is taken as settled when lock is high and WINDOW_ERRORS stands still
// over 200 us, polled every 50 us.
task automatic wait_for_lock(input string what, input real timeout, output bit locked);
  logic [31:0] history [4];
  logic [31:0] errors;
  real start;
  int polls;
  start = $realtime;
  locked = 1'b0;
  polls = 0;
  reg_read(ADDRESS_WINDOW_ERRORS, errors);
  foreach (history[i]) begin
    history[i] = errors;
  end
  while (!locked && $realtime - start < timeout) begin
    #(50000.0);
    reg_read(ADDRESS_WINDOW_ERRORS, errors);
    polls++;
    locked = polls >= 4 && lock === 1'b1 && mute === 1'b0 && errors == history[polls % 4];
    history[polls % 4] = errors;
  end
  check(locked, $sformatf("%s: no lock within %0.0f us", what, timeout / 1000.0));
  if (locked) begin
    note($sformatf("%s: locked %0.1f us after the change", what, ($realtime - start) / 1000.0));
  end
endtask

task automatic tracking_start(input real rate);
  reg_write(ADDRESS_IRQ_ENABLE, IRQ_WINDOW_ERROR | IRQ_LOCK_LOST);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST | CTRL_FIXED);
  ctrl_set(CTRL_RS_EN);
  u_source.use_tone(TONE_AMPLITUDE, TONE_FREQUENCY);
  u_source.set_rate(rate);
  u_source.start();
  #(20000.0);
  u_monitor.arm();
  ctrl_clear(CTRL_MCLK_SRST);
endtask

// ============================================================================
// rates
// ============================================================================

// Lag between the newest frame index and the read position, polled over a
// time. The source has sent every frame since rst_n, so its count gives the
// write index. Lock and WINDOW_ERRORS must stand still meanwhile.
int lag_low;
int lag_high;

task automatic watch_lag(input string what, input real duration);
  logic [31:0] position;
  logic [31:0] errors_start;
  logic [31:0] errors_end;
  real start;
  int sent;
  int lag;
  int lock_start;

  start = $realtime;
  lock_start = lock_edges;
  reg_read(ADDRESS_WINDOW_ERRORS, errors_start);
  while ($realtime - start < duration) begin
    sent = u_source.frames_sent;
    reg_read(ADDRESS_LAST_POSITION, position);
    lag = ((sent - 1 - int'(index_of(position))) % 256 + 256) % 256;
    lag_low = lag < lag_low ? lag : lag_low;
    lag_high = lag > lag_high ? lag : lag_high;
    check(lag >= 8 && lag <= 120, $sformatf("%s: lag %0d outside 8..120", what, lag));
  end
  reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
  check(errors_end == errors_start, $sformatf("%s: %0d window errors while locked", what, errors_end - errors_start));
  check(lock_edges == lock_start && lock === 1'b1 && mute === 1'b0,
        $sformatf("%s: lock changed %0d times, lock %b, mute %b", what, lock_edges - lock_start, lock, mute));
endtask

// Drift from ppm_from to ppm_to in 40 ppm steps, 50 us apart.
task automatic drift(input real nominal, input int ppm_from, input int ppm_to);
  int ppm;
  ppm = ppm_from;
  while (ppm != ppm_to) begin
    ppm += ppm_to > ppm ? 40 : -40;
    u_source.set_rate(nominal * (1.0 + real'(ppm) * 1.0e-6));
    watch_lag($sformatf("%0d ppm", ppm), 50000.0);
  end
endtask

// Tracking mode through steps of the BCLK period mid-stream, both ways
// between 48 and 44.1 kHz and between 192 and 32 kHz, with 200 ppm of drift
// either way at 192 kHz. A step may cost window errors until the tracker has
// reacquired, and none after that. The whole image is loaded with SCLK at
// 20 ns in this run only, to keep it within 2.6 ms.
task automatic test_rates();
  real rates[7] = '{48000.0, 44100.0, 48000.0, 96000.0, 192000.0, 32000.0, 192000.0};
  logic [31:0] errors_start;
  logic [31:0] errors_end;
  string what;
  real changed;
  real settled;
  bit locked;

  deadline_us = 40000.0;
  chip_reset(1000.0);
  load_tone_limits();
  u_spi.set_period(20.0);
  coef_load_image();
  u_spi.set_period(SCLK_PERIOD);
  changed = $realtime;
  tracking_start(rates[0]);
  foreach (rates[r]) begin
    what = $sformatf("%0.1f kHz", rates[r] / 1000.0);
    if (r > 0) begin
      u_source.set_rate(rates[r]);
      changed = $realtime;
    end
    wait_for_lock(what, 6000000.0, locked);
    if (!locked) begin
      continue;
    end

    // The taps reach back 64 to 191 frames, so the tone is measured once 192
    // frames at the new rate are in the history.
    settled = changed + 192.0e9 / rates[r];
    lag_low = 255;
    lag_high = 0;
    watch_lag(what, settled - $realtime > 100000.0 ? settled - $realtime : 100000.0);
    reg_read(ADDRESS_WINDOW_ERRORS, errors_start);
    check_tone(what);
    reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
    check(errors_end == errors_start, $sformatf("%s: %0d window errors while locked", what, errors_end - errors_start));
    check(lock === 1'b1, $sformatf("%s: lock dropped while the tone was measured", what));
    reg_expect(ADDRESS_STATUS, STATUS_LOCK, STATUS_LOCK, $sformatf("STATUS.lock at %s", what));

    // drift, lock held throughout
    if (r == 4) begin
      drift(rates[r], 0, 200);
      watch_lag("+200 ppm", 200000.0);
      drift(rates[r], 200, -200);
      watch_lag("-200 ppm", 200000.0);
      drift(rates[r], -200, 0);
    end
    note($sformatf("%s: lag %0d to %0d", what, lag_low, lag_high));
  end
endtask

// ============================================================================
// lockloss
// ============================================================================

// BCLK stops for 380 us at 192 kHz. The tracker's frame-event timeout of
// 2,047 MCLK cycles drops lock about 32 requests after the last frame, while
// the read position is still 48 samples behind the write index, so a stopped
// BCLK gives no window error and no request until the tracker reacquires.
localparam int EVENT_TIMEOUT = 2047;

task automatic test_lockloss();
  logic [31:0] errors_start;
  logic [31:0] errors_end;
  logic [31:0] flags;
  logic [31:0] position_frozen;
  logic [31:0] frames_frozen;
  logic [31:0] position;
  logic [31:0] frames;
  int mute_start;
  bit locked;
  bit seen;
  real stop_time;
  real silence;

  deadline_us = 10000.0;
  chip_reset(1000.0);
  load_tone_limits();
  u_spi.set_period(20.0);
  coef_load_image();
  u_spi.set_period(SCLK_PERIOD);
  tracking_start(RATE_192K);
  wait_for_lock("start", 3000000.0, locked);
  if (!locked) begin
    return;
  end
  check_tone("before the stop");
  reg_write(ADDRESS_IRQ_FLAGS, '1);
  check(irq === 1'b0, "irq high before the stop");
  reg_read(ADDRESS_WINDOW_ERRORS, errors_start);

  // lock falls one timeout after the last frame
  u_source.stop();
  stop_time = $realtime;
  note("BCLK stopped");
  mute_start = mute_edges;
  while (lock === 1'b1 && $realtime - stop_time < 200000.0) begin
    #(10.0);
  end
  silence = ($realtime - last_frame_time) / MCLK_PERIOD;
  check(lock === 1'b0, "lock still high 200 us after BCLK stopped");
  note($sformatf("lock fell %0.1f MCLK cycles after the last frame", silence));
  check(silence > real'(EVENT_TIMEOUT - 8) && silence < real'(EVENT_TIMEOUT + 16),
        $sformatf("lock fell %0.1f MCLK cycles after the last frame, timeout %0d", silence, EVENT_TIMEOUT));
  wait_for_irq(1'b1, 1000.0, seen);
  check(seen, "irq did not rise with lock_lost");
  #(1000.0);
  check(mute === 1'b1, "mute low 1 us after lock fell");

  // no request while BCLK is stopped
  #(20000.0);
  reg_read(ADDRESS_LAST_POSITION, position_frozen);
  reg_read(ADDRESS_FRAMES, frames_frozen);
  #(250000.0);
  reg_read(ADDRESS_LAST_POSITION, position);
  reg_read(ADDRESS_FRAMES, frames);
  check(position == position_frozen && frames == frames_frozen,
        $sformatf("requests while BCLK is stopped: LAST_POSITION 0x%07h to 0x%07h, FRAMES %0d to %0d",
                  position_frozen, position, frames_frozen, frames));
  reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
  reg_read(ADDRESS_IRQ_FLAGS, flags);
  note($sformatf("%0d window errors, IRQ_FLAGS 0x%0h, mute changed %0d times", errors_end - errors_start, flags,
                 mute_edges - mute_start));
  check(errors_end == errors_start, $sformatf("%0d window errors while BCLK was stopped",
                                              errors_end - errors_start));
  check((flags & (IRQ_WINDOW_ERROR | IRQ_LOCK_LOST)) == IRQ_LOCK_LOST,
        $sformatf("IRQ_FLAGS 0x%0h while BCLK was stopped, lock_lost alone expected", flags));
  check(irq === 1'b1 && mute === 1'b1 && lock === 1'b0 && mute_edges - mute_start == 1,
        $sformatf("irq %b, mute %b (%0d changes), lock %b while BCLK is stopped", irq, mute,
                  mute_edges - mute_start, lock));

  u_source.start();
  note("BCLK restarted");
  wait_for_lock("restart", 3000000.0, locked);
  reg_write(ADDRESS_IRQ_FLAGS, '1);
  check_tone("after the restart");
  reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
  check(errors_end == errors_start, $sformatf("%0d window errors from the stop to the tone after the restart",
                                              errors_end - errors_start));
  check(irq === 1'b0 && mute === 1'b0 && lock === 1'b1, "irq, mute or lock wrong after the lock returned");

  // mute_force acts at any time, within three MCLK cycles
  ctrl_set(CTRL_MUTE_FORCE);
  #(3.0 * MCLK_PERIOD + 50.0);
  check(mute === 1'b1, "mute low three MCLK cycles after mute_force was set");
  #(20000.0);
  check(u_monitor.level(u_monitor.periods - 1, 0) >= 3 && u_monitor.level(u_monitor.periods - 1, 0) <= 5,
        "channel 0 not idle around level 4 under mute_force");
  ctrl_clear(CTRL_MUTE_FORCE);
  #(3.0 * MCLK_PERIOD + 50.0);
  check(mute === 1'b0, "mute high three MCLK cycles after mute_force was cleared");
endtask

// ============================================================================
// Window errors
// ============================================================================

localparam int  WINDOW_STEPS  = 320;
localparam real WINDOW_SETTLE = 100000.0;

// Source frames sent 1 us after lock last rose, with the frame whose event set it
int frames_at_lock;

always @(posedge lock) begin
  #(1000.0);
  frames_at_lock = u_source.frames_sent;
end

function automatic int chip_lag(input logic [31:0] position, input int offset);
  return ((u_source.frames_sent - 1 - offset - int'(index_of(position))) % 256 + 256) % 256;
endfunction

// One window error: the core counts and flags it, the MCLK side mutes and
// drops lock, and at the next frame event the read position is back at the
// newest index - 64. offset is the source frame number of chip index 0.
// With enable set, the episode starts by setting rs_en.
task automatic window_episode(input string what, input int offset, input bit enable, input real timeout);
  logic [31:0] errors_start;
  logic [31:0] errors_end;
  logic [31:0] flags;
  logic [31:0] position;
  logic [31:0] start;
  int lock_start;
  int mute_start;
  int requests;
  int expected;
  bit seen;

  reg_read(ADDRESS_WINDOW_ERRORS, errors_start);
  lock_start = lock_edges;
  mute_start = mute_edges;
  if (enable) begin
    ctrl_set(CTRL_RS_EN);
  end
  wait_for_irq(1'b1, timeout, seen);
  check(seen, $sformatf("%s: no window error within %0.0f us", what, timeout / 1000.0));
  if (!seen) begin
    return;
  end

  #(WINDOW_SETTLE);
  reg_read(ADDRESS_LAST_POSITION, position);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
  reg_read(ADDRESS_IRQ_FLAGS, flags);
  requests = int'(position[16:0]);
  start = (position - 32'(requests) * COUNTING_STEP) & 32'h03ff_ffff;
  expected = ((frames_at_lock - 1 - offset - 64) % 256 + 256) % 256;
  note($sformatf("%s: %0d window errors, lock changed %0d times, mute %0d, then index %0d after %0d requests", what,
                 errors_end - errors_start, lock_edges - lock_start, mute_edges - mute_start, start[25:18],
                 requests));
  check(errors_end - errors_start >= 1 && errors_end - errors_start <= 2,
        $sformatf("%s: WINDOW_ERRORS grew by %0d", what, errors_end - errors_start));
  check((flags & (IRQ_WINDOW_ERROR | IRQ_LOCK_LOST)) == (IRQ_WINDOW_ERROR | IRQ_LOCK_LOST),
        $sformatf("%s: IRQ_FLAGS 0x%0h, window_error and lock_lost expected", what, flags));
  check(lock_edges - lock_start >= 2 && mute_edges - mute_start >= 2,
        $sformatf("%s: lock changed %0d times and mute %0d times, a fall and a rise of each expected", what,
                  lock_edges - lock_start, mute_edges - mute_start));
  check(lock === 1'b1 && mute === 1'b0, $sformatf("%s: lock %b, mute %b after the realignment", what, lock, mute));
  check(start[17:0] == 0 && int'(start[25:18]) == expected,
        $sformatf("%s: LAST_POSITION 0x%07h is %0d requests from 0x%07h, expected index %0d whole", what, position,
                  requests, start, expected));
  reg_write(ADDRESS_IRQ_FLAGS, '1);
endtask

// With BCLK at 32 kHz and the fixed ratio of 192 kHz the read position gains
// 0.42 samples a request on the write index, so the lag leaves the window
// 137 requests after the alignment.
task automatic window_recovery(input int offset);
  real start;

  reg_write(ADDRESS_IRQ_ENABLE, IRQ_WINDOW_ERROR);
  reg_write(ADDRESS_IRQ_FLAGS, '1);
  u_monitor.arm();
  ctrl_clear(CTRL_MCLK_SRST);
  start = $realtime;
  while (lock !== 1'b1 && $realtime - start < 100000.0) begin
    #(100.0);
  end
  check(lock === 1'b1, "no lock within 100 us of the MCLK release at 32 kHz");
  window_episode("window error at 32 kHz", offset, 1'b0, 600000.0);
endtask

// With rs_en = 0 the lag drifts down through 0 to above the window, and BCLK
// then returns to 192 kHz to hold it there. The window error found at the end
// thus rests on the upper bound, and those at 32 kHz on the lower one.
// Answers without rs_en carry no window error. A
// CTRL write that sets core_srst and rs_en together is swept over a request
// period in core-cycle steps, so one lands on a window check. None may count
// or flag a window error, and lock and mute hold. Setting rs_en then gives
// one window error and a realigned position.
task automatic window_errors_held_off(input int offset);
  logic [31:0] errors_start;
  logic [31:0] errors_end;
  logic [31:0] flags;
  logic [31:0] position;
  int lock_start;
  int mute_start;
  int first_period;
  int level_low;
  int level_high;
  int lag;
  real origin;
  real start;

  ctrl_clear(CTRL_RS_EN);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_start);
  lock_start = lock_edges;
  mute_start = mute_edges;
  lag = 64;
  start = $realtime;
  while ((lag < 200 || lag > 250) && $realtime - start < 600000.0) begin
    reg_read(ADDRESS_LAST_POSITION, position);
    lag = chip_lag(position, offset);
  end
  check(lag >= 200 && lag <= 250, $sformatf("lag %0d, did not drift out of the window with rs_en = 0", lag));
  u_source.set_rate(RATE_192K);
  first_period = u_monitor.periods;

  // One CTRL write sets both bits and the next clears both. SCLK runs at
  // 20 ns here so that a step fits in one request period.
  u_spi.set_period(20.0);
  origin = $realtime + 1000.0;
  for (int k = 0; k < WINDOW_STEPS; k++) begin
    #(origin + real'(k) * (FRAME_PERIOD + core_period + 0.05) - $realtime);
    ctrl_set(CTRL_CORE_SRST | CTRL_RS_EN);
    ctrl_clear(CTRL_CORE_SRST | CTRL_RS_EN);
  end
  u_spi.set_period(SCLK_PERIOD);

  // the last steps held the core through every request
  #(3.0 * FRAME_PERIOD);
  reg_read(ADDRESS_LAST_POSITION, position);
  lag = chip_lag(position, offset);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
  reg_read(ADDRESS_IRQ_FLAGS, flags);
  level_low = 8;
  level_high = 0;
  for (int q = first_period; q < u_monitor.periods; q++) begin
    for (int c = 0; c < 4; c++) begin
      level_low = u_monitor.level(q, c) < level_low ? u_monitor.level(q, c) : level_low;
      level_high = u_monitor.level(q, c) > level_high ? u_monitor.level(q, c) : level_high;
    end
  end
  note($sformatf("%0d core_srst and rs_en steps at lag %0d: %0d window errors, IRQ_FLAGS 0x%0h, levels %0d to %0d",
                 WINDOW_STEPS, lag, errors_end - errors_start, flags, level_low, level_high));
  check(lag < 8 || lag > 120, $sformatf("lag %0d inside the window after the sweep", lag));
  check(errors_end == errors_start, $sformatf("%0d window errors with rs_en = 0 or under core_srst",
                                              errors_end - errors_start));
  check((flags & (IRQ_WINDOW_ERROR | IRQ_LOCK_LOST)) == 0 && irq === 1'b0,
        $sformatf("IRQ_FLAGS 0x%0h, irq %b with rs_en = 0 or under core_srst", flags, irq));
  check(lock_edges == lock_start && mute_edges == mute_start && lock === 1'b1 && mute === 1'b0,
        $sformatf("lock changed %0d times and mute %0d times with rs_en = 0", lock_edges - lock_start,
                  mute_edges - mute_start));
  check(level_low >= 3 && level_high <= 5, $sformatf("element levels %0d to %0d on zero samples", level_low,
                                                     level_high));

  window_episode("rs_en set outside the window", offset, 1'b1, 20000.0);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_start);
  #(50000.0);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
  check(errors_end == errors_start && lock === 1'b1,
        $sformatf("%0d window errors after the realignment, lock %b", errors_end - errors_start, lock));
endtask

// ============================================================================
// window
// ============================================================================

// The history SRAMs keep their words through rst_n, so a loud tone written
// before it stands in for the random contents of a power-up. Zero input
// after that must leave every element period at the idle levels 3 to 5.
localparam real STALE_AMPLITUDE = 0.9;
localparam real STOP_LENGTH     = 1700000.0;
localparam real WRAP_DELAY      = 1150000.0;

// Element periods from first on with any channel outside the idle levels
function automatic int loud_periods(input int first);
  int count;
  bit loud;
  count = 0;
  for (int q = first; q < u_monitor.periods; q++) begin
    loud = 1'b0;
    for (int c = 0; c < 4; c++) begin
      loud |= u_monitor.level(q, c) < 3 || u_monitor.level(q, c) > 5;
    end
    count += int'(loud);
  end
  return count;
endfunction

task automatic wait_for_lock_level(input logic level, input real timeout, output real waited);
  real start;
  start = $realtime;
  while (lock !== level && $realtime - start < timeout) begin
    #(10.0);
  end
  waited = $realtime - start;
endtask

// Fixed ratio 0.5 at 192 kHz, so the read position gains half a sample on
// the frozen write index at every request. The tracker must stop the
// requests one event timeout after the last frame, long before the lag can
// wrap round the 256 words into the window again (about 400 requests).
task automatic stop_with_resampler_on();
  logic [31:0] errors_start;
  logic [31:0] errors_end;
  logic [31:0] flags;
  logic [31:0] position_frozen;
  logic [31:0] frames_frozen;
  logic [31:0] position;
  logic [31:0] frames;
  real stop_time;
  real waited;
  real silence;
  int first_period;
  int loud;

  reg_write(ADDRESS_IRQ_FLAGS, '1);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_start);
  u_source.stop();
  stop_time = $realtime;
  wait_for_lock_level(1'b0, 1000000.0, waited);
  silence = ($realtime - last_frame_time) / MCLK_PERIOD;
  note($sformatf("rs_en = 1: lock fell %0.1f MCLK cycles after the last frame", silence));
  check(silence > real'(EVENT_TIMEOUT - 8) && silence < real'(EVENT_TIMEOUT + 16),
        $sformatf("fixed ratio: lock fell %0.1f MCLK cycles after the last frame, timeout %0d", silence,
                  EVENT_TIMEOUT));

  #(20000.0);
  first_period = u_monitor.periods;
  reg_read(ADDRESS_LAST_POSITION, position_frozen);
  reg_read(ADDRESS_FRAMES, frames_frozen);
  #(stop_time + STOP_LENGTH - $realtime);
  reg_read(ADDRESS_LAST_POSITION, position);
  reg_read(ADDRESS_FRAMES, frames);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
  reg_read(ADDRESS_IRQ_FLAGS, flags);
  loud = loud_periods(first_period);
  note($sformatf("rs_en = 1: %0.0f us stopped, %0d window errors, IRQ_FLAGS 0x%0h, %0d loud periods of %0d",
                 STOP_LENGTH / 1000.0, errors_end - errors_start, flags, loud, u_monitor.periods - first_period));
  check(position == position_frozen && frames == frames_frozen,
        $sformatf("rs_en = 1: requests while BCLK is stopped, LAST_POSITION 0x%07h to 0x%07h, FRAMES %0d to %0d",
                  position_frozen, position, frames_frozen, frames));
  check(errors_end == errors_start, $sformatf("rs_en = 1: %0d window errors while BCLK was stopped",
                                              errors_end - errors_start));
  check((flags & (IRQ_WINDOW_ERROR | IRQ_LOCK_LOST)) == IRQ_LOCK_LOST,
        $sformatf("rs_en = 1: IRQ_FLAGS 0x%0h while BCLK was stopped, lock_lost alone expected", flags));
  check(loud == 0, $sformatf("rs_en = 1: %0d element periods off idle while BCLK was stopped", loud));
  check(mute === 1'b1 && lock === 1'b0, $sformatf("rs_en = 1: mute %b, lock %b while BCLK is stopped", mute, lock));
endtask

// With rs_en = 0 no request can give a window error, so only the tracker
// can stop the position. rs_en is set again once the old position would
// have wrapped back into the window, where the history still holds the tone.
task automatic stop_with_resampler_off();
  logic [31:0] errors_start;
  logic [31:0] errors_end;
  logic [31:0] frames_start;
  logic [31:0] frames;
  logic [31:0] flags;
  real stop_time;
  int first_period;
  int loud;

  ctrl_clear(CTRL_RS_EN);
  #(20.0 * FRAME_PERIOD);
  reg_write(ADDRESS_IRQ_FLAGS, '1);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_start);
  u_source.stop();
  stop_time = $realtime;
  #(stop_time + WRAP_DELAY - $realtime);
  reg_read(ADDRESS_FRAMES, frames_start);
  first_period = u_monitor.periods;
  ctrl_set(CTRL_RS_EN);
  #(400000.0);
  reg_read(ADDRESS_FRAMES, frames);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
  reg_read(ADDRESS_IRQ_FLAGS, flags);
  loud = loud_periods(first_period);
  note($sformatf("rs_en set %0.0f us after the stop: %0d frames, %0d window errors, IRQ_FLAGS 0x%0h, %0d loud periods",
                 WRAP_DELAY / 1000.0, frames - frames_start, errors_end - errors_start, flags, loud));
  check(loud == 0, $sformatf("rs_en set while BCLK is stopped: %0d element periods off idle", loud));
  check(frames == frames_start, $sformatf("rs_en set while BCLK is stopped: %0d frames computed",
                                          frames - frames_start));
  check(errors_end == errors_start, $sformatf("rs_en set while BCLK is stopped: %0d window errors",
                                              errors_end - errors_start));
  check((flags & (IRQ_WINDOW_ERROR | IRQ_LOCK_LOST)) == IRQ_LOCK_LOST,
        $sformatf("rs_en set while BCLK is stopped: IRQ_FLAGS 0x%0h, lock_lost alone expected", flags));
  check(mute === 1'b1 && lock === 1'b0, $sformatf("rs_en set while BCLK is stopped: mute %b, lock %b", mute, lock));
endtask

task automatic restart_input(input string what);
  logic [31:0] errors_start;
  logic [31:0] errors_end;
  real waited;

  reg_read(ADDRESS_WINDOW_ERRORS, errors_start);
  u_source.start();
  wait_for_lock_level(1'b1, 100000.0, waited);
  check(lock === 1'b1, $sformatf("%s: no lock within 100 us of the restart", what));
  #(30.0 * FRAME_PERIOD);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
  check(errors_end == errors_start && mute === 1'b0 && lock === 1'b1,
        $sformatf("%s: %0d window errors, mute %b, lock %b after the restart", what, errors_end - errors_start,
                  mute, lock));
endtask

// Requests whose taps reach words not written since rst_n are window errors,
// so the stale tone never reaches the elements. Once the history holds
// HISTORY_FILL frames the errors stop and the tracker stays aligned.
task automatic stale_history_after_reset();
  logic [31:0] errors_filled;
  logic [31:0] errors_end;
  logic [31:0] flags;
  int release_frame;
  int first_period;
  int loud;

  chip_reset(1000.0);
  u_source.use_zero();
  reg_write(ADDRESS_RATIO, 32'h0080_0000);
  reg_write(ADDRESS_EDGE_SLOPE, 32'(edge_slope_word[0]));
  reg_write(ADDRESS_IRQ_ENABLE, IRQ_WINDOW_ERROR);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST);
  ctrl_set(CTRL_FIXED | CTRL_RS_EN);
  release_frame = u_source.frames_sent + 8;
  wait_for_frames(release_frame);
  u_monitor.arm();
  ctrl_clear(CTRL_MCLK_SRST);
  first_period = u_monitor.periods;

  wait_for_frames(release_frame + HISTORY_FILL + 8);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_filled);
  reg_read(ADDRESS_IRQ_FLAGS, flags);
  #(100000.0);
  reg_read(ADDRESS_WINDOW_ERRORS, errors_end);
  loud = loud_periods(first_period);
  note($sformatf("stale history: %0d window errors while it filled, %0d after, %0d loud periods of %0d",
                 errors_filled, errors_end - errors_filled, loud, u_monitor.periods - first_period));
  check(loud == 0, $sformatf("stale history: %0d element periods off idle on zero input", loud));
  check(errors_filled > 0 && (flags & IRQ_WINDOW_ERROR) != 0,
        $sformatf("stale history: WINDOW_ERRORS %0d, IRQ_FLAGS 0x%0h before the history filled", errors_filled,
                  flags));
  check(errors_end == errors_filled && lock === 1'b1 && mute === 1'b0,
        $sformatf("stale history: %0d window errors after the history filled, lock %b, mute %b",
                  errors_end - errors_filled, lock, mute));
endtask

task automatic test_window();
  deadline_us = 12000.0;
  chip_reset(1000.0);
  u_spi.set_period(20.0);
  read_info("tests/cases/bench_fixed_coef_info.hex");
  coef_load_subset("tests/cases/bench_fixed_coef.hex", int'(info_words[0]));
  u_spi.set_period(SCLK_PERIOD);
  reg_write(ADDRESS_RATIO, 32'h0080_0000);
  reg_write(ADDRESS_IRQ_ENABLE, IRQ_WINDOW_ERROR | IRQ_LOCK_LOST);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST);
  ctrl_set(CTRL_FIXED | CTRL_RS_EN);
  u_source.use_tone(STALE_AMPLITUDE, TONE_FREQUENCY);
  u_source.set_rate(RATE_192K);
  u_source.start();
  wait_for_frames(HISTORY_FILL + 16);
  u_monitor.arm();
  ctrl_clear(CTRL_MCLK_SRST);
  #(30.0 * FRAME_PERIOD);
  check(lock === 1'b1 && mute === 1'b0, $sformatf("tone at a fixed ratio: lock %b, mute %b", lock, mute));

  stop_with_resampler_on();
  restart_input("after the stop with rs_en = 1");
  stop_with_resampler_off();
  restart_input("after the stop with rs_en = 0");
  stale_history_after_reset();
endtask

// ============================================================================
// concurrent
// ============================================================================

// SPI timing at the interface limits. CSN rises 50 ns after the last rising
// SCLK edge, stays high 100 ns and falls 50 ns before the next first edge.
task automatic spi_shortest_gaps(input bit enable);
  u_spi.csn_lead = enable ? 0.0 : 50.0;
  u_spi.csn_lag = enable ? 0.0 : 50.0;
  u_spi.set_gap(100.0);
endtask

// SCLK edge 40 of a write, and edge 8 of a read that follows at the
// shortest gaps, after the write starts.
localparam real WRITE_EDGE_40 = 39.5 * SCLK_PERIOD;
localparam real READ_EDGE_8   = 900.0;

// Core clock edges, to predict where a landing falls in a frame
real core_edge_time   = 0.0;
real core_edge_period = 8.695;

always @(posedge core_clk) begin
  if (core_edge_time > 0.0) begin
    core_edge_period = $realtime - core_edge_time;
  end
  core_edge_time = $realtime;
end

// Index of the n-th core edge strictly after time t, counted from the last
// edge seen
function automatic int core_edge_after(input real t, input int n);
  return int'($floor((t - core_edge_time) / core_edge_period)) + n;
endfunction

// The first element word after the MCLK release leaves at the edge that ends
// frame cycle 0, so request n leaves 63 + 64 n MCLK cycles later.
real element_start = -1.0;
bit  element_watch = 1'b0;

always @(elem_out) begin
  if (element_watch && element_start < 0.0 && elem_out !== 32'h0) begin
    element_start = $realtime;
  end
end

function automatic real request_time(input int n);
  return element_start + real'(63 + 64 * n) * MCLK_PERIOD;
endfunction

function automatic int request_after(input real t);
  return int'($ceil(((t - element_start) / MCLK_PERIOD - 63.0) / 64.0));
endfunction

logic [31:0] probe_words [4] = '{32'h1234_5A5A, 32'hFEDC_A5A5, 32'h8000_0FFF, 32'h7FFF_F000};
localparam logic [31:0] PROBE_ENTRY = 32'h100;

// Writes to read-only and unlisted addresses change nothing, and every
// writable register keeps exactly its listed bits.
task automatic register_map_writes();
  logic [6:0]  read_only [9] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_FRAMES, ADDRESS_UNDERRUNS,
                                  ADDRESS_WINDOW_ERRORS, ADDRESS_LAST_POSITION, ADDRESS_MBIST_STATUS,
                                  7'h0F, 7'h7F};
  logic [31:0] read_only_value [9] = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  logic [6:0]  writable [5] = '{ADDRESS_RATIO, ADDRESS_LOOP, ADDRESS_EDGE_SLOPE, ADDRESS_COEF_ADDR,
                                ADDRESS_IRQ_ENABLE};
  logic [31:0] writable_mask [5] = '{32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_0FFF, 32'h0000_0FFF, 32'h0000_000F};
  logic [31:0] writable_reset [5] = '{32'h0080_0000, 32'h0000_20C8, 32'h0, 32'h0, 32'h0};

  foreach (read_only[r]) begin
    reg_write(read_only[r], '1);
    reg_expect(read_only[r], read_only_value[r], '1, $sformatf("address 0x%02h after a write of ones", read_only[r]));
  end
  reg_write(ADDRESS_MBIST_CTRL, 32'hFFFF_FFFE);
  reg_expect(ADDRESS_MBIST_CTRL, 32'h0, '1, "MBIST_CTRL, write-only");
  reg_expect(ADDRESS_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS after a write of 0 to the start bit");
  foreach (writable[r]) begin
    reg_write(writable[r], '1);
    reg_expect(writable[r], writable_mask[r], '1, $sformatf("address 0x%02h after a write of ones", writable[r]));
    reg_write(writable[r], writable_reset[r]);
  end
  reg_write(ADDRESS_CTRL, '1);
  reg_expect(ADDRESS_CTRL, 32'h3F, '1, "CTRL after a write of ones");
  reg_write(ADDRESS_CTRL, CTRL_TDM_SRST | CTRL_CORE_SRST | CTRL_MCLK_SRST);
endtask

// A coefficient load while frames are computed. COEF_ADDR is taken,
// COEF_DATA writes are dropped, reads return 0 and COEF_ADDR stays, and the
// frames run on.
task automatic coefficient_load_in_traffic();
  logic [31:0] words[];
  logic [31:0] frames_start;
  logic [31:0] frames;
  logic [31:0] underruns;
  logic [31:0] window_errors;
  real start;
  real elapsed;

  start = $realtime;
  reg_read(ADDRESS_FRAMES, frames_start);
  reg_write(ADDRESS_COEF_ADDR, PROBE_ENTRY);
  reg_expect(ADDRESS_COEF_ADDR, PROBE_ENTRY, '1, "COEF_ADDR written during frames");
  words = new[4];
  foreach (words[i]) begin
    words[i] = ~probe_words[i];
  end
  u_spi.write_stream(ADDRESS_COEF_DATA, words, 4);
  reg_expect(ADDRESS_COEF_ADDR, PROBE_ENTRY, '1, "COEF_ADDR after COEF_DATA writes during frames");
  u_spi.read_stream(ADDRESS_COEF_DATA, words, 2);
  check(words[0] === 32'h0 && words[1] === 32'h0,
        $sformatf("COEF_DATA read during frames: 0x%08h 0x%08h", words[0], words[1]));
  reg_expect(ADDRESS_COEF_ADDR, PROBE_ENTRY, '1, "COEF_ADDR after COEF_DATA reads during frames");
  elapsed = $realtime - start;
  read_counters(frames, underruns, window_errors);
  note($sformatf("coefficient load in traffic: %0d frames in %0.1f us", frames - frames_start, elapsed / 1000.0));
  check(int'(frames - frames_start) >= int'(elapsed / FRAME_PERIOD) - 2,
        $sformatf("%0d frames in %0.1f us of COEF_DATA traffic", frames - frames_start, elapsed / 1000.0));
  check(underruns == 0 && window_errors == 0,
        $sformatf("UNDERRUNS %0d, WINDOW_ERRORS %0d during a coefficient load", underruns, window_errors));
endtask

// FRAMES and LAST_POSITION read in streams while they count. Every group
// gives a whole value, one or two frames on from the group before.
task automatic counters_read_while_counting();
  logic [31:0] frames[];
  logic [31:0] positions[];
  logic [31:0] step;
  int bad;

  u_spi.read_stream(ADDRESS_FRAMES, frames, 6);
  u_spi.read_stream(ADDRESS_LAST_POSITION, positions, 6);
  bad = 0;
  for (int g = 1; g < 6; g++) begin
    bad += !(frames[g] - frames[g - 1] inside {32'd1, 32'd2});
    step = (positions[g] - positions[g - 1]) & 32'h03FF_FFFF;
    bad += !(step inside {32'h2_0000, 32'h4_0000});
  end
  note($sformatf("FRAMES %0d to %0d, LAST_POSITION 0x%07h to 0x%07h in read streams", frames[0], frames[5],
                 positions[0], positions[5]));
  check(bad == 0, $sformatf("%0d read groups of FRAMES or LAST_POSITION off the count", bad));
endtask

// rs_en is cleared at points swept through the start of a frame, and
// COEF_DATA is read at the shortest gaps after it. A read that reaches the
// core while the last frame still reads the coefficient SRAMs waits for it,
// and every read must return the entry and advance COEF_ADDR.
localparam int   WAIT_STEPS  = 26;
localparam real  WAIT_FIRST  = -20.0;
localparam real  WAIT_STEP   = 11.0;

task automatic coefficient_read_after_frame();
  logic [31:0] data;
  logic [31:0] frames_start;
  logic [31:0] underruns;
  logic [31:0] window_errors;
  logic [31:0] frames;
  real landing;
  int entry;
  int request;
  int check_edge;
  int clear_edge;
  int read_edge;
  int waited;
  int missed;

  reg_read(ADDRESS_FRAMES, frames_start);
  waited = 0;
  missed = 0;
  spi_shortest_gaps(1'b1);
  for (int k = 0; k < WAIT_STEPS; k++) begin
    entry = k % 4;
    ctrl_set(CTRL_RS_EN);
    reg_write(ADDRESS_COEF_ADDR, PROBE_ENTRY + 32'(entry));
    request = request_after($realtime + WRITE_EDGE_40 + 200.0);
    landing = request_time(request) + WAIT_FIRST + real'(k) * WAIT_STEP;
    #(landing - WRITE_EDGE_40 - $realtime);

    // The frame ran if rs_en changed after its window check, two core edges
    // after the request synchronizer, and the read waited if it reached the
    // engine before the last tap.
    check_edge = core_edge_after(request_time(request), 2) + 1;
    clear_edge = core_edge_after(landing, 3);
    read_edge = core_edge_after(landing + READ_EDGE_8, 2);
    waited += clear_edge > check_edge && read_edge + 2 < check_edge + 129;
    missed += clear_edge <= check_edge;

    reg_write(ADDRESS_CTRL, ctrl_shadow & ~CTRL_RS_EN);
    reg_read(ADDRESS_COEF_DATA, data);
    check(data === probe_words[entry], $sformatf("COEF_DATA read %0.1f ns after request %0d: 0x%08h, expected 0x%08h",
                                                 landing - request_time(request), request, data, probe_words[entry]));
    reg_expect(ADDRESS_COEF_ADDR, PROBE_ENTRY + 32'(entry + 1), '1, "COEF_ADDR after a read that met a frame");
  end
  spi_shortest_gaps(1'b0);
  read_counters(frames, underruns, window_errors);
  note($sformatf("%0d rs_en clears at the start of a frame: %0d reads waited for the frame, %0d clears came before it",
                 WAIT_STEPS, waited, missed));
  check(waited >= 4, $sformatf("only %0d COEF_DATA reads met a frame", waited));
  check(underruns == 0 && window_errors == 0,
        $sformatf("UNDERRUNS %0d, WINDOW_ERRORS %0d while rs_en was switched", underruns, window_errors));
endtask

// Each soft reset is set by a CTRL write that a read stream follows at the
// shortest gaps, so the reset reaches the MCLK and BCLK domains while the
// read is in progress. The reads and the registers are not touched.
task automatic soft_reset_during_reads();
  logic [31:0] resets [3] = '{CTRL_TDM_SRST, CTRL_CORE_SRST, CTRL_MCLK_SRST};
  logic [31:0] words[];
  logic [31:0] flags;
  logic [31:0] expected;

  spi_shortest_gaps(1'b1);
  foreach (resets[r]) begin
    if (resets[r] == CTRL_MCLK_SRST) begin
      u_monitor.disarm();
    end
    ctrl_set(resets[r]);
    u_spi.read_stream(ADDRESS_CTRL, words, 3);
    foreach (words[g]) begin
      check(words[g] === ctrl_shadow, $sformatf("CTRL read group %0d as 0x%08h is set: 0x%08h", g, resets[r],
                                                words[g]));
    end
    expected = resets[r] == CTRL_MCLK_SRST ? 32'h0 : STATUS_LOCK;
    u_spi.read_stream(ADDRESS_STATUS, words, 2);
    check(words[1] === expected, $sformatf("STATUS 0x%08h after CTRL 0x%08h was set", words[1], resets[r]));
    u_spi.read_stream(ADDRESS_RATIO, words, 2);
    check(words[0] === 32'h0080_0000 && words[1] === 32'h0080_0000,
          $sformatf("RATIO read as 0x%08h is set: 0x%08h 0x%08h", resets[r], words[0], words[1]));
    if (resets[r] == CTRL_MCLK_SRST) begin
      u_monitor.arm();
    end
    ctrl_clear(resets[r]);
    u_spi.read_stream(ADDRESS_CTRL, words, 2);
    check(words[0] === ctrl_shadow && words[1] === ctrl_shadow,
          $sformatf("CTRL read as 0x%08h is cleared: 0x%08h 0x%08h", resets[r], words[0], words[1]));
  end
  spi_shortest_gaps(1'b0);

  // lock falls under mclk_srst, which sets lock_lost, and returns at the
  // first frame event after the release
  #(4.0 * FRAME_PERIOD);
  reg_read(ADDRESS_IRQ_FLAGS, flags);
  check((flags & IRQ_LOCK_LOST) != 0, $sformatf("IRQ_FLAGS 0x%0h, lock_lost expected after mclk_srst", flags));
  check(lock === 1'b1, "lock low after the MCLK soft reset ended");
  reg_write(ADDRESS_IRQ_FLAGS, '1);
endtask

// A march started while TDM frames and requests arrive, with the core held.
// COEF_DATA accesses during it are dropped, the core is released halfway,
// and the march must still take its 5,132 cycles and pass.
localparam real MARCH_CYCLES = 5132.0;

task automatic march_in_traffic();
  logic [31:0] words[];
  logic [31:0] frames_start;
  logic [31:0] frames;
  logic [31:0] window_start;
  logic [31:0] window_errors;
  logic [31:0] underruns;
  real start;
  real length;
  bit seen;

  ctrl_set(CTRL_CORE_SRST);
  ctrl_clear(CTRL_RS_EN);
  reg_write(ADDRESS_IRQ_FLAGS, '1);
  reg_write(ADDRESS_IRQ_ENABLE, IRQ_MBIST_DONE);
  read_counters(frames_start, underruns, window_start);
  start = $realtime + u_spi.csn_lead + WRITE_EDGE_40;
  reg_write(ADDRESS_MBIST_CTRL, 32'h1);
  reg_expect(ADDRESS_MBIST_STATUS, 32'h1, '1, "MBIST_STATUS after a start in traffic");

  reg_write(ADDRESS_COEF_ADDR, PROBE_ENTRY);
  words = new[1];
  words[0] = 32'hA5A5_A5A5;
  u_spi.write_stream(ADDRESS_COEF_DATA, words, 1);
  reg_expect(ADDRESS_COEF_DATA, 32'h0, '1, "COEF_DATA read during a march");
  reg_expect(ADDRESS_COEF_ADDR, PROBE_ENTRY, '1, "COEF_ADDR after COEF_DATA accesses during a march");

  reg_write(ADDRESS_CTRL, ctrl_shadow & ~CTRL_CORE_SRST | CTRL_RS_EN);
  wait_for_irq(1'b1, 100000.0, seen);
  length = ($realtime - start) / core_period;
  check(seen, "no mbist_done interrupt within 100 us of a start in traffic");
  note($sformatf("march in traffic took %0.0f core cycles", length));
  check(length > MARCH_CYCLES && length < MARCH_CYCLES + 16.0,
        $sformatf("march in traffic took %0.0f core cycles, expected %0.0f", length, MARCH_CYCLES));
  reg_expect(ADDRESS_MBIST_STATUS, 32'h6, '1, "MBIST_STATUS after a march in traffic");
  reg_expect(ADDRESS_IRQ_FLAGS, IRQ_MBIST_DONE, IRQ_MBIST_DONE, "IRQ_FLAGS after a march in traffic");

  // The history count survives the march, so frames go on without a window
  // error on the zeroed history.
  #(8.0 * FRAME_PERIOD);
  read_counters(frames, underruns, window_errors);
  note($sformatf("after the march: %0d frames, %0d underruns", frames - frames_start, underruns));
  check(window_errors == window_start, $sformatf("%0d window errors after a march in traffic",
                                                 window_errors - window_start));
  check(int'(frames - frames_start) >= 8, $sformatf("%0d frames after a march in traffic", frames - frames_start));
  reg_write(ADDRESS_IRQ_FLAGS, '1);
endtask

task automatic test_concurrent();
  logic [31:0] words[];

  deadline_us = 3000.0;
  chip_reset(1000.0);
  register_map_writes();
  words = new[4];
  foreach (words[i]) begin
    words[i] = probe_words[i];
  end
  coef_write_run(PROBE_ENTRY, words, 4);

  // traffic at a fixed ratio of one half
  reg_write(ADDRESS_RATIO, 32'h0080_0000);
  ctrl_clear(CTRL_TDM_SRST | CTRL_CORE_SRST);
  ctrl_set(CTRL_FIXED | CTRL_RS_EN);
  u_source.use_zero();
  u_source.set_rate(RATE_192K);
  u_source.start();
  wait_for_frames(HISTORY_FILL + 8);
  element_start = -1.0;
  element_watch = 1'b1;
  u_monitor.arm();
  ctrl_clear(CTRL_MCLK_SRST);
  #(16.0 * FRAME_PERIOD);
  check(lock === 1'b1 && mute === 1'b0 && element_start > 0.0,
        $sformatf("traffic: lock %b, mute %b, first element word at %0.3f us", lock, mute, element_start / 1000.0));

  coefficient_load_in_traffic();
  counters_read_while_counting();
  coefficient_read_after_frame();
  soft_reset_during_reads();
  march_in_traffic();
endtask
