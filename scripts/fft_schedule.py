#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FRAME = 96
TRIVIAL = (0, 4)                  # twiddles -1 and -j

# FRAME SCHEDULE
# Phases of frame f. The inverse pass starts in phase 94 of frame f - 1, which
# is phase -2 here.
INVERSE_LOAD = 93 - FRAME         # written at the end of this phase
INVERSE_ISSUE = [-2, 6, 14, 22]   # stage s, slot j at INVERSE_ISSUE[s] + j
FORWARD_ISSUE = [None, 52, 60, 68]
READ_AFTER = 1                    # issue to the working set read
MULTIPLY_AFTER = 2                # issue to product
WRITE_AFTER = 3                   # issue to the end of the write-back cycle
FORWARD_END = 78
NEG_VALID = list(range(71, 79))   # bottom results of forward stage 3 to the energy unit
DIRECT = range(4, 8)              # inverse positions that take their subband's error straight


def forward_issue(stage, slot):
    if stage == 0:
        return 30 + 3 * slot
    return FORWARD_ISSUE[stage] + slot


def rotation_phases():
    uses = []
    for b in range(16):
        uses.append((4 + 3 * b, "forward rotation b=%d" % b))
    for m in range(16):
        uses.append((36 + 3 * m, "inverse rotation m=%d" % m))
    return uses


def bitrev(value):
    return int("{:04b}".format(value)[::-1], 2)


def pair(stage, index):
    span = 8 >> stage
    word = index & 7
    top = ((word >> stage) | (word << (4 - stage))) & 15
    return top, top | span, (top & (span - 1)) << stage


# RTL ORDER TABLE
def read_order(path, index_order):
    order = {}
    for inverse in (0, 1):
        for stage in range(4):
            order[(inverse, stage)] = list(range(8))
    if index_order:
        return order, []
    text = open(path).read()
    body = re.search(r"function \[2:0\] butterfly\(.*?endfunction", text, re.S)
    if not body:
        return order, ["no butterfly order function in %s" % path]
    entry = re.compile(r"6'b([01])_([01]{2})_([01]{3}):\s*butterfly\s*=\s*3'd([0-7]);")
    for inverse, stage, slot, index in entry.findall(body.group(0)):
        order[(int(inverse), int(stage, 2))][int(slot, 2)] = int(index)
    return order, []


