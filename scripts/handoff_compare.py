#!/usr/bin/env python3
import argparse
import json
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SETUP_KINDS = ("setup", "output_setup", "recovery")
HOLD_KINDS = ("hold", "output_hold", "removal")
MERGED = {"setup": ("recovery",), "recovery": ("setup",), "hold": ("removal",), "removal": ("hold",)}


def read_logs(paths):
    slacks = {}
    for path in paths:
        found = 0
        with open(path) as log:
            for line in log:
                fields = line.split()
                if len(fields) != 6 or fields[0] != "slack":
                    continue
                _, mode, corner, port, check, value = fields
                slacks.setdefault((mode, corner), {})[(port, check)] = None if value == "none" else float(value)
                found += 1
        if not found:
            sys.exit(f"{path}: no port slacks")
    return slacks


def read_signoff(path):
    with open(path) as source:
        report = json.load(source)
    items = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in SETUP_KINDS + HOLD_KINDS:
            continue
        match = re.match(r"(-?[0-9.]+) ns \(at least 0\), (\S+) to (\S+)$", item["text"])
        if not match:
            sys.exit(f"unread sign-off item {item['name']}: {item['text']}")
        items[(kind, mode, corner)] = (float(match[1]), match[2], match[3])
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("report")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    slacks = read_logs(args.logs)
    items = read_signoff(args.report)
    passed = failed = 0
    print(f"Port slacks of the hand-off's imc_top abstract against the top's sign-off, tolerance {args.tolerance * 1000:.0f} ps")
    print()
    print(f"{'mode':<11}{'corner':<7}{'check':<14}{'port':<18}{'sign-off':>10}{'read-back':>11}  result")
    for (mode, corner), ports in sorted(slacks.items()):
        names = {port for port, _ in ports}
        corner_name = CORNERS[corner]
        rows = []

        # Named ports: sign-off's items whose path starts or ends at a port,
        # against that port's worst slack of the same side.
        named = {}
        for kind in SETUP_KINDS + HOLD_KINDS:
            key = (kind, mode, corner_name)
            if key not in items:
                rows.append((kind, "-", None, None, "FAIL: no sign-off figure"))
                continue
            value, start, end = items[key]
            port = end if kind.startswith("output") else start
            if port not in names:
                continue
            check = "setup" if kind in SETUP_KINDS else "hold"
            if (port, check) not in named or value < named[(port, check)][1]:
                named[(port, check)] = (kind, value)
        # The abstract writes recovery and removal checks as setup and hold
        # arcs, so an input's figure is the worst of both kinds. It equals
        # the item only where no check of the other kind is worse anywhere.
        for (port, check), (kind, value) in sorted(named.items()):
            measured = ports.get((port, check))
            others = [items[(other, mode, corner_name)][0] for other in MERGED.get(kind, ()) if (other, mode, corner_name) in items]
            if others and min(others) < value:
                result = f"FAIL: undecided, {MERGED[kind][0]} and {kind} are one arc in the abstract"
            elif measured is not None and abs(measured - value) <= args.tolerance:
                result = "pass"
            else:
                result = "FAIL"
            rows.append((kind, port, value, measured, result))

        # Every port: none may be worse than sign-off's worst of its kind.
        for check, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
            bound = min(items[(kind, mode, corner_name)][0] for kind in kinds if (kind, mode, corner_name) in items)
            timed = [(value, port) for (port, side), value in ports.items() if side == check and value is not None]
            if not timed:
                rows.append((f"every {check}", "-", bound, None, "FAIL: no timed port"))
                continue
            worst, port = min(timed)
            good = worst >= bound - args.tolerance
            rows.append((f"every {check}", port, bound, worst, f"{'pass' if good else 'FAIL'} ({len(timed)} ports)"))

        for check, port, value, measured, result in rows:
            shown = lambda number: "-" if number is None else f"{number:.4f}"
            print(f"{mode:<11}{corner:<7}{check:<14}{port:<18}{shown(value):>10}{shown(measured):>11}  {result}")
            if result.startswith("pass"):
                passed += 1
            else:
                failed += 1

    print()
    print("'every' rows hold each port's worst slack against sign-off's worst of the whole top.")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
