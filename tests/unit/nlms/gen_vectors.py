#!/usr/bin/env python3
"""Write the canceller unit-test vectors from the reference model's slot function."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import imc_model  # noqa: E402

ZERO = [(0, 0)] * 16
HEADER_WORDS = 26


def clip(value):
    return max(-32768, min(32767, int(value)))


class Segment:
    """One lock: frames with their flags and the spectra the FFT delivers."""

    def __init__(self, flags, spectra):
        self.flags = flags
        self.spectra = spectra


def desired_from_history(history, coupling, k, noise, rng):
    acc_re = rng.randint(-noise, noise)
    acc_im = rng.randint(-noise, noise)
    for i, (c_re, c_im) in enumerate(coupling[k]):
        if i >= len(history):
            break
        s_re, s_im = history[i]
        acc_re += c_re * s_re + c_im * s_im
        acc_im += c_im * s_re - c_re * s_im
    return (clip(acc_re), clip(acc_im))


def build_segment(rng, frames, lanes, style):
    taps = 4 * lanes
    coupling = [[(rng.uniform(-0.6, 0.6), rng.uniform(-0.6, 0.6)) for _ in range(taps)]
                for _ in range(8)]
    history = [[] for _ in range(8)]
    spectra = [ZERO, ZERO]
    flags = []
    for frame in range(frames):
        flag = {"en": 1, "adapt": 1, "tap_clr": 0, "mu": 3, "delta": 64}
        if style == "normal":
            flag["mu"] = rng.choice((1, 2, 3, 4))
            flag["delta"] = rng.choice((16, 64, 64, 300))
            if frame % 7 == 5:
                flag["adapt"] = 0
            if frame == 9:
                flag["tap_clr"] = 1
            if frame == 12:
                flag["tap_clr"] = 1
                flag["adapt"] = 0
            if frame == 15:
                flag["en"] = 0
        else:
            flag["mu"] = rng.choice((0, 0, 1, 7, 15))
            flag["delta"] = rng.choice((0, 0, 1, 65535, 200))
            flag["adapt"] = 1 if frame % 5 != 3 else 0
            if frame == 6:
                flag["tap_clr"] = 1
        flags.append(flag)
        # spectrum delivered in this frame, processed two frames on
        spectrum = [(0, 0)] * 16
        for k in range(8):
            if style == "normal":
                amplitude = rng.choice((300, 3000, 12000))
            else:
                amplitude = rng.choice((0, 2, 3, 32767, 32768))
            ref = (clip(rng.randint(-amplitude, amplitude)), clip(rng.randint(-amplitude, amplitude)))
            history[k] = [ref] + history[k]
            spectrum[15 - k] = ref
            if style == "normal":
                spectrum[k] = desired_from_history(history[k], coupling, k, 50, rng)
            else:
                spectrum[k] = (clip(rng.choice((-32768, 32767, rng.randint(-40, 40)))),
                               clip(rng.choice((-32768, 32767, rng.randint(-40, 40)))))
        spectra.append(spectrum)
    return Segment(flags, spectra)


# Frames of the skip segment whose listed slots get a desired sample that
# drives the error past full scale, and the flags of each frame.
SKIP_SATURATE = {6: (2, 7), 9: (0, 4), 10: (5, 6, 7), 11: (7,), 12: (7,)}
SKIP_FLAGS = {7: {"tap_clr": 1}, 9: {"adapt": 0}, 11: {"en": 0}, 13: {"tap_clr": 1, "adapt": 0}}


def saturating(unit, spectrum, k, flag):
    """A desired sample whose error saturates against the slot's filter sum."""
    line = [spectrum[15 - k]] + unit.lines[k][:-1]
    probe = imc_model.nlms_slot((0, 0), line, unit.taps[k], tap_clr=flag["tap_clr"])
    y_re, y_im = probe["y"]
    if max(abs(y_re), abs(y_im)) < 1 << 14:
        raise ValueError(f"slot {k}: filter sum {probe['y']} too small to saturate the error")
    return (32767 if y_re < 0 else -32768, 32767 if y_im < 0 else -32768)


