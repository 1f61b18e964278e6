#!/usr/bin/env python3
"""Write stimulus and expected results of the imc_chan stream bench from the model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import imc_model  # noqa: E402


def word(re_part, im_part):
    return ((im_part & 0xFFFF) << 16) | (re_part & 0xFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--frames", type=int, default=20)
    parser.add_argument("--lanes", type=int, default=2, help="MAC lanes of the partition")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--branch-sum", type=int, default=0,
                        help="instead of the prototype, equal coefficients with this sum of magnitudes per "
                             "branch, and samples that drive block 6 to the largest rotated sums")
    parser.add_argument("--enable", type=int, default=0,
                        help="1: canceller on, with adapting, forced-off, detector-driven and tap-clear frames")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    count = 8 * args.frames
    samples = []
    empty = []
    for n in range(count):
        kind = rng.random()
        if kind < 0.05:
            value = (0, 0)
            empty.append(1)
        else:
            if kind < 0.15:
                value = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
            else:
                value = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            empty.append(0)
        samples.append((value,))

    coefs = imc_model.load_proto()
    if args.branch_sum:
        third = args.branch_sum // 3
        coefs = [third] * 32 + [args.branch_sum - 2 * third] * 16

        # Term n of block 6 reads sample 55 - n and is negated for n = 16 to 31.
        for n in range(48):
            level = 32767 if 16 <= n < 32 else -32768
            samples[55 - n] = ((level, level),)
            empty[55 - n] = 0
    # PER-FRAME CONTROLS
    # adapt_mode 1 forces adapting and 2 stops it; 0 lets the detector decide.
    frames = args.frames + 20
    cfg = {}
    tap_clr = []
    for frame in range(frames):
        if not args.enable:
            cfg[frame] = {"en": 0, "mu": 3, "delta": 64}
            continue
        mode = 2 if frame < 4 else (1 if frame < 12 else rng.choice((0, 1, 1, 2)))
        cfg[frame] = {"en": 1, "mu": rng.choice((2, 3, 4, 6)), "delta": rng.choice((0, 16, 64, 4096)),
                      "adapt_mode": mode, "thr_on": 1 << 22, "thr_off": 1 << 21}
        if frame in (9, 17):
            tap_clr.append(frame)
    result = imc_model.run_segment(samples, coefs=coefs, cfg_per_frame=cfg, tap_clr_frames=tap_clr,
                                   lanes=args.lanes, channels=1)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "samples.hex"), "w") as handle:
        for n in range(count):
            re_part, im_part = samples[n][0]
            handle.write(f"{empty[n]:01x}{word(re_part, im_part):08x}\n")
    with open(os.path.join(args.out, "out.hex"), "w") as handle:
        for n in range(count):
            re_part, im_part = result["out"][n][0]
            handle.write(f"{word(re_part, im_part):08x}\n")
    with open(os.path.join(args.out, "nrg.hex"), "w") as handle:
        for values in result["nrg"][:args.frames]:
            handle.write(f"{values[0] & 0xFFFFFFFF:08x}\n")
    with open(os.path.join(args.out, "ctl.hex"), "w") as handle:
        for frame in range(frames):
            step = cfg[frame]
            adapt = result["adapt"][frame] if frame < len(result["adapt"]) else 0
            clear = 1 if frame in tap_clr else 0
            word_value = (clear << 22) | (adapt << 21) | (step["en"] << 20) | (step["mu"] << 16) | step["delta"]
            handle.write(f"{word_value:06x}\n")
    with open(os.path.join(args.out, "coef.hex"), "w") as handle:
        for value in coefs:
            handle.write(f"{value & 0xFFFF:04x}\n")
    print(f"{count} slots, {len(result['nrg'][:args.frames])} blocks written to {args.out}")


if __name__ == "__main__":
    main()
