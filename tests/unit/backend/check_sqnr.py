# ============================================================================
# check_sqnr.py: in-band SQNR of the back-end model
# ============================================================================

import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import backend  # noqa: E402

RATE        = 6.144e6
POINTS      = 1 << 16
TONE_BIN    = 11
BAND        = 20e3
GUARD_BINS  = 10
SETTLE      = 200
LIMIT_DB    = 140.0
BLACKMAN_7  = (0.27105140069342, 0.43329793923448, 0.21812299954311, 0.06592544638803,
               0.01081174209837, 0.00077658482522, 0.00001388721735)


def sqnr(levels):
    values = (np.asarray(levels[-POINTS:], dtype=float) - backend.LEVEL_IDLE) / 4.0
    n = np.arange(POINTS)
    window = sum((-1) ** i * a * np.cos(2 * np.pi * i * n / POINTS) for i, a in enumerate(BLACKMAN_7))
    power = np.abs(np.fft.rfft(values * window)) ** 2
    band_bins = int(BAND / (RATE / POINTS))
    signal = power[TONE_BIN - GUARD_BINS:TONE_BIN + GUARD_BINS + 1].sum()
    noise = np.ones(len(power), bool)
    noise[:GUARD_BINS + 1] = False
    noise[band_bins + 1:] = False
    noise[TONE_BIN - GUARD_BINS:TONE_BIN + GUARD_BINS + 1] = False
    return 10 * math.log10(signal / (power[noise].mean() * band_bins))


def main():
    amplitude_db = float(sys.argv[1]) if len(sys.argv) > 1 else -6.0
    frames = POINTS // backend.PERIODS + SETTLE
    frequency = TONE_BIN * RATE / POINTS
    amplitude = 10 ** (amplitude_db / 20) * ((1 << 23) - 1)
    samples = [[round(amplitude * math.sin(2 * math.pi * frequency * k / 384e3)), 0, 0, 0]
               for k in range(frames)]
    stream = backend.channel_streams(samples, 0)["cic"]
    shaper = backend.NoiseShaper()
    levels = [shaper.step(stream[q - 1] if q else 0) for q in range(len(stream))]
    result = sqnr(levels)
    verdict = "PASS" if result >= LIMIT_DB else "FAIL"
    print(f"{verdict} check_sqnr {amplitude_db:.1f} dBFS {frequency:.2f} Hz: {result:.1f} dB in 0-20 kHz")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