def check(order, error_cycle, drain_phase):
    failures = []
    rows = []
    reads = []
    writes = {0: [], 1: []}

    # Inputs of both passes
    for position in range(16):
        if position in DIRECT:
            for frame in (-1, 0):
                writes[1].append((12 * position + error_cycle + FRAME * frame, position, -1))
        else:
            writes[1].append((INVERSE_LOAD, position, -1))
        writes[0].append((5 + 3 * position, position, -1))

    for inverse in (1, 0):
        for stage in range(4):
            indices = order[(inverse, stage)]
            if sorted(indices) != list(range(8)):
                failures.append("%s stage %d: order %s is not a permutation of 0 to 7"
                                % ("inverse" if inverse else "forward", stage, indices))
            for slot, index in enumerate(indices):
                issue = INVERSE_ISSUE[stage] + slot if inverse else forward_issue(stage, slot)
                top, bottom, twiddle = pair(stage, index)
                rows.append((inverse, stage, slot, index, issue, top, bottom, twiddle))
                for position in (top, bottom):
                    reads.append((issue + READ_AFTER, inverse, position, stage - 1,
                                  "%s stage %d butterfly %d" % ("inverse" if inverse else "forward", stage, index)))
                    writes[inverse].append((issue + WRITE_AFTER, position, stage))

    # Drain and spectrum read
    for m in range(16):
        reads.append((drain_phase + 3 * m, 1, bitrev(m), 3, "inverse output %d" % m))
    for k in range(8):
        for position in (bitrev(k), 15 - bitrev(k)):
            reads.append((79 + k, 0, position, 3, "spectrum pair %d" % k))

    # Every read finds the result of the stage before and nothing newer.
    for time, working_set, position, stage, name in reads:
        earlier = [w for w in writes[working_set] if w[1] == position and w[0] < time]
        last = max(earlier, key=lambda w: w[0]) if earlier else None
        if last is None or last[2] != stage:
            if last is None:
                found = "nothing"
            elif last[2] < 0:
                found = "the input of phase %d" % last[0]
            else:
                found = "stage %d of phase %d" % (last[2], last[0])
            failures.append("%s reads position %d in phase %d and finds %s" % (name, position, time, found))

    # One write a cycle to each position
    for working_set in (0, 1):
        seen = set()
        for time, position, stage in sorted({(w[0] % FRAME, w[1], w[2]) for w in writes[working_set]}):
            if (time, position) in seen:
                failures.append("%s position %d written twice in phase %d"
                                % ("inverse" if working_set else "forward", position, time))
            seen.add((time, position))

    forward_end = max(w[0] for w in writes[0] if w[2] >= 0)
    if forward_end > FORWARD_END:
        failures.append("forward pass ends in phase %d, after %d" % (forward_end, FORWARD_END))

    # The drain shares the inverse set's operand multiplexer with the butterflies.
    port = {}
    for inverse, stage, slot, index, issue, top, bottom, twiddle in rows:
        if inverse:
            port.setdefault((issue + READ_AFTER) % FRAME, []).append("inverse stage %d butterfly %d" % (stage, index))
    for m in range(16):
        port.setdefault((drain_phase + 3 * m) % FRAME, []).append("inverse output %d" % m)
    for phase in sorted(port):
        if len(port[phase]) > 1:
            failures.append("inverse operand multiplexer asked twice in phase %d: %s" % (phase, ", ".join(port[phase])))

    # Shared multiplier, every rotation included
    uses = {}
    for phase, name in rotation_phases():
        uses.setdefault(phase % FRAME, []).append(name)
    for inverse, stage, slot, index, issue, top, bottom, twiddle in rows:
        if twiddle not in TRIVIAL:
            name = "%s stage %d butterfly %d" % ("inverse" if inverse else "forward", stage, index)
            uses.setdefault((issue + MULTIPLY_AFTER) % FRAME, []).append(name)
    for phase in sorted(uses):
        if len(uses[phase]) > 1:
            failures.append("multiplier asked twice in phase %d: %s" % (phase, ", ".join(uses[phase])))

    # Energy unit and saturation flag see the last stage as in index order.
    neg = sorted((issue + WRITE_AFTER, bottom) for inverse, stage, slot, index, issue, top, bottom, twiddle in rows
                 if not inverse and stage == 3)
    expected = [(phase, 2 * i + 1) for i, phase in enumerate(NEG_VALID)]
    if neg != expected:
        failures.append("forward stage 3 gives bins %s to the energy unit, expected %s" % (neg, expected))

    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", nargs="?", default=os.path.join(ROOT, "rtl", "fft16.v"))
    parser.add_argument("--index-order", action="store_true",
                        help="ignore the order table and issue every stage in index order")
    parser.add_argument("--error-cycle", type=int, default=6,
                        help="cycle of the canceller's slot in which its error arrives")
    parser.add_argument("--drain-phase", type=int, default=34, help="phase in which inverse output 0 is read")
    parser.add_argument("--table", action="store_true", help="print the schedule")
    arguments = parser.parse_args()

    order, failures = read_order(arguments.rtl, arguments.index_order)
    rows, problems = check(order, arguments.error_cycle, arguments.drain_phase)
    failures += problems

    if arguments.table:
        print("pass     stage slot index issue multiply positions twiddle")
        for inverse, stage, slot, index, issue, top, bottom, twiddle in rows:
            multiply = (issue + MULTIPLY_AFTER) % FRAME if twiddle not in TRIVIAL else "-"
            print("%-8s %5d %4d %5d %5d %8s %4d,%-4d %7d" % ("inverse" if inverse else "forward", stage, slot,
                                                        index, issue % FRAME, multiply, top, bottom, twiddle))

    for failure in failures:
        print("FAIL " + failure)
    print("SCHEDULE FAIL" if failures else "SCHEDULE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
