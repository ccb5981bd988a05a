#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py: resampler unit bench vectors from the model
# ============================================================================

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import resampler

COMMAND = "python3 tests/unit/resampler/gen_vectors.py"
OUTPUT = ROOT / "tests" / "cases" / "resampler_vectors.hex"

# ----------------------------------------------------------------------------
# Record layout (160 bits, 40 hex digits)
# ----------------------------------------------------------------------------
# [159:156] kind   [155:152] enable   [151:148] window error
# [147:140] frame index written during a soft reset
# [139:128] entry or cycle count  [127:96]  request word or edge slope
# [95:0]    samples {c3, c2, c1, c0}
# IMAGE_FILE writes every entry of coef_image.hex, FILL writes one word to
# every entry, both through the register access path. SOFT_RESET raises the
# request in [127:96] and holds the core soft reset from the cycle given in
# [139:128], which must be inside the frame, so the request is not answered.
# The TDM frame in [147:140] and [95:0] arrives during that reset and is
# written. TEST_PAUSE raises a TDM frame while the memory test runs for the
# cycles given in [139:128], and the frame is written once the test ends.
# COEF_WRITE and COEF_READ with enable set are made with rs_en = 1.

END        = 0
HISTORY    = 1
REQUEST    = 2
COEF_WRITE = 3
EDGE_SLOPE = 4
COEF_READ  = 5
IMAGE_FILE = 6
FILL       = 7
SOFT_RESET = 8
TEST_PAUSE = 9

records = []
generator = random.Random(2024)


def record(kind, enable=0, window_error=0, entry=0, word=0, payload=0, frame=0):
    value = (kind << 156) | (enable << 152) | (window_error << 148) | (frame << 140) | (entry << 128)
    value |= (word & 0xFFFFFFFF) << 96
    value |= payload & ((1 << 96) - 1)
    records.append(value)


def pack(samples):
    value = 0
    for c, sample in enumerate(samples):
        value |= (sample & 0xFFFFFF) << (24 * c)
    return value


# ----------------------------------------------------------------------------
# Device state as the model sees it
# ----------------------------------------------------------------------------

class Device:
    def __init__(self):
        self.image = [0] * resampler.ENTRIES
        self.edge_slope = 0
        self.histories = [[0] * resampler.HISTORY for _ in range(4)]
        self.last_index = 0
        self.valid = False
        self.computed = 0
        self.window_errors = 0
        self.underruns = 0

    def load(self, words, edge_slope, source=COEF_WRITE):
        if source == COEF_WRITE:
            for e, word in enumerate(words):
                record(COEF_WRITE, entry=e, word=word)
        else:
            record(source, word=words[0])
        self.image = list(words)
        record(EDGE_SLOPE, word=edge_slope & 0xFFF)
        self.edge_slope = resampler.signed(edge_slope, 12)
        checks = [0, 1, 63, 64, 255, 256, 4094, 4095] + generator.sample(range(4096), 24)
        for e in checks:
            record(COEF_READ, entry=e, word=self.image[e])

    def store(self, index, samples):
        for c in range(4):
            self.histories[c][index] = samples[c] & 0xFFFFFF
        self.last_index = index
        self.valid = True

    def write(self, index, samples):
        self.store(index, samples)
        record(HISTORY, word=index, payload=pack(samples))

    def request(self, index, phase, fraction, enable=1, underrun=0):
        results, error = resampler.frame(self.histories, self.last_index, self.valid, index, phase,
                                         fraction, self.image, self.edge_slope, bool(enable))
        word = (underrun << 26) | (index << 18) | (phase << 12) | fraction
        record(REQUEST, enable=enable, window_error=error, word=word, payload=pack(results))
        self.computed += enable and not error
        self.window_errors += enable and error
        self.underruns += underrun

    def soft_reset(self, index, delay, samples):
        word = (index << 18) | (7 << 12) | 99
        frame = (self.last_index + 1) % resampler.HISTORY
        record(SOFT_RESET, enable=1, entry=delay, word=word, payload=pack(samples), frame=frame)
        self.store(frame, samples)

    def test_pause(self, cycles, samples):
        frame = (self.last_index + 1) % resampler.HISTORY
        record(TEST_PAUSE, entry=cycles, word=frame, payload=pack(samples))
        self.store(frame, samples)

    def lagged(self, lag):
        return (self.last_index - lag) % resampler.HISTORY


def random_samples(scale=2 ** 23):
    return [generator.randrange(-scale, scale) for _ in range(4)]


def designed_image():
    words = resampler.load_image(ROOT / "tests" / "cases" / "coef_image.hex")
    edge = resampler.load_edge_slope(ROOT / "tests" / "cases" / "coef_edge_slope.hex")
    return words, edge


# ----------------------------------------------------------------------------
# Sequence
# ----------------------------------------------------------------------------

device = Device()
words, edge = designed_image()
device.load(words, edge, IMAGE_FILE)

# no history yet
device.request(10, 3, 100)

for index in range(256):
    device.write(index, random_samples(2 ** 22))

# every phase at f = 0, at the largest f and at f = 0.5
for fraction in (0, 4095, 2048):
    for phase in range(64):
        device.request(device.lagged(generator.randrange(8, 121)), phase, fraction)

