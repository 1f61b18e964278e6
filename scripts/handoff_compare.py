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
    timed = {}
    for path in paths:
        found = 0
        with open(path) as log:
            for line in log:
                fields = line.split()
                if len(fields) == 6 and fields[0] == "slack":
                    _, mode, corner, port, check, value = fields
                    slacks.setdefault((mode, corner), {})[(port, check)] = None if value == "none" else float(value)
                elif len(fields) == 7 and fields[0] == "reference":
                    _, mode, corner, port, check, kind, value = fields
                    kinds = timed.setdefault((mode, corner), {}).setdefault((port, check), {})
                    if value != "none":
                        kinds[kind] = float(value)
                else:
                    continue
                found += 1
        if not found:
            sys.exit(f"{path}: no port slacks")
    return slacks, timed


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


def shown(number):
    return "-" if number is None else f"{number:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--agreement", type=float, required=True)
    parser.add_argument("report")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    slacks, timed = read_logs(args.logs)
    items = read_signoff(args.report)
    if not slacks:
        sys.exit("no read-back logs")
    passed = failed = 0
    close = compared = 0
    agreement_rows = []
    rows = []
    for (mode, corner), ports in sorted(slacks.items()):
        names = {port for port, _ in ports}
        corner_name = CORNERS[corner]
        reference = timed.get((mode, corner))
        if reference is None:
            rows.append((mode, corner, "reference", "-", None, "-", None, "FAIL: no timing of the final layout"))
            reference = {}

        # Named ports: sign-off's items whose path starts or ends at a port,
        # against that port's worst slack of the same side. The timing of
        # the final layout must give the same figure of the same kind.
        named = {}
        agreed = True
        for kind in SETUP_KINDS + HOLD_KINDS:
            key = (kind, mode, corner_name)
            if key not in items:
                rows.append((mode, corner, kind, "-", None, "sign-off", None, "FAIL: no sign-off figure"))
                continue
            value, start, end = items[key]
            port = end if kind.startswith("output") else start
            if port not in names:
                continue
            check = "setup" if kind in SETUP_KINDS else "hold"
            own = reference.get((port, check), {}).get(kind)
            good = own is not None and abs(own - value) <= args.agreement
            agreed = agreed and good
            agreement_rows.append((mode, corner, kind, port, value, own, "pass" if good else "FAIL"))
            if (port, check) not in named or value < named[(port, check)][1]:
                named[(port, check)] = (kind, value)

        # The abstract writes recovery and removal checks as setup and hold
        # arcs, so an input's figure is the worst of both kinds. Where a check
        # of the other kind is worse anywhere in the top, sign-off's report
        # leaves the port's own figure unknown, and the timing of the final
        # layout gives it instead.
        for (port, check), (kind, value) in sorted(named.items()):
            measured = ports.get((port, check))
            others = [items[(other, mode, corner_name)][0] for other in MERGED.get(kind, ()) if (other, mode, corner_name) in items]
            source = "sign-off"
            if others and min(others) < value:
                source = "timed"
                kinds = reference.get((port, check), {})
                value = min(kinds.values()) if kinds else None
            if value is None:
                result = "FAIL: no timed figure"
            elif source == "timed" and not agreed:
                result = "FAIL: the timed layout disagrees with sign-off"
            elif measured is not None and abs(measured - value) <= args.tolerance:
                result = "pass"
            else:
                result = "FAIL"
            rows.append((mode, corner, kind, port, value, source, measured, result))

        # Every port: none may be worse than sign-off's worst of its kind.
        for check, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
            bound = min(items[(kind, mode, corner_name)][0] for kind in kinds if (kind, mode, corner_name) in items)
            values = [(value, port) for (port, side), value in ports.items() if side == check and value is not None]
            if not values:
                rows.append((mode, corner, f"every {check}", "-", bound, "sign-off", None, "FAIL: no timed port"))
                continue
            worst, port = min(values)
            good = worst >= bound - args.tolerance
            rows.append((mode, corner, f"every {check}", port, bound, "sign-off", worst, f"{'pass' if good else 'FAIL'} ({len(values)} ports)"))

        # Every port against the timed layout, as a figure only.
        for (port, check), value in ports.items():
            kinds = reference.get((port, check), {})
            if value is None or not kinds:
                continue
            compared += 1
            close += abs(value - min(kinds.values())) <= args.tolerance

    print(f"Timing of the final imc_top layout against the top's sign-off, agreement {args.agreement * 1000:.0f} ps")
    print()
    print(f"{'mode':<11}{'corner':<7}{'check':<14}{'port':<18}{'sign-off':>10}{'timed':>10}  result")
    for mode, corner, kind, port, value, own, result in agreement_rows:
        print(f"{mode:<11}{corner:<7}{kind:<14}{port:<18}{shown(value):>10}{shown(own):>10}  {result}")
        if result == "pass":
            passed += 1
        else:
            failed += 1
    print()
    print(f"Port slacks of the hand-off's imc_top abstract, tolerance {args.tolerance * 1000:.0f} ps")
    print()
    print(f"{'mode':<11}{'corner':<7}{'check':<14}{'port':<18}{'reference':>10}  {'from':<9}{'read-back':>10}  result")
    for mode, corner, kind, port, value, source, measured, result in rows:
        print(f"{mode:<11}{corner:<7}{kind:<14}{port:<18}{shown(value):>10}  {source:<9}{shown(measured):>10}  {result}")
        if result.startswith("pass"):
            passed += 1
        else:
            failed += 1

    print()
    print("'timed' rows take the port's own slack from the timing of the final layout, where sign-off names none.")
    print("'every' rows hold each port's worst slack against sign-off's worst of the whole top.")
    print(f"Not judged: {close} of {compared} port slacks of the abstract lie within {args.tolerance * 1000:.0f} ps of the timed layout.")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
