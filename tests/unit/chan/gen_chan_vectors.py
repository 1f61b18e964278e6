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
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--enable", type=int, default=0, help="canceller enabled (needs the real canceller)")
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
    frames = args.frames + 16
    cfg = {frame: {"en": args.enable} for frame in range(frames)}
    result = imc_model.run_segment(samples, coefs=coefs, cfg_per_frame=cfg, channels=1)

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
    with open(os.path.join(args.out, "coef.hex"), "w") as handle:
        for value in coefs:
            handle.write(f"{value & 0xFFFF:04x}\n")
    print(f"{count} slots, {len(result['nrg'][:args.frames])} blocks written to {args.out}")


if __name__ == "__main__":
    main()