# Normal frames that adapt, with errors saturated in chosen slots of adapting,
# non-adapting, disabled and tap-clear neighbours. The model runs along, so
# that each saturating desired sample is set against the current taps.
def build_skip_segment(rng, frames, lanes):
    taps = 4 * lanes
    coupling = [[(rng.uniform(-0.6, 0.6), rng.uniform(-0.6, 0.6)) for _ in range(taps)]
                for _ in range(8)]
    history = [[] for _ in range(8)]
    unit = imc_model.Channel(taps, imc_model.TAP_BITS[lanes])
    spectra = [ZERO, ZERO]
    flags = []
    for frame in range(frames):
        flag = {"en": 1, "adapt": 1, "tap_clr": 0, "mu": 3, "delta": 64}
        flag.update(SKIP_FLAGS.get(frame, {}))
        flags.append(flag)
        spectrum = [(0, 0)] * 16
        for k in range(8):
            amplitude = rng.choice((3000, 12000))
            ref = (clip(rng.randint(-amplitude, amplitude)), clip(rng.randint(-amplitude, amplitude)))
            history[k] = [ref] + history[k]
            spectrum[15 - k] = ref
            spectrum[k] = desired_from_history(history[k], coupling, k, 50, rng)
        spectra.append(spectrum)
        current = spectra[frame]
        for k in SKIP_SATURATE.get(frame, ()):
            current[k] = saturating(unit, current, k, flag)
        record = {}
        unit.cancel(current, {"en": flag["en"], "mu": flag["mu"], "delta": flag["delta"]}, flag["adapt"],
                    flag["tap_clr"], record)
        saturated = [k for k, slot in enumerate(record["slots"]) if slot["sat"] & imc_model.SAT_E]
        if flag["en"] and sorted(saturated) != sorted(SKIP_SATURATE.get(frame, ())):
            raise ValueError(f"frame {frame}: errors of slots {saturated} saturate")
    return Segment(flags, spectra)


# Near-zero and rising delay lines with DELTA = 0 and MU alternating 0 and
# 15, so that each lane's shifter takes every step exponent. Frames 2 to 9
# put one sample of power 2^k into subband k and zeros behind it, so the
# shift runs from -6 (one sample of 1 LSB) up while it ages through both
# lanes. From frame 12 each subband takes a sample of twice the power every
# frame, from 2^RAMP_START[k], up to full scale. Those frames clear the taps,
# so that the filter sum stays small and no error saturates.
RAMP_START = (4, 5, 11, 12, 18, 19, 24, 25)
RAMP_FRAMES = 14


