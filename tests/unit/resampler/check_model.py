#!/usr/bin/env python3
# ============================================================================
# check_model.py: resampler model against the full-length prototype
# ============================================================================

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import coefgen
import resampler

LSB = 2.0 ** -resampler.RESULT_SHIFT
FRACTIONS = (0, 1, 2048, 4095)

taps = coefgen.prototype()
words, _, _, edge_slope = coefgen.quantise(taps)
bound = coefgen.error_bound(taps)
failures = 0


def report(name, worst, limit, errors):
    global failures
    failures += errors
    status = "ok" if errors == 0 else "FAIL"
    print(f"{name:34s} worst {worst:10.4f} limit {limit:10.4f} errors {errors:6d} {status}")


# ----------------------------------------------------------------------------
# Coefficients over both halves
# ----------------------------------------------------------------------------

for half_name, tap_range in (("direct taps", range(0, 64)), ("mirror taps", range(64, 128))):
    worst = 0.0
    errors = 0
    limit = bound["quantisation"] / LSB
    for phase in range(resampler.PHASES):
        for fraction in FRACTIONS:
            for tap in tap_range:
                model = resampler.coefficient(words, edge_slope, tap, phase, fraction) * LSB
                ideal = resampler.ideal_coefficient(taps, tap, phase, fraction)
                error = abs(model - ideal) / LSB
                worst = max(worst, error)
                errors += error > limit
    report(f"coefficient, {half_name}", worst, limit, errors)

worst = 0.0
errors = 0
limit = bound["total"] / LSB
for phase in range(resampler.PHASES):
    for fraction in FRACTIONS:
        for tap in range(resampler.TAPS):
            model = resampler.coefficient(words, edge_slope, tap, phase, fraction) * LSB
            position = resampler.PHASES * tap + phase + fraction / 4096
            error = abs(model - float(coefgen.prototype_at(position))) / LSB
            worst = max(worst, error)
            errors += error > limit
report("coefficient, continuous prototype", worst, limit, errors)


# ----------------------------------------------------------------------------
# Bank mapping
# ----------------------------------------------------------------------------

errors = 0
for phase in range(resampler.PHASES):
    for fraction in FRACTIONS:
        banks = []
        for tap in range(resampler.TAPS):
            index, _ = resampler.entry_for_tap(tap, phase, fraction)
            banks.append(None if index < 0 else resampler.entry_location(index)[0])
        for tap in range(0, resampler.TAPS, 2):
            both = banks[tap] is not None and banks[tap + 1] is not None
            errors += both and banks[tap] == banks[tap + 1]
report("tap pair in one bank", 0.0, 0.0, errors)


# ----------------------------------------------------------------------------
# Output samples
# ----------------------------------------------------------------------------

generator = random.Random(7)
history = [generator.randrange(-2 ** 22, 2 ** 22) & 0xFFFFFF for _ in range(resampler.HISTORY)]
worst = 0.0
errors = 0
for phase in (0, 1, 31, 32, 62, 63):
    for fraction in FRACTIONS:
        index = generator.randrange(256)
        model = resampler.resample(history, index, phase, fraction, words, edge_slope)
        ideal = resampler.ideal_resample(history, index, phase, fraction, taps)
        limit = 0.5 + bound["quantisation"] * sum(
            abs(resampler.signed(history[(index - k) % 256], 24)) for k in range(128))
        error = abs(model - ideal)
        worst = max(worst, error / limit)
        errors += error > limit
report("output against ideal (ratio)", worst, 1.0, errors)

level = 3_000_000
history = [level] * resampler.HISTORY
outputs = []
for step in range(0, 64 * 4096, 4093):
    phase, fraction = divmod(step, 4096)
    outputs.append(resampler.resample(history, 100, phase, fraction, words, edge_slope))
branch_error = max(abs(sum(taps[p::resampler.PHASES]) - 1.0) for p in range(resampler.PHASES))
limit = 0.5 + level * (resampler.TAPS * bound["quantisation"] + branch_error)
worst = max(abs(y - level) for y in outputs)
report("constant input, off-integer ratio", worst, limit, int(worst > limit))

print("model check", "PASS" if failures == 0 else f"FAIL ({failures} errors)")
sys.exit(1 if failures else 0)
