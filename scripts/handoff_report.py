#!/usr/bin/env python3
import argparse
import json
import sys

MODES = ("func", "func_aged", "shift", "shift_aged")
CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))


def figure(figures, name, source):
    if name not in figures:
        sys.exit(f"{source}: no figure {name}")
    return figures[name]


def read_paths(path):
    rows = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}: unread line: {line.rstrip()}")
            check, aged, fresh, start, end = fields
            rows.append((check, float(aged), float(fresh), start, end))
    if not rows:
        sys.exit(f"{path}: no paths")
    return rows


def read_flat(path):
    flat = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 7 or fields[:2] != ["figure", "flat"]:
                continue
            _, _, mode, corner, group, check, value = fields
            part = "inside" if group.startswith("inside_") else "edge"
            if value == "none":
                continue
            key = (mode, corner, part, check)
            flat[key] = min(flat.get(key, float(value)), float(value))
    if not flat:
        sys.exit(f"{path}: no flat figures")
    return flat


def read_verdict(path):
    lines = []
    with open(path) as source:
        for line in source:
            if line.startswith(("PASS:", "FAIL:")) or (lines and line.startswith("  ")):
                lines.append(line.rstrip())
            elif lines and not line.strip():
                lines.append("")
    if not any(line.startswith(("PASS:", "FAIL:")) for line in lines):
        sys.exit(f"{path}: no verdict of flat timing")
    return [line for line in lines if line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--flat-verdict", required=True)
    parser.add_argument("--level", nargs=5, action="append", metavar=("NAME", "LAYOUT", "REPORT", "SLOW_PATHS", "FAST_PATHS"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [
        "Aged and fresh timing of imc_chan and imc_top",
        "",
        "Worst slacks in ns. The level figures are sign-off's (report.json of each level's",
        "sign-off run, extracted at max RC for slow, nominal for typical and min RC for fast).",
        "The flat figures time the top with both partitions' netlists and parasitics,",
        "extracted at max RC for slow and min RC for fast (make flat-timing), at the slow and",
        "fast corners only. Aged modes add 4% late derate on every cell at the slow and typical",
        "corners and on clock-path cells at the fast corner.",
        "",
    ]
    reports = {}
    for name, layout, report_path, _, _ in args.level:
        with open(report_path) as source:
            report = json.load(source)
        if report.get("verdict") is None:
            sys.exit(f"{report_path}: no verdict")
        reports[name] = report
        lines.append(f"{name:<10}layout {layout}, sign-off run {report.get('name', name)} ({report_path}, {report['verdict']})")
    lines += ["", f"{'level':<10}{'corner':<8}{'check':<7}" + "".join(f"{mode:>12}" for mode in MODES)]
    for name, _, report_path, _, _ in args.level:
        figures = reports[name]["figures"]
        for corner, corner_name in CORNERS:
            for check in ("setup", "hold"):
                values = [figure(figures, f"{check}_slack_{mode}_{corner_name}_ns", report_path) for mode in MODES]
                lines.append(f"{name:<10}{corner:<8}{check:<7}" + "".join(f"{value:>12.3f}" for value in values))

    flat = read_flat(args.flat)
    for group, label in (("inside", "flat in"), ("edge", "flat edge")):
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                values = []
                for mode in MODES:
                    key = (mode, corner, group, check)
                    if key not in flat:
                        sys.exit(f"{args.flat}: no flat figure for {' '.join(key)}")
                    values.append(flat[key])
                lines.append(f"{label:<10}{corner:<8}{check:<7}" + "".join(f"{value:>12.3f}" for value in values))
    lines += [
        "",
        "Flat timing takes paths between registers only, so the top's sign-off judges the",
        "port paths. 'flat in' is the worst path inside one partition, 'flat edge' the worst",
        "across a partition's edge or between the clocks.",
        "",
        "Verdict of flat timing on these layouts, as make flat-timing gives it:",
    ]
    lines += read_verdict(args.flat_verdict) + [""]

    for name, _, _, slow_paths, fast_paths in args.level:
        for corner, path in (("slow", slow_paths), ("fast", fast_paths)):
            rows = read_paths(path)
            check = rows[0][0]
            lines += [
                f"Ten worst {check} endpoints of {name} in func_aged at the {corner} corner",
                f"(the hand-off's SPEF; fresh: the same endpoint with the aging derate taken out)",
                "",
                f"{'aged':>8}{'fresh':>8}  startpoint -> endpoint",
            ]
            for _, aged, fresh, start, end in rows:
                lines.append(f"{aged:>8.3f}{fresh:>8.3f}  {start} -> {end}")
            lines.append("")

    with open(args.out, "w") as sink:
        sink.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