def power_sample(bits, rng):
    """A sample of power 2^bits, or full scale on both parts past 2^30."""
    if bits >= 31:
        return (-32768, -32768)
    if bits == 30:
        return (-32768, 0)
    size = 1 << (bits // 2)
    if bits % 2 == 0:
        return (rng.choice((-1, 1)) * size, 0)
    return (rng.choice((-1, 1)) * size, rng.choice((-1, 1)) * size)


def build_shift_segment(rng, lanes):
    taps = 4 * lanes
    unit = imc_model.Channel(taps, imc_model.TAP_BITS[lanes])
    ramp_from = 2 + taps + 2
    spectra = [list(ZERO), list(ZERO)]
    flags = []
    seen = set()
    for frame in range(ramp_from + RAMP_FRAMES):
        ramp = frame >= ramp_from
        flag = {"en": 1, "adapt": 1, "tap_clr": int(ramp), "mu": 0 if frame % 2 == 0 else 15, "delta": 0}
        flags.append(flag)
        spectra.append(list(ZERO))
        current = spectra[frame]
        for k in range(8 if frame > 0 else 0):
            if frame == 2:
                current[15 - k] = power_sample(k, rng)
            elif ramp:
                current[15 - k] = power_sample(RAMP_START[k] + frame - ramp_from, rng)
            # a desired sample a little off the filter sum, so that e is small and not zero
            line = [current[15 - k]] + unit.lines[k][:-1]
            y_re, y_im = imc_model.nlms_slot((0, 0), line, unit.taps[k], tap_clr=flag["tap_clr"])["y"]
            offset = [rng.choice((-1, 1)) * rng.randint(20, 300) for _ in range(2)]
            current[k] = (clip((y_re >> 14) + offset[0]), clip((y_im >> 14) + offset[1]))
        record = {}
        unit.cancel(current, {"en": 1, "mu": flag["mu"], "delta": 0}, 1, flag["tap_clr"], record)
        for k, slot in enumerate(record["slots"]):
            if slot["skip"] or slot["ne"] == (0, 0):
                continue
            for lane in range(lanes):
                if any(sample != (0, 0) for sample in unit.lines[k][4 * lane:4 * lane + 4]):
                    seen.add((lane, slot["shift"]))
    missed = [(lane, shift) for lane in range(lanes) for shift in range(-6, SHIFT_MAX[lanes] + 1)
              if (lane, shift) not in seen]
    if missed:
        raise ValueError(f"shift stretch at {lanes} lanes misses (lane, shift) {missed}")
    return Segment(flags, spectra)


# One lane sums four samples into P, so m stops at 33 and the shift at 42.
SHIFT_MAX = {1: 42, 2: 43}


def word(value):
    return value & 0xFFFFFFFF


def pack(pair):
    return ((pair[1] & 0xFFFF) << 16) | (pair[0] & 0xFFFF)


def run_segment(segment, lanes, first):
    tap_bits = imc_model.TAP_BITS[lanes]
    unit = imc_model.Channel(4 * lanes, tap_bits)
    records = []
    for frame, flag in enumerate(segment.flags):
        cfg = {"en": flag["en"], "mu": flag["mu"], "delta": flag["delta"]}
        record = {}
        errors, _ = unit.cancel(segment.spectra[frame], cfg, flag["adapt"], flag["tap_clr"], record)
        header = ((1 << 31) if (first and frame == 0) else 0) | (flag["en"] << 24) \
            | (flag["adapt"] << 23) | (flag["tap_clr"] << 22) | (flag["mu"] << 16) | flag["delta"]
        words = [header]
        delivered = segment.spectra[frame + 1]
        words += [pack(delivered[k]) for k in range(8)]
        words += [pack(delivered[15 - k]) for k in range(8)]
        words += [pack(errors[k]) for k in range(8)]
        sat_bits = 0
        for k, slot in enumerate(record["slots"]):
            if slot["sat"] & imc_model.SAT_E:
                sat_bits |= 1 << (2 * k)
            if slot["sat"] & imc_model.SAT_TAP:
                sat_bits |= 1 << (2 * k + 1)
        words.append(sat_bits)
        for k in range(8):
            for tap_re, tap_im in unit.taps[k]:
                words += [word(tap_re), word(tap_im)]
        records.append(words)
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    for lanes in (1, 2):
        rng = random.Random(args.seed + lanes)
        segments = [build_segment(rng, 20, lanes, "normal"),
                    build_segment(rng, 14, lanes, "stress"),
                    build_segment(rng, 8, lanes, "normal"),
                    build_skip_segment(rng, 16, lanes),
                    build_shift_segment(rng, lanes)]
        records = []
        for segment in segments:
            records += run_segment(segment, lanes, True)
        length = HEADER_WORDS + 16 * 4 * lanes
        assert all(len(record) == length for record in records)
        path = os.path.join(HERE, f"vectors_l{lanes}.hex")
        with open(path, "w") as handle:
            handle.write(f"// Generated by tests/unit/nlms/gen_vectors.py --seed {args.seed}"
                         " from the reference model; do not edit.\n")
            handle.write(f"{len(records):08x}\n{length:08x}\n")
            for record in records:
                handle.write("\n".join(f"{value:08x}" for value in record) + "\n")
        print(f"{path}: {len(records)} frames of {length} words")


if __name__ == "__main__":
    main()
