#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

from power_activity import Dump, InputError, parse_value, table

BENCH = "imc_tb.dut"
PARTITION = BENCH + ".u_chan0"
SINGLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
DUAL = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SESSION_TOLERANCE = 0.01       # arcs printed to three digits against the instance total
LIBERTY_TOLERANCE = 0.002      # recomputed tool reading against the session
DUTY_TOLERANCE = 0.002         # simulated duty against sign-off's annotation
TOGGLE_TOLERANCE = 0.01        # simulated toggles against sign-off's annotation
PARTITIONS = 4


def fail(message):
    raise InputError(message)


# MACRO PORTS BY RELEASE
# Each macro port and the wrapper nets that drive its pins. MEN is the
# wrapper's enable gated by test_mode, which stays low in the workload.
def single_port(memory):
    return dict(memory=memory, cell=SINGLE, ports={"A": f"{memory}.port_"})


def two_port(memory):
    return dict(memory=memory, cell=DUAL, ports={"A": f"{memory}.port_a_", "B": f"{memory}.port_b_"})


SINGLE_PORT_RELEASE = [single_port("u_mem_ana"), single_port("one_lane.u_mem_ref"),
                       single_port("one_lane.u_mem_tap"), two_port("u_mem_syn")]
TWO_PORT_RELEASE = [two_port("u_mem_ana"), two_port("u_mem_ref"), two_port("u_mem_tap"), two_port("u_mem_syn")]
TWO_LANE_RELEASE = [single_port("u_mem_ana"), two_port("two_lanes.u_mem_ref"), two_port("two_lanes.u_mem_tap"),
                    two_port("u_mem_syn")]
RELEASES = {"2.1": TWO_PORT_RELEASE, "4.0": TWO_PORT_RELEASE, "5.0": SINGLE_PORT_RELEASE,
            "5.1": SINGLE_PORT_RELEASE, "6.0": SINGLE_PORT_RELEASE, "7.0": TWO_LANE_RELEASE}
GOAL_RELEASE = "2.1"           # the power goals are its sign-off figures
PERIOD_TOLERANCE = 0.001       # recorded clock period against the simulated one
DRIVEN = {"MEN": "men", "WEN": "wen", "REN": "ren", "ADDR": "addr", "DIN": "din"}
STATE_PINS = ("MEN", "WEN", "REN")


def instance_of(memory):
    return memory["memory"] + ".u_sram"


def pin_group(pin):
    # A_ADDR[3] -> ADDR, B_BIST_DIN[0] -> BIST, A_CLK -> CLK
    name = re.sub(r"\[\d+\]$", "", pin)
    port, _, rest = name.partition("_")
    if rest.startswith("BIST"):
        return port, "BIST"
    return port, rest


# LIBERTY
# Groups as (kind, argument, attributes, children). Simple attributes may
# end without a semicolon, as some lines of the kit's views do.
def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:"]+', text)
    position = 0

    def argument_text():
        nonlocal position
        depth = 0
        parts = []
        while position < len(tokens):
            word = tokens[position]
            position += 1
            if word == "(":
                depth += 1
                if depth == 1:
                    continue
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return "".join(parts).strip('"')
            parts.append(word)
        fail(f"{path}: unbalanced parentheses")

    def body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return attributes, children
            if word == ";":
                position += 1
                continue
            position += 1
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                position += 1
                attributes[word] = tokens[position].strip('"')
                position += 1
            elif following == "(":
                argument = argument_text()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group_attributes, group_children = body()
                    children.append((word, argument, group_attributes, group_children))
                else:
                    attributes[word] = argument
            else:
                fail(f"{path}: unparsed statement at {word} {following}")
        return attributes, children

    attributes, children = body()
    if len(children) != 1 or children[0][0] != "library":
        fail(f"{path}: no library group")
    return children[0]


def expand_pins(name):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def scalar(group, path, cell, pin):
    values = group[2].get("values")
    if values is None or "index_1" in group[2]:
        fail(f"{path}: {cell}/{pin} has a power table that is not scalar")
    return float(values)


