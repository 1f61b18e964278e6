#!/usr/bin/env python3

import argparse
import math
import random
import sys
import time

import imc_model as model

TONE_AMPLITUDE = 8000
TONE_LIMIT_LSB = 32            # worst error per part of a rebuilt positive tone
NEGATIVE_LIMIT_DB = -60.0      # rebuilt negative tone against its input
CANCEL_LIMIT_DB = -50.0
SEGMENT_SLOTS = 2000
SEGMENT_SECONDS = 60.0

failures = []


def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def tone(frequency, amplitude, count, phase=0.0):
    out = []
    for n in range(count):
        angle = 2 * math.pi * frequency * n + phase
        out.append((int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle)))))
    return out


def bypass(samples, delay):
    cfg = {frame: {"en": 0} for frame in range(len(samples) // 8 + 8)}
    saved = model.DELAY
    model.DELAY = delay
    try:
        result = model.run_segment([(s,) for s in samples], cfg_per_frame=cfg, channels=1)
    finally:
        model.DELAY = saved
    return [slot[0] for slot in result["out"]], result


def check_positive_tones(delay):
    worst = 0
    for frequency in (0.0625, 0.09375, 0.1, 0.17, 0.25, 0.3125, 0.38, 0.4375):
        x = tone(frequency, TONE_AMPLITUDE, 600, phase=1.0)
        out, _ = bypass(x, delay)
        for n in range(100, 500):
            worst = max(worst, abs(out[n][0] - x[n][0]), abs(out[n][1] - x[n][1]))
    report("positive tones", worst <= TONE_LIMIT_LSB,
           f"worst error {worst} LSB per part at amplitude {TONE_AMPLITUDE}, limit {TONE_LIMIT_LSB}")


def check_negative_tones(delay):
    worst = -200.0
    for frequency in (-0.0625, -0.17, -0.3125, -0.4375):
        x = tone(frequency, TONE_AMPLITUDE, 600)
        out, _ = bypass(x, delay)
        power = sum(out[n][0] ** 2 + out[n][1] ** 2 for n in range(100, 500)) / 400
        level = 10 * math.log10(max(power, 1e-3) / TONE_AMPLITUDE ** 2)
        worst = max(worst, level)
    report("negative tones", worst <= NEGATIVE_LIMIT_DB,
           f"worst level {worst:.1f} dB, limit {NEGATIVE_LIMIT_DB} dB")


def check_full_scale():
    hits = []
    for k in range(16):
        frequency = (k + 0.5) / 16
        _, result = bypass(tone(frequency, 32767, 400), model.DELAY)
        if any(flags[0] & model.SAT_X for flags in result["sat"]):
            hits.append(k)
    chirp = []
    for n in range(512):
        angle = 2 * math.pi * (-0.5 * n + 0.5 * n * n / 512)
        chirp.append((int(round(32767 * math.cos(angle))), 0))
    _, result = bypass(chirp, model.DELAY)
    if any(flags[0] for flags in result["sat"]):
        hits.append("real chirp")
    report("full scale", not hits, f"X saturates for {hits}" if hits else
           "no saturation for a full-scale tone at every centre or a full-scale real chirp")


def check_bounds():
    """Worst-case inputs against the stated word widths."""
    coefs = model.load_proto()
    worst = {"u": 0, "rotated": 0, "w": 0}
    for b_sign in range(2):
        recent = []
        for n in range(48):
            sign = 1 if (coefs[n] >= 0) == ((n // 16) % 2 == 0) else -1
            if b_sign:
                sign = -sign
            recent.append((32767 if sign > 0 else -32768, 32767 if sign > 0 else -32768))
        u = model.afb_branch_sums(recent, coefs)
        rotated = model.rotate_fwd(u)
        worst["u"] = max(worst["u"], max(max(abs(a), abs(b)) for a, b in u))
        worst["rotated"] = max(worst["rotated"], max(max(abs(a), abs(b)) for a, b in rotated))
    generator = random.Random(7)
    for _ in range(200):
        spectrum = [(generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
                    for _ in range(8)] + [(0, 0)] * 8
        w = model.fft16_inv(spectrum)
        worst["w"] = max(worst["w"], max(max(abs(a), abs(b)) for a, b in w))
    limit = 1 << 19
    report("word bounds", all(v < limit for v in worst.values()),
           ", ".join(f"{k} {v}" for k, v in worst.items()) + f", limit {limit}")


def check_canceller():
    """A steady real interferer is removed once the taps have converged."""
    count = 4096
    samples = []
    generator = random.Random(3)
    carrier = (math.cos(0.7), math.sin(0.7))
    for n in range(count):
        level = 6000 * math.cos(2 * math.pi * 0.13 * n)
        noise = (generator.gauss(0, 1), generator.gauss(0, 1))
        samples.append(((int(round(level * carrier[0] + noise[0])),
                         int(round(level * carrier[1] + noise[1]))),))
    cfg = {frame: {"adapt_mode": 1, "mu": 2} for frame in range(count // 8 + 8)}
    cancelled = model.run_segment(samples, cfg_per_frame=cfg, channels=1)
    off = {frame: {"en": 0} for frame in cfg}
    passed = model.run_segment(samples, cfg_per_frame=off, channels=1)
    tail = range(count - 1024, count - 100)
    before = sum(passed["out"][n][0][0] ** 2 + passed["out"][n][0][1] ** 2 for n in tail)
    after = sum(cancelled["out"][n][0][0] ** 2 + cancelled["out"][n][0][1] ** 2 for n in tail)
    depth = 10 * math.log10(after / before)
    report("canceller", depth < CANCEL_LIMIT_DB,
           f"real interferer reduced by {depth:.1f} dB, limit {CANCEL_LIMIT_DB} dB")


def check_speed():
    generator = random.Random(5)
    samples = [tuple((generator.randint(-20000, 20000), generator.randint(-20000, 20000))
                     for _ in range(4)) for _ in range(SEGMENT_SLOTS)]
    start = time.time()
    model.run_segment(samples)
    seconds = time.time() - start
    report("speed", seconds < SEGMENT_SECONDS,
           f"{SEGMENT_SLOTS} slots of four channels in {seconds:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="check the model against its stated figures")
    parser.add_argument("--delay", type=int, default=model.DELAY,
                        help="output alignment to check (a wrong value must fail)")
    args = parser.parse_args()
    check_positive_tones(args.delay)
    check_negative_tones(args.delay)
    check_full_scale()
    check_bounds()
    check_canceller()
    check_speed()
    if failures:
        print(f"SELFCHECK FAIL ({', '.join(failures)})")
        return 1
    print("SELFCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
