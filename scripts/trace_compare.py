#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

UNKNOWN = set("xXzZ")
ERROR_COUNTS = re.compile(r"(\d+) errors: (\d+) data mismatches, (\d+) outputs off the latency")


class TraceError(Exception):
    pass


# ALLOWED DIFFERENCES
# One entry a line: the signal, the condition under which it may differ
# ("always", or NAME=VALUE pairs joined by commas, read from the release
# line of the same edge and kind), and the reason. Three names of a
# condition are not signals: run=RUN limits the entry to one testbench run,
# from=EDGE to the lines of that edge and later, and since=NAME=VALUE to the
# lines from the first release line on which NAME reads VALUE. The signal
# may be a pattern (fnmatch), and in a run that the entry names every signal
# that it matches must differ. The signal "bench" with a run lets the
# release RTL fail the testbench in that run, and its trace is compared all
# the same. Blank lines and lines starting with # are skipped.
def read_allowed(path):
    entries = []
    if not path:
        return entries
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3:
            raise TraceError(f"{path}:{number}: an entry needs a signal, a condition and a reason")
        signal, condition, reason = fields
        entry = {"signal": signal, "terms": [], "run": None, "from": None, "since": None, "reason": reason,
                 "used": 0, "condition": condition, "signals": Counter(), "matched": set()}
        if condition != "always":
            for term in condition.split(","):
                if "=" not in term:
                    raise TraceError(f"{path}:{number}: condition term {term!r} is not NAME=VALUE")
                name, value = term.split("=", 1)
                if name == "run":
                    entry["run"] = value
                elif name == "from":
                    if not value.isdigit():
                        raise TraceError(f"{path}:{number}: from={value} is not an edge number")
                    entry["from"] = int(value)
                elif name == "since":
                    if "=" not in value:
                        raise TraceError(f"{path}:{number}: since={value} is not since=NAME=VALUE")
                    entry["since"] = tuple(value.split("=", 1))
                else:
                    entry["terms"].append((name, value))
        if signal == "bench" and (entry["run"] is None or entry["terms"] or entry["from"] is not None
                                  or entry["since"] is not None):
            raise TraceError(f"{path}:{number}: a bench entry takes run=RUN alone")
        entries.append(entry)
    return entries


def allowed(entries, signal, names, values, run, edge, since):
    for number, entry in enumerate(entries):
        if entry["signal"] == "bench" or not fnmatch.fnmatchcase(signal, entry["signal"]):
            continue
        if entry["run"] not in (None, run):
            continue
        if entry["from"] is not None and edge < entry["from"]:
            continue
        if entry["since"] is not None and (since[number] is None or edge < since[number]):
            continue
        if all(name in names and values[names[name]] == value for name, value in entry["terms"]):
            entry["used"] += 1
            entry["signals"][signal] += 1
            return True
    return False


# First edge of the release trace at which each since= condition holds, or
# None where it never does.
def since_edges(entries, headers, lines):
    edges = {}
    for number, entry in enumerate(entries):
        if entry["since"] is None:
            continue
        name, value = entry["since"]
        if not any(name in names for names in headers.values()):
            raise TraceError(f"since={name}={value}: {name} is not traced")
        edges[number] = None
        for kind, edge, values in lines:
            if name in headers[kind] and values[headers[kind].index(name)] == value:
                edges[number] = edge
                break
    return edges


def bench_allowed(entries, run):
    for entry in entries:
        if entry["signal"] == "bench" and entry["run"] == run:
            entry["used"] += 1
            return True
    return False


# TRACES
# With verdicts=("BENCH PASS", "BENCH FAIL") a run passes when the
# testbench finished, whatever its verdict.
def read_end(folder, run, verdicts=("BENCH PASS",)):
    path = os.path.join(folder, run + ".end")
    if not os.path.isfile(path):
        return None, f"no end record {path}"
    fields = open(path).read().strip().split(None, 1)
    if not fields:
        return None, f"empty end record {path}"
    code = fields[0]
    last = fields[1] if len(fields) > 1 else ""
    if code != "0" or last not in verdicts:
        return None, f"exit {code}, last line '{last}'"
    return True, None