def liberty_power(path):
    """Per cell: leakage (W) and each input pin's internal power groups (J per edge)."""
    library = parse_liberty(path)
    units = library[2]
    if units.get("leakage_power_unit") != "1nW":
        fail(f"{path}: leakage unit {units.get('leakage_power_unit')}, 1nW expected")
    if units.get("voltage_unit") != "1V" or units.get("capacitive_load_unit") != "1,pf":
        fail(f"{path}: internal power unit is not 1 pJ (1 V and 1 pF)")
    cells = {}
    for kind, name, attributes, children in library[3]:
        if kind != "cell":
            continue
        pins = defaultdict(list)

        def visit(groups, inherited):
            for child_kind, argument, child_attributes, grandchildren in groups:
                if child_kind in ("pin", "bus"):
                    direction = child_attributes.get("direction", inherited)
                    for group in grandchildren:
                        if group[0] != "internal_power":
                            continue
                        rise = fall = None
                        for table_group in group[3]:
                            if table_group[0] == "rise_power":
                                rise = scalar(table_group, path, name, argument)
                            elif table_group[0] == "fall_power":
                                fall = scalar(table_group, path, name, argument)
                        if rise is None or fall is None:
                            fail(f"{path}: {name}/{argument} has an internal power group without rise or fall")
                        if direction == "input":
                            for pin in expand_pins(argument):
                                pins[pin].append(dict(when=group[2].get("when", ""), rise=rise * 1e-12,
                                                      fall=fall * 1e-12))
                    visit(grandchildren, direction)

        visit(children, None)
        if "cell_leakage_power" not in attributes:
            fail(f"{path}: {name} has no cell_leakage_power")
        cells[name] = dict(leakage=float(attributes["cell_leakage_power"]) * 1e-9, pins=dict(pins))
    return cells


