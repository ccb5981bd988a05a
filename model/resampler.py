# ============================================================================
# resampler.py: bit-exact model of the polyphase resampler
# ============================================================================

import pathlib

TAPS          = 128
PHASES        = 64
LENGTH        = TAPS * PHASES
ENTRIES       = LENGTH // 2
HISTORY       = 256
COEF_BITS     = 20
SLOPE_BITS    = 12
FRACTION_BITS = 12
SAMPLE_BITS   = 24
RESULT_SHIFT  = 19
PRODUCT_SHIFT = 10
LAG_MIN       = 8
LAG_MAX       = 120
DEPTH_FULL    = LAG_MAX + 128


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Coefficient image
# ----------------------------------------------------------------------------

def _hex_lines(path):
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            yield text


def load_image(path):
    """Entry words 0..4095 of a $readmemh coefficient image."""
    words = [int(text, 16) for text in _hex_lines(path)]
    assert len(words) == ENTRIES, f"{path}: {len(words)} entries"
    return words


def load_edge_slope(path):
    """EDGE_SLOPE register value (signed 12 bit) from its hex file."""
    return signed(int(next(_hex_lines(path)), 16), SLOPE_BITS)


def entry(image, edge_slope, index):
    """(coef, slope) of entry index; index -1 is the edge entry."""
    if index == -1:
        return 0, signed(edge_slope, SLOPE_BITS)
    word = image[index]
    return signed(word >> SLOPE_BITS, COEF_BITS), signed(word, SLOPE_BITS)


def entry_location(index):
    """(bank, word, half) of a stored entry."""
    return (index >> 6) & 3, ((index >> 8) << 5) | ((index & 63) >> 1), index & 1


def entry_for_tap(tap, phase, fraction):
    """(entry, interpolation fraction g) used for tap k at phase p, fraction f."""
    n = PHASES * tap + phase
    if tap < TAPS // 2:
        return n, fraction
    if fraction != 0:
        return LENGTH - 2 - n, (1 << FRACTION_BITS) - fraction
    return LENGTH - 1 - n, 0


def interpolate(coef, slope, fraction):
    product = fraction * slope
    return saturate(coef + ((product + (1 << (PRODUCT_SHIFT - 1))) >> PRODUCT_SHIFT), COEF_BITS)


def coefficient(image, edge_slope, tap, phase, fraction):
    """Interpolated coefficient hc(k) in units of 2^-19."""
    index, g = entry_for_tap(tap, phase, fraction)
    coef, slope = entry(image, edge_slope, index)
    return interpolate(coef, slope, g)


# ----------------------------------------------------------------------------
# Resampler
# ----------------------------------------------------------------------------

def accumulate(history, index, phase, fraction, image, edge_slope):
    """Exact sum of x[i - k] * hc(k) over the 128 taps."""
    total = 0
    for tap in range(TAPS):
        sample = signed(history[(index - tap) % HISTORY], SAMPLE_BITS)
        total += sample * coefficient(image, edge_slope, tap, phase, fraction)
    return total


def round_result(total):
    return saturate((total + (1 << (RESULT_SHIFT - 1))) >> RESULT_SHIFT, SAMPLE_BITS)


def resample(history, index, phase, fraction, image, edge_slope):
    """One output sample of one channel, bit exact (signed 24 bit)."""
    return round_result(accumulate(history, index, phase, fraction, image, edge_slope))


def window_ok(last_written_index, index, history_valid=True, frames_written=DEPTH_FULL):
    """Lag within its bounds, and every tap on a frame written since rst_n."""
    lag = (last_written_index - index) % HISTORY
    return history_valid and LAG_MIN <= lag <= LAG_MAX and lag + TAPS <= frames_written


def frame(histories, last_written_index, history_valid, index, phase, fraction,
          image, edge_slope, enabled=True, frames_written=DEPTH_FULL):
    """Results of one request for every channel: (samples, window_error)."""
    if not enabled:
        return [0] * len(histories), 0
    if not window_ok(last_written_index, index, history_valid, frames_written):
        return [0] * len(histories), 1
    return [resample(h, index, phase, fraction, image, edge_slope) for h in histories], 0


# ----------------------------------------------------------------------------
# Reference from the full-length prototype
# ----------------------------------------------------------------------------

# These evaluate the whole 8,192-tap prototype at n + f directly, so they
# check the mirror rule instead of repeating it.
def ideal_coefficient(taps, tap, phase, fraction):
    """Linear interpolation of the full prototype at 64 k + p + f / 4096."""
    n = PHASES * tap + phase
    step = fraction / (1 << FRACTION_BITS)
    upper = taps[n + 1] if n + 1 < LENGTH else 0.0
    return (1.0 - step) * taps[n] + step * upper


def ideal_resample(history, index, phase, fraction, taps):
    total = 0.0
    for tap in range(TAPS):
        sample = signed(history[(index - tap) % HISTORY], SAMPLE_BITS)
        total += sample * ideal_coefficient(taps, tap, phase, fraction)
    return total

