#!/usr/bin/env python3
"""Worst setup slack of a synthesized unit, by endpoint register group."""

import argparse
import re
import sys

ENDPOINT = re.compile(r"^Endpoint (\S+), slack (-?[0-9.]+), from (\S+)")


def group_name(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends", help="endpoint list of the synthesis, one line an endpoint")
    parser.add_argument("--groups", type=int, default=25)
    args = parser.parse_args()

    groups = {}
    with open(args.ends) as ends:
        for line in ends:
            match = ENDPOINT.match(line)
            if not match:
                continue
            pin, slack, start = match.group(1), float(match.group(2)), match.group(3)
            name = group_name(pin)
            worst = groups.get(name)
            if worst is None:
                groups[name] = [slack, 1, pin, start]
            else:
                worst[1] += 1
                if slack < worst[0]:
                    worst[0], worst[2], worst[3] = slack, pin, start

    if not groups:
        sys.exit(f"unit timing: no endpoint read from {args.ends}")

    ranked = sorted(groups.items(), key=lambda item: item[1][0])
    print(f"{'endpoint group':<22} {'ends':>5} {'worst ns':>9}  worst path")
    for name, (slack, count, pin, start) in ranked[:args.groups]:
        print(f"{name:<22} {count:>5} {slack:>9.3f}  {group_name(start)} -> {pin.rsplit('/', 1)[0]}")
    total = sum(count for _, count, _, _ in groups.values())
    failing = sum(1 for slack, _, _, _ in groups.values() if slack < 0)
    print(f"{total} endpoints in {len(groups)} groups, {failing} groups below zero")


if __name__ == "__main__":
    main()
