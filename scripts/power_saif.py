#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
STATES = ("T0", "T1", "TX", "TZ", "TC", "IG", "TB")


def read_saif(path):
    """Header figures and the nets of every instance path of a SAIF file."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"power-saif: {error}")
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s*\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", text)
    if not scale or not duration:
        sys.exit(f"power-saif: {path}: no TIMESCALE or DURATION")
    tick = int(scale.group(1)) * UNITS[scale.group(2)]
    token = re.compile(r"\(|\)|\\.|[^\s()\\]+|\s+")
    words = []
    word = ""
    for match in token.finditer(text):
        piece = match.group(0)
        if piece in ("(", ")") or piece.isspace():
            if word:
                words.append(word)
                word = ""
            if not piece.isspace():
                words.append(piece)
        else:
            word += piece[1:] if piece.startswith("\\") else piece
    if word:
        words.append(word)

    nets = {}
    path_stack = []
    kinds = []
    at = 0
    while at < len(words):
        word = words[at]
        if word == "(":
            keyword = words[at + 1]
            if keyword == "SAIFILE" and not kinds:
                kinds.append(keyword)
                at += 2
                continue
            if keyword == "INSTANCE":
                name = words[at + 2]
                if name in ("(", ")"):
                    name = ""
                    at += 2
                else:
                    at += 3
                path_stack.append(name)
                kinds.append("INSTANCE")
                continue
            if keyword in ("NET", "PORT") and words[at + 2] != ")":
                kinds.append(keyword)
                at += 2
                continue
            if kinds and kinds[-1] in ("NET", "PORT"):
                name = words[at + 1]
                at += 2
                counts = {}
                while words[at] == "(":
                    state, value, close = words[at + 1], words[at + 2], words[at + 3]
                    if state not in STATES or close != ")":
                        sys.exit(f"power-saif: {path}: unparsed state of {name}")
                    counts[state] = int(value)
                    at += 4
                if words[at] != ")" or "TC" not in counts:
                    sys.exit(f"power-saif: {path}: unparsed entry {name}")
                at += 1
                nets[(".".join(path_stack), name)] = counts
                continue
            depth = 1
            at += 1
            while depth:
                if at >= len(words):
                    sys.exit(f"power-saif: {path}: unbalanced parentheses")
                depth += {"(": 1, ")": -1}.get(words[at], 0)
                at += 1
            continue
        if word == ")":
            if kinds:
                if kinds.pop() == "INSTANCE":
                    path_stack.pop()
            at += 1
            continue
        sys.exit(f"power-saif: {path}: unparsed '{word}'")
    if not nets:
        sys.exit(f"power-saif: {path}: no nets")
    return tick, int(duration.group(1)), nets


def release(args):
    tick, duration, nets = read_saif(args.saif)
    counts = nets.get((args.scope, args.net))
    if counts is None:
        sys.exit(f"power-saif: {args.saif}: no net {args.net} in {args.scope}")
    if counts["TC"] != 1 or counts.get("T1", 0) == 0:
        sys.exit(f"power-saif: {args.net} rises {counts['TC']} times, not once")
    print(counts.get("T0", 0) + counts.get("TX", 0))


def table(args):
    tick, duration, nets = read_saif(args.saif)
    seconds = duration * tick
    rows = [(name, counts) for (scope, name), counts in nets.items() if scope == args.scope]
    if not rows:
        sys.exit(f"power-saif: {args.saif}: no nets in {args.scope}")
    with open(args.out, "w") as out:
        out.write("net\tdensity_per_s\tduty\n")
        for name, counts in sorted(rows):
            out.write(f"{name}\t{counts['TC'] / seconds:.6e}\t{counts.get('T1', 0) / duration:.6f}\n")
    print(f"{len(rows)} nets of {args.scope} over {seconds * 1e9:.3f} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("release", help="ticks of the SAIF until NET rises")
    first.add_argument("saif")
    first.add_argument("--scope", required=True, help="instance path, dot-separated")
    first.add_argument("--net", required=True)
    first.set_defaults(run=release)
    second = commands.add_parser("table", help="density and duty of each net of one instance path")
    second.add_argument("saif")
    second.add_argument("--scope", required=True, help="instance path, dot-separated")
    second.add_argument("--out", required=True)
    second.set_defaults(run=table)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