def read_trace(path):
    """Header of each line kind, the edge lines in order and the end edge."""
    if not os.path.isfile(path):
        raise TraceError(f"no trace {path}")
    headers, lines, end = {}, [], None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if end is not None:
            raise TraceError(f"{path}:{number}: line after the end line")
        if fields[0] == "names":
            headers[fields[1]] = fields[2:]
        elif fields[0] == "end":
            end = int(fields[1])
        else:
            kind = fields[0]
            if kind not in headers:
                raise TraceError(f"{path}:{number}: {kind} line ahead of its names")
            if len(fields) != len(headers[kind]) + 2:
                raise TraceError(f"{path}:{number}: {len(fields) - 2} values for {len(headers[kind])} names")
            lines.append((kind, int(fields[1]), fields[2:]))
    if end is None:
        raise TraceError(f"{path}: no end line, so the trace is cut short")
    clk_edges = [edge for kind, edge, _ in lines if kind == "clk"]
    if not clk_edges:
        raise TraceError(f"{path}: no clk line")
    # The testbench may finish within a quarter period of its last edge.
    if clk_edges[-1] < end - 1:
        raise TraceError(f"{path}: last clk line at edge {clk_edges[-1]}, run ended at edge {end}")
    return headers, lines, end


def describe(release, current):
    release_unknown = any(c in UNKNOWN for c in release)
    current_unknown = any(c in UNKNOWN for c in current)
    if release_unknown and not current_unknown:
        return " (X in the release, a value now)"
    if current_unknown and not release_unknown:
        return " (X now, a value in the release)"
    return ""


# The testbench's count of its errors, as "N errors: M data mismatches, K
# outputs off the latency". None when the log has no such line.
def error_counts(folder, run):
    path = os.path.join(folder, run + ".log")
    if not os.path.isfile(path):
        return None
    found = None
    for line in open(path):
        match = ERROR_COUNTS.search(line)
        if match:
            found = tuple(int(value) for value in match.groups())
    return found


def compare_run(run, release_folder, current_folder, entries, show, release_verdict="pass"):
    """Problems, notes and differences of one run, and a summary line."""
    problems = []
    notes = []
    for label, folder in (("release", release_folder), ("current", current_folder)):
        if label == "release" and release_verdict == "ignore":
            ok, reason = read_end(folder, run, ("BENCH PASS", "BENCH FAIL"))
            counts = error_counts(folder, run)
            if ok and counts:
                notes.append(f"{run}: release RTL's verdict not judged; it ends with {counts[0]} errors, "
                             f"{counts[1]} of them data mismatches")
        else:
            ok, reason = read_end(folder, run)
        if ok:
            continue
        # An allowed failure of the release RTL may only be wrong output data.
        counts = error_counts(folder, run) if label == "release" else None
        if counts and counts[0] == counts[1] and counts[2] == 0 and bench_allowed(entries, run):
            notes.append(f"{run}: release RTL fails the testbench as allowed, on {counts[1]} data mismatches")
        else:
            problems.append(f"{run}: {label} RTL did not pass the testbench ({reason})")
    try:
        release_headers, release_lines, release_end = read_trace(os.path.join(release_folder, run + ".txt"))
        current_headers, current_lines, current_end = read_trace(os.path.join(current_folder, run + ".txt"))
    except TraceError as error:
        problems.append(f"{run}: {error}")
        return problems, notes, [], Counter(), f"{run:<12} not compared"
    if release_headers != current_headers:
        problems.append(f"{run}: the traces name different signals")
        return problems, notes, [], Counter(), f"{run:<12} not compared"

    indexes = {kind: {name: n for n, name in enumerate(names)} for kind, names in release_headers.items()}
    try:
        since = since_edges(entries, release_headers, release_lines)
    except TraceError as error:
        problems.append(f"{run}: {error}")
        return problems, notes, [], Counter(), f"{run:<12} not compared"
    for entry in entries:
        if entry["run"] == run and entry["signal"] != "bench":
            entry["matched"] |= {name for names in release_headers.values() for name in names
                                 if fnmatch.fnmatchcase(name, entry["signal"])}
    differences = []
    by_signal = Counter()
    waived = 0
    for (release_kind, release_edge, release_values), (current_kind, current_edge, current_values) in zip(
            release_lines, current_lines):
        if (release_kind, release_edge) != (current_kind, current_edge):
            problems.append(f"{run}: release line {release_kind} {release_edge} meets current line "
                            f"{current_kind} {current_edge}")
            break
        if release_values == current_values:
            continue
        names = release_headers[release_kind]
        for n, (release_value, current_value) in enumerate(zip(release_values, current_values)):
            if release_value == current_value:
                continue
            if allowed(entries, names[n], indexes[release_kind], release_values, run, release_edge, since):
                waived += 1
                continue
            by_signal[names[n]] += 1
            if len(differences) < show:
                differences.append(f"{run} edge {release_edge} {release_kind} {names[n]}: release {release_value}, "
                                   f"current {current_value}{describe(release_value, current_value)}")
    if len(release_lines) != len(current_lines) or release_end != current_end:
        problems.append(f"{run}: release trace has {len(release_lines)} lines to edge {release_end}, current "
                        f"{len(current_lines)} lines to edge {current_end}")

    edges = Counter(kind for kind, _, _ in release_lines)
    first = release_lines[0][1] if release_lines else 0
    summary = (f"{run:<12} edges {first} to {release_end}: {edges['clk']} clk, {edges['bus']} bus_clk, "
               f"{sum(by_signal.values())} differences, {waived} allowed")
    return problems, notes, differences, by_signal, summary