# window edges and errors
for lag in (8, 120, 7, 121, 0, 200):
    device.request(device.lagged(lag), generator.randrange(64), generator.randrange(4096))

# resampler disabled, underrun flag
device.request(device.lagged(64), 5, 5, enable=0)
device.request(device.lagged(64), 17, 1234, underrun=1)

# random positions while the write index moves round the history
for step in range(300):
    device.write((device.last_index + 1) % 256, random_samples())
    for _ in range(generator.randrange(0, 3)):
        device.request(device.lagged(generator.randrange(8, 121)), generator.randrange(64),
                       generator.choice((0, 1, 4095, generator.randrange(4096))),
                       underrun=int(generator.random() < 0.05))

# constant full-scale input saturates
for index in range(256):
    device.write(index, [2 ** 23 - 1, -2 ** 23, 2 ** 22, -1])
for phase in (0, 31, 63):
    device.request(device.lagged(64), phase, 0)
    device.request(device.lagged(64), phase, 4095)

# fixed-ratio request streams over a 6 kHz tone at 0.4 of full scale, at the
# 32 kHz and 36 kHz input rates
for rate, ratio in ((32000, 0x155540), (36000, 0x180000)):
    for index in range(256):
        value = round(0.4 * 2 ** 23 * math.sin(2 * math.pi * 6000 * index / rate))
        device.write(index, [value, -value, value // 2, 0])
    start = ((device.last_index - 64) % 256) << 24
    for n in range(48):
        position = ((start + n * ratio) % 2 ** 32) >> 6
        device.request(position >> 18, (position >> 12) & 63, position & 4095)

# accesses while the resampler is enabled are dropped
record(COEF_WRITE, enable=1, entry=77, word=0x12345678)
record(COEF_READ, enable=1, entry=77, word=0)
record(COEF_READ, entry=77, word=device.image[77])

# a soft reset in the middle of a frame keeps the history and its write
# index, so the next request is computed at once, and the frame written
# during the reset is read near the centre tap later
for delay in (3, 20, 50, 70):
    device.soft_reset(device.lagged(64), delay, random_samples())
    device.request(device.lagged(64), 12, 345)
    for _ in range(64):
        device.write((device.last_index + 1) % 256, random_samples())
    device.request(device.lagged(8), 40, 2000)

# the request after an unanswered one is answered at once without a frame
device.soft_reset(device.lagged(64), 20, random_samples())
device.request(device.lagged(200), 3, 3)
device.soft_reset(device.lagged(64), 50, random_samples())
device.request(device.lagged(64), 3, 3, enable=0)

# a frame raised during the memory test is written after it
device.test_pause(30, random_samples())
for _ in range(64):
    device.write((device.last_index + 1) % 256, random_samples())
device.request(device.lagged(8), 21, 77)

# random image with a nonzero edge slope
random_words = [generator.randrange(2 ** 32) for _ in range(resampler.ENTRIES)]
device.load(random_words, generator.randrange(-2048, 2048) | 1)
for index in range(256):
    device.write(index, random_samples())
for _ in range(60):
    device.request(device.lagged(generator.randrange(8, 121)), generator.choice((63, generator.randrange(64))),
                   generator.choice((0, 1, 4095, generator.randrange(1, 4096))))

# extreme image: coefficients and slopes at their negative limit
device.load([0x80000800] * resampler.ENTRIES, -2048, FILL)
for index in range(256):
    device.write(index, [-2 ** 23, 2 ** 23 - 1, -2 ** 23, 1])
for phase, fraction in ((0, 0), (63, 4095), (63, 1), (10, 2048)):
    device.request(device.lagged(64), phase, fraction)

# positive limit
device.load([0x7FFFF7FF] * resampler.ENTRIES, 2047, FILL)
for phase, fraction in ((0, 0), (63, 4095), (32, 2048)):
    device.request(device.lagged(64), phase, fraction)

# sums on half an output LSB: with every sample an odd multiple of 2^18, a
# channel's exact sum lies there whenever its coefficients add up to an odd
# number, so an accumulator that starts one off rounds the other way
device.load(words, edge, IMAGE_FILE)
for index in range(256):
    device.write(index, [(2 * generator.randrange(-16, 16) + 1) << 18 for _ in range(4)])
halfway = 0
for phase in range(64):
    index = device.lagged(64)
    device.request(index, phase, 0)
    for history in device.histories:
        total = resampler.accumulate(history, index, phase, 0, device.image, device.edge_slope)
        halfway += resampler.round_result(total) != resampler.round_result(total - 1)
if halfway < 32:
    sys.exit(f"only {halfway} results lie on half an output LSB")

record(END, word=device.computed, entry=device.window_errors & 0xFFF, payload=device.underruns)

with open(OUTPUT, "w") as output:
    output.write(f"// Generated by tests/unit/resampler/gen_vectors.py ({COMMAND}), do not edit\n")
    for value in records:
        output.write(f"{value:040x}\n")

requests = sum(1 for value in records if value >> 156 == REQUEST)
print(f"wrote {OUTPUT.relative_to(ROOT)}: {len(records)} records, {requests} requests, "
      f"{device.computed} computed, {device.window_errors} window errors, {device.underruns} underruns, "
      f"{halfway} results on half an output LSB")
