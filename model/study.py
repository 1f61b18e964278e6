#!/usr/bin/env python3

import argparse
import math
import multiprocessing

import numpy as np

import imc_model as model

SLOTS_PER_CHIRP = 256
BURST_SLOTS = 128
BEATS = ((0.11, 1200), (0.19, 400), (0.33, 150), (0.41, 600))


def make_input(chirps, amplitude, noise, seed, tones=BEATS, interference=True):
    """Beat tones, one real interference chirp a period at a random time, noise."""
    rng = np.random.default_rng(seed)
    count = chirps * SLOTS_PER_CHIRP
    n = np.arange(count)
    x = np.zeros(count, dtype=complex)
    phases = rng.random(len(BEATS))
    for (frequency, level), phase in zip(tones, phases):
        x += level * np.exp(2j * np.pi * (frequency * n + phase))
    x += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    # one interferer, real-valued up to the fixed phase of the receive path
    carrier = np.exp(2j * np.pi * rng.random())
    if interference:
        for chirp in range(chirps):
            start = chirp * SLOTS_PER_CHIRP + int(rng.integers(0, SLOTS_PER_CHIRP - BURST_SLOTS))
            k = np.arange(BURST_SLOTS)
            sweep = -0.5 + k / BURST_SLOTS
            phase = 2 * np.pi * np.cumsum(sweep)
            envelope = np.sin(np.pi * (k + 0.5) / BURST_SLOTS) ** 0.25
            x[start:start + BURST_SLOTS] += amplitude * envelope * np.cos(phase) * carrier
    re_part = np.clip(np.round(x.real), -32768, 32767).astype(int)
    im_part = np.clip(np.round(x.imag), -32768, 32767).astype(int)
    return [((int(a), int(b)),) for a, b in zip(re_part, im_part)]


def out_array(result):
    return np.array([complex(*slot[0]) for slot in result["out"]])


def depth(chirps, tap_bits, lanes, mu, delta, recip_bits=model.RECIP_BITS, acc_frac=None,
          beats=True, amplitude=12000, noise=1.0, seed=1):
    """Residual interference after the canceller against the interference let through."""
    thresholds = {"thr_on": 16384, "thr_off": 4096}
    frames = chirps * SLOTS_PER_CHIRP // 8 + 8
    cancel = {f: dict(thresholds, mu=mu, delta=delta) for f in range(frames)}
    bypass = {f: dict(thresholds, en=0) for f in range(frames)}
    tones = BEATS if beats else ()
    mixed = make_input(chirps, amplitude, noise, seed, tones=tones)
    clean = make_input(chirps, amplitude, noise, seed, tones=tones, interference=False)
    common = dict(channels=1, lanes=lanes, tap_bits=tap_bits, recip_bits=recip_bits, acc_frac=acc_frac)
    run_mixed = model.run_segment(mixed, cfg_per_frame=cancel, **common)
    run_clean = model.run_segment(clean, cfg_per_frame=cancel, **common)
    run_bypass = model.run_segment(mixed, cfg_per_frame=bypass, **common)
    residual = out_array(run_mixed) - out_array(run_clean)
    leaked = out_array(run_bypass) - out_array(run_clean)
    half = len(residual) // 2
    saturated = sum(1 for flags in run_mixed["sat"] if flags[0])
    ratio = np.sum(np.abs(residual[half:]) ** 2) / np.sum(np.abs(leaked[half:]) ** 2)
    return 10 * math.log10(ratio), saturated


CASES = [
    # tap bits, lanes, mu, delta, reciprocal bits, accumulator fraction bits
    (16, 1, 4, 4096, 7, None),
    (20, 1, 4, 4096, 7, None),
    (24, 1, 4, 4096, 7, None),
    (16, 2, 4, 4096, 7, None),
    (16, 1, 4, 4096, 4, None),
    (16, 1, 4, 4096, 7, 8),
    (16, 1, 3, 4096, 7, None),
    (16, 1, 5, 4096, 7, None),
    (16, 1, 4, 1024, 7, None),
    (16, 1, 4, 16384, 7, None),
]


def run_case(job):
    case, chirps, seed = job
    tap_bits, lanes, mu, delta, recip_bits, acc_frac = case
    with_beats = depth(chirps, tap_bits, lanes, mu, delta, recip_bits, acc_frac, True, seed=seed)
    without = depth(chirps, tap_bits, lanes, mu, delta, recip_bits, acc_frac, False, seed=seed)
    return case, with_beats, without


def main():
    parser = argparse.ArgumentParser(description="cancellation depth against canceller widths")
    parser.add_argument("--chirps", type=int, default=160)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--quick", action="store_true", help="first four cases, 40 chirps")
    args = parser.parse_args()
    cases = CASES[:4] if args.quick else CASES
    chirps = 40 if args.quick else args.chirps
    print(f"{chirps} chirps of {SLOTS_PER_CHIRP} slots, seed {args.seed}, depth in dB over the second half")
    print(f"{'taps':>4} {'lanes':>5} {'mu':>3} {'delta':>6} {'recip':>5} {'acc':>4} "
          f"{'beats':>6} {'no beats':>8} {'sat':>4}")
    jobs = [(case, chirps, args.seed) for case in cases]
    with multiprocessing.Pool(args.jobs) as pool:
        for case, with_beats, without in pool.imap(run_case, jobs):
            tap_bits, lanes, mu, delta, recip_bits, acc_frac = case
            acc_text = "full" if acc_frac is None else str(acc_frac)
            print(f"{tap_bits:>4} {lanes:>5} {mu:>3} {delta:>6} {recip_bits:>5} {acc_text:>4} "
                  f"{with_beats[0]:>6.1f} {without[0]:>8.1f} {with_beats[1] + without[1]:>4}",
                  flush=True)


if __name__ == "__main__":
    main()