# CONDITIONS
class Condition:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"\w+|[!&|*+()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            fail(f"condition '{text}' holds an operator that is not handled")
        self.position = 0
        self.tree = self.parse_or() if self.tokens else ("true",)
        if self.position != len(self.tokens):
            fail(f"condition '{text}' is not parsed to its end")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        left = self.parse_and()
        while self.peek() in ("|", "+"):
            self.position += 1
            left = ("or", left, self.parse_and())
        return left

    def parse_and(self):
        left = self.parse_not()
        while self.peek() in ("&", "*"):
            self.position += 1
            left = ("and", left, self.parse_not())
        return left

    def parse_not(self):
        word = self.peek()
        self.position += 1
        if word == "!":
            return ("not", self.parse_not())
        if word == "(":
            inner = self.parse_or()
            if self.peek() != ")":
                fail(f"condition '{self.text}' has an open parenthesis")
            self.position += 1
            return inner
        if word is None or not re.match(r"^\w+$", word):
            fail(f"condition '{self.text}' is not parsed at {word}")
        return ("pin", word)

    def pins(self, node=None):
        node = node or self.tree
        if node[0] == "true":
            return set()
        if node[0] == "pin":
            return {node[1]}
        return set().union(*(self.pins(child) for child in node[1:]))

    def holds(self, state, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "true":
            return True
        if kind == "pin":
            return state[node[1]]
        if kind == "not":
            return not self.holds(state, node[1])
        if kind == "and":
            return self.holds(state, node[1]) and self.holds(state, node[2])
        return self.holds(state, node[1]) or self.holds(state, node[2])

    def independent_duty(self, duties, node=None):
        # The timer's reading: every pin of the condition independent of the others.
        node = node or self.tree
        kind = node[0]
        if kind == "true":
            return 1.0
        if kind == "pin":
            return duties[node[1]]
        if kind == "not":
            return 1.0 - self.independent_duty(duties, node[1])
        first = self.independent_duty(duties, node[1])
        second = self.independent_duty(duties, node[2])
        if kind == "and":
            return first * second
        return 1.0 - (1.0 - first) * (1.0 - second)


# SESSION
SESSION_ROW = re.compile(r"^power:  (\S+) (.*?) +(-?[0-9.]+(?:e[+-]\d+)?) +(-?[0-9.]+(?:e[+-]\d+)?) "
                         r"+(-?[0-9.]+(?:e[+-]\d+)?) +(-?[0-9.]+(?:e[+-]\d+)?)(?: no pg_pin)?$")
OUTPUT_ROW = re.compile(r"^power: (\S+) -> (\S+) +([0-9.e+-]+) +([0-9.e+-]+) +([0-9.e+-]+) +([0-9.e+-]+) "
                        r"+([0-9.e+-]+)(?: no pg_pin)?$")


def read_tsv(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_session(folder):
    macros = {}
    for row in read_tsv(os.path.join(folder, "macros.tsv"),
                        ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        macros[row["instance"]] = dict(cell=row["cell"], internal=float(row["internal_w"]),
                                       switching=float(row["switching_w"]), leakage=float(row["leakage_w"]),
                                       total=float(row["total_w"]), arcs=[], pins={})
    if not macros:
        fail(f"{folder}/macros.tsv: no macro")
    for row in read_tsv(os.path.join(folder, "pins.tsv"), ["instance", "pin", "density_per_s", "duty", "origin"]):
        if row["instance"] not in macros:
            fail(f"{folder}/pins.tsv: {row['instance']} is not in macros.tsv")
        macros[row["instance"]]["pins"][row["pin"]] = dict(density=float(row["density_per_s"]),
                                                           duty=float(row["duty"]), origin=row["origin"])

    # Arcs: one row per pin and condition, in the instance's own section.
    path = os.path.join(folder, "arcs.txt")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    current = None
    pin = None
    for number, line in enumerate(lines, 1):
        if not line.startswith("power:"):
            continue
        match = re.match(r"^power: find power (\S+)$", line)
        if match:
            current = macros.get(match.group(1).replace("\\", ""))
            if current is None:
                fail(f"{path}:{number}: {match.group(1)} is not in macros.tsv")
            current["sections"] = current.get("sections", 0) + 1
            continue
        if current is None:
            fail(f"{path}:{number}: a line before the first macro's section")
        match = re.match(r"^power: internal (input|output) \S+/(\S+) cap ", line)
        if match:
            pin = match.group(2)
            continue
        if re.match(r"^power: +when +act/ns", line) or line.startswith("power: switching "):
            continue
        match = SESSION_ROW.match(line)
        if match and match.group(1) == pin:
            current["arcs"].append(dict(pin=pin, when=match.group(2).strip(), density=float(match.group(3)) * 1e9,
                                        duty=float(match.group(4)), energy=float(match.group(5)),
                                        power=float(match.group(6))))
            continue
        match = OUTPUT_ROW.match(line)
        if match and match.group(2) == pin:
            current["arcs"].append(dict(pin=pin, when="", density=float(match.group(3)) * 1e9,
                                        duty=float(match.group(4)), energy=float(match.group(6)),
                                        power=float(match.group(7))))
            continue
        fail(f"{path}:{number}: unparsed line {line[:60]}")

    for name, macro in macros.items():
        if macro.get("sections") != 1:
            fail(f"{path}: {macro.get('sections', 0)} sections for {name}, one expected")
        total = sum(arc["power"] for arc in macro["arcs"])
        if abs(total - macro["internal"]) > SESSION_TOLERANCE * macro["internal"]:
            fail(f"{path}: the arcs of {name} add to {total * 1e3:.4f} mW, the instance reads "
                 f"{macro['internal'] * 1e3:.4f} mW")
    return macros


# SIGN-OFF'S POWER SCRIPT
# The script names its inputs under the folder in which sign-off wrote it.
# Inputs under that folder are read from the folder given, which may be a
# copy, so that a later sign-off run in the old place changes nothing here.
def signoff_inputs(folder):
    path = os.path.join(folder, "power.tcl")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.M)
    annotation = re.search(r'^set ::so::annotate "([^"]+)"$', text, re.M)
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    if not here or not annotation or not libraries:
        fail(f"{path}: no folder, annotation or Liberty list")
    written = os.path.dirname(here.group(1).rstrip("/")) + "/"
    given = os.path.dirname(os.path.abspath(folder)) + "/"

    def local(name):
        return given + name[len(written):] if name.startswith(written) else name

    return local(annotation.group(1)), [local(name) for name in re.findall(r'"([^"]+)"', libraries.group(1))]


# ANNOTATION
def read_annotation(path, instances):
    # Sign-off's activity of each macro pin (transitions per second, duty),
    # to six digits where the session prints three.
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    wanted = {name.replace("\\", "") + "." for name in instances}
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            for prefix in wanted:
                if name.startswith(prefix):
                    activity[(prefix[:-1], name[len(prefix):])] = (float(match.group(2)), float(match.group(3)))
    return activity


# SIMULATED PINS
def read_status_end(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(r"^finish (\d+)$", text, re.M)
    if not match:
        fail(f"{path}: no finish time")
    return int(match.group(1))


def simulate_pins(path, end, memories):
    """Per macro port: cycle counts of each enable state and the transitions of each pin."""
    dump = Dump(path)
    clock = dump.find(BENCH + ".clk")["id"]
    reset = dump.find(BENCH + ".rst_n")["id"]
    test_mode = dump.find(BENCH + ".test_mode")["id"]
    signals = {}
    for memory in memories:
        for port, prefix in memory["ports"].items():
            for pin, net in DRIVEN.items():
                signals[(memory["memory"], port, pin)] = dump.find(f"{PARTITION}.{prefix}{net}")
    widths = {variable["id"]: variable["width"] for variable in signals.values()}
    widths.update({clock: 1, reset: 1, test_mode: 1})
    values = {code: (0, (1 << width) - 1) for code, width in widths.items()}
    men_of = {(memory, port): signals[(memory, port, "MEN")]["id"] for memory, port, pin in signals}

    states = defaultdict(Counter)
    edges = defaultdict(Counter)     # (memory, port, pin) -> (rise or fall, MEN after) -> bit transitions
    unknown = Counter()
    duty = Counter()
    window = dict(open=False, cycles=0, first=None, last=None, time=None, test_mode=0)

    def close(time, changed):
        if time is None:
            return
        if not window["open"]:
            if values[reset] == (1, 0) and reset in changed:
                window["open"] = True
            return
        if values[test_mode] != (0, 0):
            window["test_mode"] += 1
        if clock in changed and changed[clock] == (0, 0) and values[clock] == (1, 0):
            window["cycles"] += 1
            window["first"] = time if window["first"] is None else window["first"]
            window["last"] = time
            for (memory, port), men in men_of.items():
                state = []
                for pin in STATE_PINS:
                    code = signals[(memory, port, pin)]["id"]
                    value, mask = changed.get(code, values[code])
                    if mask:
                        unknown[(memory, port, pin)] += 1
                    state.append(bool(value))
                    duty[(memory, port, pin)] += value
                states[(memory, port)][tuple(state)] += 1
        for key, variable in signals.items():
            code = variable["id"]
            if code not in changed:
                continue
            (old, old_mask), (new, new_mask) = changed[code], values[code]
            if old_mask or new_mask:
                unknown[key] += 1
                continue
            men_after = values[men_of[key[:2]]][0] == 1
            rises = ~old & new
            falls = old & ~new
            edges[key][("rise", men_after)] += bin(rises).count("1")
            edges[key][("fall", men_after)] += bin(falls).count("1")

    changed = {}
    time = None
    for line in dump.handle:
        dump.line_number += 1
        head = line[:1]
        if not head.strip():
            continue
        if head == "#":
            close(time, changed)
            changed = {}
            try:
                time = int(line[1:])
            except ValueError:
                fail(f"{path}:{dump.line_number}: unparsed time {line.strip()}")
            window["time"] = time
        elif head in "01xzXZ":
            code = line[1:].strip()
            if code in widths:
                changed.setdefault(code, values[code])
                values[code] = (1, 0) if head == "1" else (0, 0) if head == "0" else (0, 1)
        elif head in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                fail(f"{path}:{dump.line_number}: unparsed vector change")
            if parts[1] in widths:
                try:
                    new = parse_value(parts[0], widths[parts[1]])
                except ValueError:
                    fail(f"{path}:{dump.line_number}: unparsed value {parts[0][:40]}")
                changed.setdefault(parts[1], values[parts[1]])
                values[parts[1]] = new
        elif head not in "rRsS$":
            fail(f"{path}:{dump.line_number}: unparsed line {line.strip()[:40]}")
    close(time, changed)
    dump.handle.close()

    if window["time"] != end:
        fail(f"{path}: the dump ends at {window['time']} ps, the run at {end} ps")
    if window["cycles"] < 2:
        fail(f"{path}: no clock edges after the reset release")
    if window["test_mode"]:
        fail(f"{path}: test_mode is set in the window, so MEN is not the wrapper's enable")
    enable_unknown = {key: count for key, count in unknown.items() if key[2] in STATE_PINS}
    if enable_unknown:
        key, count = next(iter(enable_unknown.items()))
        fail(f"{path}: {key[0]} {key[1]}_{key[2]} unknown in {count} cycles of the window")
    period = (window["last"] - window["first"]) / (window["cycles"] - 1) * 1e-12
    return dict(cycles=window["cycles"], period=period, states=states, edges=edges, duty=duty, unknown=unknown)


# ENERGY
def tool_reading(groups, pin, density, duties):
    power = 0.0
    for group in groups:
        condition = Condition(group["when"])
        if pin in condition.pins():
            fail(f"the condition '{group['when']}' of {pin} names the pin itself, which is not handled")
        energy = (group["rise"] + group["fall"]) / 2
        power += energy * density * condition.independent_duty(duties)
    return power


def matching(groups, state, pin):
    found = [group for group in groups if Condition(group["when"]).holds(state)]
    if len(found) != 1:
        fail(f"{len(found)} power conditions of {pin} hold in state {state}, one expected")
    return found[0]


def per_access(groups, port_pin, clock, transitions, states, seconds):
    """Power from the state of every cycle (clock pin) or of every transition (other pins)."""
    energy = 0.0
    if clock:
        port = port_pin.split("_")[0]
        for state, count in states.items():
            pins = {f"{port}_{name}": value for name, value in zip(STATE_PINS, state)}
            group = matching(groups, pins, port_pin)
            energy += count * (group["rise"] + group["fall"])
    else:
        port = port_pin.split("_")[0]
        for (edge, men), count in transitions.items():
            pins = {f"{port}_MEN": men}
            chosen = [group for group in groups if Condition(group["when"]).pins() <= set(pins)
                      and Condition(group["when"]).holds(pins)]
            if len(chosen) != 1:
                fail(f"{len(chosen)} power conditions of {port_pin} hold with MEN {int(men)}, one expected")
            energy += count * chosen[0][edge]
    return energy / seconds


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


# REPORT
def build_report(arguments):
    out = []
    session = read_session(arguments.session)
    annotation_path, signoff_libraries = signoff_inputs(arguments.signoff_power)
    annotation = read_annotation(annotation_path, session)

    # The session belongs to the one simulated release with its memories.
    for label, vcd, status in arguments.dump:
        if label not in RELEASES:
            fail(f"--dump {label}: no such release ({', '.join(RELEASES)})")
    names = set(session)
    release = [label for label, vcd, status in arguments.dump
               if {instance_of(memory) for memory in RELEASES[label]} == names]
    if len(release) != 1:
        fail(f"the session's macros ({', '.join(sorted(names))}) match {len(release)} of the simulated "
             "releases, one expected")
    session_release = release[0]

    # Both macros' typical views; sign-off's copies must carry the same power.
    kit = {}
    for path in arguments.liberty:
        kit.update(liberty_power(path))
    copies = set()
    for path in signoff_libraries:
        if not re.search(r"^cell\(RM_", open(path).read(), re.M):
            continue
        for cell, data in liberty_power(path).items():
            if cell in kit and data != kit[cell]:
                fail(f"{path}: the power of {cell} differs from the kit's typical view")
            copies.add(cell)
    for macro in session.values():
        if macro["cell"] not in kit:
            fail(f"no typical Liberty of {macro['cell']}")
        if macro["cell"] not in copies:
            fail(f"sign-off's power script reads no copy of {macro['cell']}")

    # SIGN-OFF'S READING
    out.append(f"SIGN-OFF'S READING (release {session_release}, sign-off's power session rerun)")
    rows = []
    for name, macro in sorted(session.items()):
        rows.append([name, macro["cell"].replace("RM_IHPSG13_", "").replace("_256x32_c2_bm_bist", ""),
                     mw(macro["internal"]), mw(macro["switching"]), uw(macro["leakage"]), mw(macro["total"])])
    rows.append(["four macros", "", mw(sum(m["internal"] for m in session.values())),
                 mw(sum(m["switching"] for m in session.values())), uw(sum(m["leakage"] for m in session.values())),
                 mw(sum(m["total"] for m in session.values()))])
    out.append(table(["instance", "macro", "internal mW", "switching mW", "leakage uW", "total mW"], rows))
    out.append("")

    # ARCS BY PIN GROUP
    out.append("INTERNAL POWER BY PIN AND ARC (session; duty of the condition as the timer reads it)")
    for name, macro in sorted(session.items()):
        groups = defaultdict(lambda: [0.0, 0, 0.0, 0.0])
        for arc in macro["arcs"]:
            port, group = pin_group(arc["pin"])
            key = (port, group, arc["when"] if group == "CLK" else "")
            entry = groups[key]
            entry[0] += arc["power"]
            entry[1] += 1
            entry[2] = arc["duty"] if group == "CLK" else entry[2]
            entry[3] = arc["energy"] if group == "CLK" else entry[3]
        rows = []
        for (port, group, when), (power, count, duty, energy) in sorted(groups.items()):
            if group == "CLK":
                rows.append([f"{port}_CLK", when, f"{duty:.2f}", f"{energy * 2e12:.3f}", uw(power)])
            else:
                rows.append([f"{port}_{group}", f"{count} arcs", "", "", uw(power)])
        out.append(f"{name}:")
        out.append(table(["pin", "condition", "duty", "pJ a cycle", "uW"], rows))
        out.append("")

    # PIN ACTIVITY
    out.append("PIN ACTIVITY (sign-off's annotation: transitions a cycle, duty)")
    clock_density = None
    for (instance, pin), (density, duty) in annotation.items():
        if pin.endswith("_CLK") and "BIST" not in pin:
            clock_density = density if clock_density is None else clock_density
    if not clock_density:
        fail(f"{annotation_path}: no clock pin of a macro")
    frequency = clock_density / 2
    rows = []
    for name in sorted(session):
        macro = session[name]
        buses = defaultdict(lambda: [0.0, 0.0, 0])
        for pin in macro["pins"]:
            if (name, pin) not in annotation:
                fail(f"{annotation_path}: no activity for {name}/{pin}")
            density, duty = annotation[(name, pin)]
            session_pin = macro["pins"][pin]
            if session_pin["origin"] != "user" or abs(session_pin["duty"] - duty) > 0.0006 \
                    or abs(session_pin["density"] - density) > 1e-4 * max(density, 1.0):
                fail(f"{name}/{pin}: the session holds {session_pin['density']:.5g} {session_pin['duty']} "
                     f"({session_pin['origin']}), the annotation {density:.5g} {duty}")
            port, group = pin_group(pin)
            entry = buses[(port, group)]
            entry[0] += density / frequency
            entry[1] += duty
            entry[2] += 1
        for (port, group), (toggles, duty, count) in sorted(buses.items()):
            if group in ("DOUT", "BM", "DLY", "BIST") or (group == "DIN" and not toggles):
                continue
            shown = f"{duty / count:.4f}" if count == 1 else f"mean {duty / count:.4f}"
            rows.append([name, f"{port}_{group}" + (f" ({count} pins)" if count > 1 else ""),
                         f"{toggles:.4f}", shown])
    out.append(table(["instance", "pin", "transitions a cycle", "duty"], rows))
    out.append(f"clock {frequency / 1e6:.2f} MHz from the macros' clock pins")
    out.append("")

    # TOOL'S READING FROM THE LIBERTY
    # Every input pin with its condition duties taken as independent, which
    # must give the session's figure.
    out.append("LIBERTY RECOMPUTATION OF THE TIMER'S READING (annotation's activity, independent pins)")
    rows = []
    for name in sorted(session):
        macro = session[name]
        cell = kit[macro["cell"]]
        duties = {pin: annotation[(name, pin)][1] for pin in macro["pins"]}
        internal = 0.0
        for pin, groups in cell["pins"].items():
            if pin not in macro["pins"]:
                continue
            internal += tool_reading(groups, pin, annotation[(name, pin)][0], duties)
        difference = internal / macro["internal"] - 1
        if abs(difference) > LIBERTY_TOLERANCE or abs(cell["leakage"] / macro["leakage"] - 1) > 1e-6:
            fail(f"{name}: the Liberty with independent pins gives {mw(internal)} mW, the session "
                 f"{mw(macro['internal'])} mW")
        rows.append([name, mw(internal), mw(macro["internal"]), f"{difference * 100:+.3f}%"])
    out.append(table(["instance", "recomputed mW", "session mW", "difference"], rows))
    out.append("")

    # SIMULATED RELEASES
    results = {}
    for label, vcd, status in arguments.dump:
        if label in results:
            fail(f"--dump {label} is given twice")
        memories = RELEASES[label]
        simulation = simulate_pins(vcd, read_status_end(status), memories)
        results[label] = (memories, simulation)

    out.append("ENABLE STATES AT THE CLOCK EDGE (simulator, partition 0, cycles from the reset release)")
    rows = []
    for label, (memories, simulation) in results.items():
        for memory in memories:
            for port in memory["ports"]:
                counts = simulation["states"][(memory["memory"], port)]
                reads = counts[(True, False, True)]
                writes = counts[(True, True, False)]
                idle = counts[(False, False, False)]
                other = simulation["cycles"] - reads - writes - idle
                rows.append([label, instance_of(memory), port, reads, writes, idle, other])
    out.append(table(["release", "instance", "port", "reads", "writes", "idle", "any other state"], rows))
    for label, (memories, simulation) in results.items():
        out.append(f"release {label}: {simulation['cycles']} cycles of {simulation['period'] * 1e9:.3f} ns")
    out.append("")

    # The simulated pins of the session's release must carry the annotation's activity.
    memories, simulation = results[session_release]
    for memory in memories:
        name = instance_of(memory)
        for port in memory["ports"]:
            for pin in DRIVEN:
                key = (memory["memory"], port, pin)
                bits = [p for p in session[name]["pins"] if pin_group(p) == (port, pin)]
                annotated = sum(annotation[(name, p)][0] for p in bits) / frequency
                simulated = sum(simulation["edges"][key].values()) / simulation["cycles"]
                if abs(simulated - annotated) > TOGGLE_TOLERANCE * max(annotated, 0.01):
                    fail(f"{name}/{port}_{pin}: {simulated:.4f} transitions a cycle in the simulation, "
                         f"{annotated:.4f} in sign-off's annotation")
                if pin in STATE_PINS:
                    simulated_duty = simulation["duty"][key] / simulation["cycles"]
                    if abs(simulated_duty - annotation[(name, f"{port}_{pin}")][1]) > DUTY_TOLERANCE:
                        fail(f"{name}/{port}_{pin}: duty {simulated_duty:.4f} in the simulation, "
                             f"{annotation[(name, f'{port}_{pin}')][1]:.4f} in sign-off's annotation")

    # POWER OF EACH RELEASE
    out.append("SRAM POWER BY MACRO AND PIN, EACH RELEASE ON ITS OWN SIMULATED ACTIVITY (uW)")
    out.append("timer: the timer's reading, condition duties as products of pin duties")
    out.append("access: the state of each cycle and transition, as the Liberty's conditions state it")
    figures = {}
    rows = []
    for label, (memories, simulation) in results.items():
        seconds = simulation["cycles"] * simulation["period"]
        frequency_simulated = 1 / simulation["period"]
        for memory in memories:
            cell = kit[memory["cell"]]
            name = instance_of(memory)
            totals = dict(timer=cell["leakage"], access=cell["leakage"], timer_clock=0.0, access_clock=0.0)
            for port in memory["ports"]:
                key_port = (memory["memory"], port)
                duties = {f"{port}_{pin}": simulation["duty"][(*key_port, pin)] / simulation["cycles"]
                          for pin in STATE_PINS}
                for pin in ("CLK",) + tuple(DRIVEN):
                    port_pin = f"{port}_{pin}"
                    bits = [p for p in cell["pins"] if pin_group(p) == (port, pin)]
                    if not bits:
                        fail(f"{memory['cell']}: no power of {port_pin}")
                    groups = cell["pins"][bits[0]]
                    if any(cell["pins"][bit] != groups for bit in bits):
                        fail(f"{memory['cell']}: the bits of {port_pin} differ in power")
                    if pin == "CLK":
                        density = 2 * frequency_simulated
                        transitions = None
                    else:
                        transitions = simulation["edges"][(*key_port, pin)]
                        density = sum(transitions.values()) / seconds
                    timer = tool_reading(groups, bits[0], density, duties)
                    access = per_access(groups, port_pin, pin == "CLK", transitions,
                                        simulation["states"][key_port], seconds)
                    totals["timer"] += timer
                    totals["access"] += access
                    if pin == "CLK":
                        totals["timer_clock"] += timer
                        totals["access_clock"] += access
                    rows.append([label, name, port_pin, uw(timer), uw(access)])
            rows.append([label, name, "leakage", uw(cell["leakage"]), uw(cell["leakage"])])
            figures[(label, memory["memory"])] = totals
    out.append(table(["release", "instance", "pin", "timer", "access"], rows))
    out.append("")

    # Address and data pins that move while the macro is not enabled cost
    # the Liberty's !MEN energy, the only share that the RTL could still hold.
    out.append("ADDRESS AND DATA TRANSITIONS WITHOUT AN ACCESS (MEN low after the transition)")
    rows = []
    for label, (memories, simulation) in results.items():
        seconds = simulation["cycles"] * simulation["period"]
        for memory in memories:
            cell = kit[memory["cell"]]
            for port in memory["ports"]:
                for pin in ("ADDR", "DIN"):
                    transitions = simulation["edges"][(memory["memory"], port, pin)]
                    idle = Counter({key: count for key, count in transitions.items() if not key[1]})
                    bits = [p for p in cell["pins"] if pin_group(p) == (port, pin)]
                    power = per_access(cell["pins"][bits[0]], f"{port}_{pin}", False, idle, {}, seconds)
                    rows.append([label, instance_of(memory), f"{port}_{pin}", sum(transitions.values()),
                                 sum(idle.values()), uw(power)])
    out.append(table(["release", "instance", "pin", "transitions", "without access", "uW"], rows))
    unknown = [(label, key, count) for label, (memories, simulation) in results.items()
               for key, count in simulation["unknown"].items()]
    for label, key, count in unknown:
        out.append(f"release {label}: {key[0]} {key[1]}_{key[2]}: {count} changes to or from an unknown "
                   "value, not counted")
    out.append("")

    out.append("SUMMARY (mW, internal and leakage; sign-off adds the outputs' switching power)")
    rows = []
    sums = defaultdict(float)
    for (label, memory), totals in figures.items():
        rows.append([label, memory, mw(totals["timer_clock"]), mw(totals["timer"] - totals["timer_clock"]),
                     mw(totals["timer"]), mw(totals["access_clock"]), mw(totals["access"] - totals["access_clock"]),
                     mw(totals["access"])])
        for key, value in totals.items():
            sums[(label, key)] += value
    for label in results:
        rows.append([label, "four macros", mw(sums[(label, "timer_clock")]),
                     mw(sums[(label, "timer")] - sums[(label, "timer_clock")]), mw(sums[(label, "timer")]),
                     mw(sums[(label, "access_clock")]), mw(sums[(label, "access")] - sums[(label, "access_clock")]),
                     mw(sums[(label, "access")])])
    out.append(table(["release", "memory", "timer clock", "other", "timer", "access clock", "other", "access"],
                     rows))
    switching = sum(m["switching"] for m in session.values())
    session_internal = sum(m["internal"] + m["leakage"] for m in session.values())
    out.append(f"session, release {session_release}: {mw(session_internal)} mW internal and leakage, "
               f"{mw(switching)} mW switching")
    for label in results:
        out.append(f"sram {label}: timer {mw(sums[(label, 'timer')])} mW, access {mw(sums[(label, 'access')])} mW "
                   f"per partition; access for the block {mw(PARTITIONS * sums[(label, 'access')])} mW")
    out.append("")

    # PARTITION AND BLOCK
    # Only the macros' internal power and leakage are charged again. Their
    # outputs' switching and every other cell keep sign-off's figure.
    levels = {}
    for label, partition_source, block_source in arguments.level_power:
        if label not in results:
            fail(f"--level-power {label}: no dump of that release")
        if label in levels:
            fail(f"--level-power {label} is given twice")
        partition, partition_period = signoff_figure(partition_source)
        block, block_period = signoff_figure(block_source)
        simulated_period = results[label][1]["period"] * 1e9
        for source, period in ((partition_source, partition_period), (block_source, block_period)):
            if abs(period / simulated_period - 1) > PERIOD_TOLERANCE:
                fail(f"{source}: period {period} ns, release {label} was simulated at {simulated_period:.3f} ns")
        top = block - PARTITIONS * partition
        if top <= 0:
            fail(f"{block_source}: the block's {block} mW is not above four partitions of {partition} mW")
        if label == session_release:
            sram_signoff, basis = session_internal, "session"
        else:
            sram_signoff, basis = sums[(label, "timer")], "timer on the RTL's activity"
        sram_access = sums[(label, "access")]
        levels[label] = dict(period=simulated_period, partition=partition, block=block, top=top,
                             sram_signoff=sram_signoff, basis=basis, sram_access=sram_access,
                             partition_access=partition * 1e-3 - sram_signoff + sram_access,
                             block_access=block * 1e-3 + PARTITIONS * (sram_access - sram_signoff))
    if levels:
        if GOAL_RELEASE not in levels:
            fail(f"no --level-power of release {GOAL_RELEASE}, whose sign-off figures are the power goals")
        out.append("PARTITION AND BLOCK (mW; SRAMs: the macros' internal power and leakage, per partition)")
        rows = []
        for label, level in levels.items():
            rows.append([label, f"{1e3 / level['period']:.1f}", f"{level['partition']:.3f}",
                         mw(level["sram_signoff"]), mw(level["sram_access"]), mw(level["partition_access"]),
                         f"{level['top']:.3f}", f"{level['block']:.3f}", mw(level["block_access"]), level["basis"]])
        out.append(table(["release", "MHz", "partition", "SRAMs", "SRAMs per access", "partition per access",
                          "top's own", "block", "block per access", "SRAMs at sign-off from"], rows))
        for label, partition_source, block_source in arguments.level_power:
            out.append(f"release {label}: sign-off's figures from {partition_source} and {block_source}")
        goal = levels[GOAL_RELEASE]
        out.append(f"per-access budget, release {GOAL_RELEASE}'s own figures: partition {mw(goal['partition_access'])} "
                   f"mW, block {mw(goal['block_access'])} mW")
        for label, level in levels.items():
            if label == GOAL_RELEASE:
                continue
            for name in ("partition", "block"):
                figure = level[f"{name}_access"]
                budget = goal[f"{name}_access"]
                verdict = "within" if figure <= budget else "over"
                out.append(f"release {label} per access: {name} {mw(figure)} mW, {verdict} the budget of "
                           f"{mw(budget)} mW by {mw(abs(budget - figure))} mW")
    return "\n".join(out) + "\n"


# SIGN-OFF'S FIGURES
# A sign-off report (report.json) or a level's rows in a record of sign-off
# figures (FILE:LEVEL, rows of level, figure, value).
def signoff_figure(source):
    path, level = (source, "") if source.endswith(".json") else source.rpartition(":")[::2]
    if not path or (not level and not path.endswith(".json")):
        fail(f"{source}: neither a report.json nor a record named as FILE:LEVEL")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not level:
        try:
            figures = json.loads(text)["figures"]
            return float(figures["power_mw"]), float(figures["period_ns"])
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{path}: no power_mw and period_ns figures ({error})")
    values = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split(",")
        if len(fields) != 3:
            fail(f"{path}:{number}: {len(fields)} fields, 3 expected")
        if fields[0] == level and fields[1] in ("power_mw", "period_ns"):
            try:
                values[fields[1]] = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: unparsed value {fields[2]}")
    if set(values) != {"power_mw", "period_ns"}:
        fail(f"{path}: no power_mw and period_ns of {level}")
    return values["power_mw"], values["period_ns"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="folder of the SRAM power session")
    parser.add_argument("--signoff-power", required=True, help="sign-off's power folder of the level")
    parser.add_argument("--liberty", action="append", required=True, help="the kit's typical view of a macro")
    parser.add_argument("--dump", nargs=3, action="append", required=True, metavar=("RELEASE", "VCD", "STATUS"))
    parser.add_argument("--level-power", nargs=3, action="append", default=[],
                        metavar=("RELEASE", "PARTITION", "BLOCK"),
                        help="sign-off's figures of a release: report.json, or a record of figures as FILE:LEVEL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        report = build_report(arguments)
    except InputError as error:
        print(f"sram_power: error: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
