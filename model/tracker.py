# ============================================================================
# tracker.py: ratio tracker model, request positions and loop
# ============================================================================

import math

POSITION_BITS  = 38
POSITION_SHIFT = 30
RATE_BITS      = 40
RATE_SHIFT     = 16
POSITION_LAG   = 64
MEASURE_CYCLES = 32768
LOCK_EVENTS    = 64
GAP_LIMIT      = 2047
QUOTIENT_BITS  = 24
LOOP_RESET     = 0x000020C8
FRAME_CYCLES   = 64


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def request_fields(position26):
    return {"index": position26 >> 18, "phase": (position26 >> 12) & 63, "fraction": position26 & 4095}


# ----------------------------------------------------------------------------
# Fixed-ratio mode (bit exact)
# ----------------------------------------------------------------------------

def fixed_positions(first_index, ratio, count):
    """26-bit {i, p, f} of the first count requests after alignment to first_index."""
    start = ((first_index - POSITION_LAG) % 256) << 24
    return [((start + n * ratio) % (1 << 32)) >> 6 for n in range(count)]


def rate_preset(frames, cycles):
    """Ratio preset from whole frames over a measured number of MCLK cycles."""
    if frames << 6 >= cycles:
        return (1 << QUOTIENT_BITS) - 1
    return (frames << 30) // cycles


# ----------------------------------------------------------------------------
# Tracking mode (cycle model of the loop)
# ----------------------------------------------------------------------------

class Tracker:
    """Steps once per MCLK cycle; event = frame event seen after the synchronizer."""

    START, MEASURE, DIVIDE, ALIGN, TRACK, FIXED = range(6)

    def __init__(self, loop=LOOP_RESET, fixed=False, ratio=0x800000):
        self.kp = loop & 15
        self.ki = (loop >> 4) & 15
        self.threshold = (loop >> 8) & 255
        self.fixed = fixed
        self.fixed_rate = ratio
        self.state = self.START
        self.position = 0
        self.rate = 0
        self.valid = False
        self.lock = False
        self.running = False
        self.error = 0
        self.error_valid = False
        self.count = 0
        self.frames = 0
        self.divisor = 0
        self.divide_steps = 0
        self.gap = 0
        self.lock_count = 0
        self.index = 0
        self.event_delayed = False

    def step(self, event=False, index=0, tick=False, reacquire=False):
        """One MCLK cycle; returns (position26, valid, lock) as seen during the cycle."""
        seen = (self.position >> 12) & ((1 << 26) - 1), self.valid, self.lock
        delayed = self.event_delayed
        target = wrap(((self.index - POSITION_LAG) % 256) << POSITION_SHIFT, POSITION_BITS)
        timeout = self.gap == GAP_LIMIT

        # position advance and proportional term
        advance = (self.running or (tick and self.valid)) if self.fixed else True
        step = self.fixed_rate if self.fixed else self.rate >> RATE_SHIFT
        position = self.position + step if advance else self.position
        if self.error_valid and self.state == self.TRACK:
            position += self.error >> self.kp
        position = wrap(position, POSITION_BITS)
        error_valid = False
        error = self.error
        state = self.state

        if self.state == self.START:
            self.valid = self.lock = self.running = False
            if delayed:
                if self.fixed:
                    position = target
                    self.valid = self.lock = True
                    state = self.FIXED
                else:
                    self.count = 0
                    self.frames = 0
                    state = self.MEASURE
        elif self.state == self.MEASURE:
            if timeout:
                state = self.START
            elif delayed:
                self.frames += 1
                if self.count >= MEASURE_CYCLES and self.frames << 6 >= self.count:
                    self.rate = rate_preset(self.frames, self.count) << RATE_SHIFT
                    state = self.ALIGN
                elif self.count >= MEASURE_CYCLES:
                    self.divisor = self.count
                    self.divide_steps = 0
                    state = self.DIVIDE
        elif self.state == self.DIVIDE:
            self.divide_steps += 1
            if self.divide_steps > QUOTIENT_BITS:
                self.rate = rate_preset(self.frames, self.divisor) << RATE_SHIFT
                state = self.ALIGN
        elif self.state == self.ALIGN:
            if timeout:
                state = self.START
            elif delayed:
                position = target
                self.valid = True
                self.lock_count = 0
                state = self.TRACK
        elif self.state == self.TRACK:
            if delayed:
                error = wrap(target - self.position, POSITION_BITS)
                error_valid = True
            if self.error_valid:
                magnitude = abs(self.error)
                small = magnitude <= self.threshold << 20
                rate = self.rate + (self.error >> self.ki)
                self.rate = min(max(rate, 0), (1 << RATE_BITS) - 1)
                if small and self.lock_count != LOCK_EVENTS:
                    self.lock_count += 1
                elif not small and not self.lock:
                    self.lock_count = 0
                if small and self.lock_count == LOCK_EVENTS:
                    self.lock = True
                large = magnitude > self.threshold << 23
            else:
                large = False
            if reacquire or timeout or large:
                self.valid = self.lock = False
                state = self.START
        elif self.state == self.FIXED:
            if tick and self.valid:
                self.running = True
            if reacquire or timeout:
                self.valid = self.lock = self.running = False
                state = self.START

        if state == self.MEASURE and self.state != self.MEASURE:
            self.count = 1
        else:
            self.count = min(self.count + 1, (1 << 17) - 1)
        self.gap = 0 if delayed else min(self.gap + 1, GAP_LIMIT)
        self.position = position
        self.error = error
        self.error_valid = error_valid
        self.state = state
        self.event_delayed = event
        if event:
            self.index = index
        return seen


def frame_event_cycles(sample_rate, frames, mclk=24.576e6, offset=100.5, sync_cycles=2):
    """MCLK cycles at which a TDM frame event is seen, for a steady input rate."""
    period = mclk / sample_rate
    return [math.ceil(offset + k * period) + sync_cycles for k in range(frames)]
