#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout
    return head + ("+local-changes" if changes.strip() else "")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", nargs=3, action="append", required=True, metavar=("LEVEL", "LAYOUT", "REPORT"))
    parser.add_argument("--target", nargs="+", action="append", required=True, metavar=("TARGET", "FILE"))
    args = parser.parse_args()

    sources = [f"{'level':<10}{'layout':<40}{'sign-off run':<16}{'verdict':<9}report"]
    for level, layout, report_path in args.source:
        with open(report_path) as source:
            report = json.load(source)
        if report.get("verdict") is None:
            print(f"{report_path}: no verdict")
            return 1
        sources.append(f"{level:<10}{layout:<40}{report.get('name', level):<16}{report['verdict']:<9}{report_path}")

    targets = {}
    for target, *files in args.target:
        for path in files:
            targets[os.path.relpath(path, args.folder)] = target

    # Every file in the folder must be one that a target built.
    found = set()
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), args.folder)
            if not name.startswith("MANIFEST.txt"):
                found.add(path)
    stray = sorted(found - set(targets))
    missing = sorted(set(targets) - found)
    if stray or missing:
        for path in stray:
            print(f"not built by the hand-off: {path}")
        for path in missing:
            print(f"missing: {path}")
        return 1

    revision = commit()
    rows = [f"{'file':<40}{'bytes':>12}  {'sha256':<64}  {'commit':<40}  target"]
    for path in sorted(found):
        full = os.path.join(args.folder, path)
        rows.append(f"{path:<40}{os.path.getsize(full):>12}  {checksum(full)}  {revision}  {targets[path]}")
    with open(args.out, "w") as sink:
        sink.write("\n".join(sources + [""] + rows) + "\n")
    print(f"{len(found)} files listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
