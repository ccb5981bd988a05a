# ============================================================================
# backend.py: bit-exact model of the mclk back end
# ============================================================================

CHANNELS        = 4
PERIODS         = 16
SAMPLE_BITS     = 24
COEF_SHIFT      = 17
HB1_COEF        = (80910, -21009, 7511, -2339, 526, -63)
HB2_COEF        = (78744, -16312, 3502, -398)
CIC_ORDER       = 3
CIC_RATE        = 4
CIC_WIDTH       = 28
CIC_SHIFT       = 4
STATE_BITS      = 26
STATE_FRACTION  = 24
LEVELS          = 9
LEVEL_IDLE      = 4
FEED_TERMS      = (
    ((1, 0), (-1, 2), (-1, 4)),
    ((1, 1), (1, 3), (1, 5)),
    ((1, 1), (1, 3), (-1, 5)),
    ((1, 1), (1, 3), (1, 7)),
    ((1, 0), (-1, 2), (1, 4)),
)
CHAIN_SHIFT     = (4, 3, 2, 1)
ELEMENTS        = 8


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Halfband interpolators
# ----------------------------------------------------------------------------

def halfband(stream, coef):
    """Two outputs per input: the centre tap, then the odd phase."""
    taps = len(coef)
    history = [0] * (2 * taps)
    output = []
    for value in stream:
        history = [value] + history[:-1]
        total = 0
        for j, weight in enumerate(coef):
            total += weight * (history[taps - 1 - j] + history[taps + j])
        output.append(history[taps])
        output.append(saturate((total + (1 << (COEF_SHIFT - 1))) >> COEF_SHIFT, SAMPLE_BITS))
    return output


def hb1(stream):
    return halfband(stream, HB1_COEF)


def hb2(stream):
    return halfband(stream, HB2_COEF)


# ----------------------------------------------------------------------------
# CIC interpolator
# ----------------------------------------------------------------------------

def cic(stream, periods):
    """One output per element period; input m enters the combs in period 4m + 1."""
    delay = [0] * CIC_ORDER
    integrator = [0] * CIC_ORDER
    output = []
    for q in range(periods):
        value = 0
        if q % CIC_RATE == 1 and q // CIC_RATE < len(stream):
            value = stream[q // CIC_RATE]
            for stage in range(CIC_ORDER):
                value, delay[stage] = value - delay[stage], value
        carry = value
        for stage in range(CIC_ORDER):
            integrator[stage] = wrap(integrator[stage] + carry, CIC_WIDTH)
            carry = integrator[stage]
        output.append((carry + (1 << (CIC_SHIFT - 1))) >> CIC_SHIFT)
    return output


# ----------------------------------------------------------------------------
# Noise shaper
# ----------------------------------------------------------------------------

def scale_input(sample):
    return sample - (sample >> 2)


def feed(value, terms):
    return sum(sign * (value >> shift) for sign, shift in terms)


FEEDBACK = tuple(
    tuple(feed((level - LEVEL_IDLE) << (STATE_FRACTION - 2), terms) for level in range(LEVELS))
    for terms in FEED_TERMS
)


class NoiseShaper:
    def __init__(self):
        self.state = [0] * 5
        self.sample = 0

    def step(self, sample, mute=False):
        """Update of one element period; returns the level and loads the next sample."""
        u = self.sample << (STATE_FRACTION - (SAMPLE_BITS - 1))
        y = self.state[4] + u
        level = ((y + (1 << (STATE_FRACTION - 3))) >> (STATE_FRACTION - 2)) + LEVEL_IDLE
        level = max(0, min(LEVELS - 1, level))
        update = []
        for i in range(5):
            base = self.state[i] + feed(u, FEED_TERMS[i])
            if i > 0:
                base += self.state[i - 1] >> CHAIN_SHIFT[i - 1]
            update.append(saturate(base - FEEDBACK[i][level], STATE_BITS))
        self.state = update
        self.sample = 0 if mute else scale_input(sample)
        return level


# ----------------------------------------------------------------------------
# Data-weighted averaging
# ----------------------------------------------------------------------------

class Dwa:
    def __init__(self):
        self.pointer = 0

    def step(self, level):
        bits = 0
        for k in range(level):
            bits |= 1 << ((self.pointer + k) % ELEMENTS)
        self.pointer = (self.pointer + level) % ELEMENTS
        return bits


# ----------------------------------------------------------------------------
# Whole back end
# ----------------------------------------------------------------------------

def channel_streams(samples, channel):
    """Per-channel streams of every stage for frames 0 .. len(samples)."""
    x = [0] + [frame[channel] for frame in samples]
    y1 = hb1(x)
    y2 = hb2(y1)
    periods = PERIODS * len(x)
    return {"hb1": y1, "hb2": y2, "cic": cic(y2, periods)}


def run(samples, mute=None):
    """samples[k][c]: frame samples taken at the tick that ends frame k.

    Returns one 32-bit element word per element period, period 0 being the
    first element period after the soft reset ends. mute[q], when given, is the
    mute register during element period q.
    """
    periods = PERIODS * (len(samples) + 1)
    levels = []
    for channel in range(CHANNELS):
        stream = channel_streams(samples, channel)["cic"]
        shaper = NoiseShaper()
        sequence = []
        for q in range(periods):
            previous = stream[q - 1] if q >= 1 else 0
            sequence.append(shaper.step(previous, bool(mute[q]) if mute else False))
        levels.append(sequence)
    words = []
    dwa = [Dwa() for _ in range(CHANNELS)]
    for q in range(periods):
        word = 0
        for channel in range(CHANNELS):
            level = levels[channel][q - 1] if q >= 1 else LEVEL_IDLE
            word |= dwa[channel].step(level) << (ELEMENTS * channel)
        words.append(word)
    return words