def main():
    parser = argparse.ArgumentParser(description="Compare the traces of two RTL versions cycle by cycle.")
    parser.add_argument("release", help="folder of the release's traces")
    parser.add_argument("current", help="folder of the current RTL's traces")
    parser.add_argument("--runs", required=True, help="testbench runs, separated by spaces")
    parser.add_argument("--allow", help="list of allowed differences")
    parser.add_argument("--show", type=int, default=10, help="differences printed for each run")
    parser.add_argument("--release-verdict", choices=("pass", "ignore"), default="pass",
                        help="ignore: the release RTL's runs must finish, with either verdict")
    args = parser.parse_args()

    try:
        entries = read_allowed(args.allow)
    except (OSError, TraceError) as error:
        print(f"TRACE FAIL: {error}")
        return 1

    runs = args.runs.split()
    if not runs:
        print("TRACE FAIL: no run given")
        return 1
    failed = False
    totals = Counter()
    for run in runs:
        problems, notes, differences, by_signal, summary = compare_run(run, args.release, args.current, entries,
                                                                       args.show, args.release_verdict)
        print(summary)
        for line in notes + problems:
            print("  " + line)
        for line in differences:
            print("  " + line)
        if by_signal:
            common = ", ".join(f"{name} {count}" for name, count in by_signal.most_common(6))
            print(f"  differing signals: {common}")
        totals.update(by_signal)
        failed = failed or bool(problems) or bool(by_signal)

    # An entry of a compared run that allowed nothing is stale and fails, so
    # that the list stays as narrow as the differences.
    stale = 0
    for entry in entries:
        unit = "runs" if entry["signal"] == "bench" else "edges"
        print(f"allowed: {entry['signal']} when {entry['condition']}, {entry['used']} {unit} ({entry['reason']})")
        if entry["run"] in runs and entry["used"] == 0:
            print(f"  stale entry: {entry['signal']} in run {entry['run']} allowed nothing")
            stale += 1
        elif entry["run"] in runs and entry["matched"] - set(entry["signals"]):
            unused = " ".join(sorted(entry["matched"] - set(entry["signals"])))
            print(f"  stale entry: {entry['signal']} in run {entry['run']} matches {unused}, which never differ")
            stale += 1
    if failed or stale:
        print(f"TRACE FAIL: {sum(totals.values())} differences in {len(totals)} signals, {stale} stale entries")
        return 1
    waived = " but for the allowed differences" if any(entry["used"] for entry in entries) else ""
    print(f"TRACE PASS: {len(runs)} runs equal at every edge{waived}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
