#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import os
import re
import sys

CLASSES = ["flop clock", "flop data", "clock gates", "clock tree", "repair", "other logic", "SRAMs", "partitions"]
GROUPS = [
    ("sequential", "sequential_power_mw", ["flop clock", "flop data"]),
    ("clock", "clock_power_mw", ["clock gates", "clock tree"]),
    ("combinational", "combinational_power_mw", ["repair", "other logic"]),
    ("macro", "macro_power_mw", ["SRAMs", "partitions"]),
    ("pad", "pad_power_mw", []),
]
TOLERANCE_MW = 0.01
REPAIR_NAMES = re.compile(r"(rebuffer|split|fanout|wire|load_slew|max_length|max_cap|hold)\d+$")
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna)")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    return path


# LIBERTY
def liberty_cells(path):
    """Cells of a Liberty file: pin directions, clock pins and their power tables, kind."""
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    cells = {}
    contexts = []
    words = []
    for match in token.finditer(text):
        word = match.group(0)
        if word == "{":
            kind = words[0] if words else ""
            argument = "".join(words[2:-1]).strip('"') if len(words) > 2 and words[1] == "(" else ""
            cell = nearest(contexts, ("cell",))
            pin = nearest(contexts, ("pin", "bus"))
            item = None
            if kind == "cell" and len(contexts) == 1:
                item = {"pins": {}, "sequential": False, "gate": False, "macro": False}
                cells[argument] = item
            elif kind in ("pin", "bus") and cell is not None:
                item = cell["pins"].setdefault(argument, {"direction": None, "clock": False, "power": []})
                if pin is not None and item["direction"] is None:
                    item["direction"] = pin["direction"]
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
            elif kind == "memory" and cell is not None:
                cell["macro"] = True
            elif kind == "internal_power" and pin is not None:
                item = {"when": False, "rise": None, "fall": None}
                pin["power"].append(item)
            elif kind in ("rise_power", "fall_power") and contexts and contexts[-1][0] == "internal_power":
                item = {"index": None, "values": None}
                if contexts[-1][1] is not None:
                    contexts[-1][1][kind[:4]] = item
            contexts.append((kind, item))
            words = []
        elif word == "}":
            if not contexts:
                fail(f"{path}: unbalanced braces")
            contexts.pop()
            words = []
        elif word == ";":
            if contexts:
                attribute(contexts[-1], words)
            words = []
        else:
            words.append(word)
    if contexts:
        fail(f"{path}: unbalanced braces")
    if not cells:
        fail(f"{path}: no cells")
    return cells


def nearest(contexts, kinds):
    for kind, item in reversed(contexts):
        if kind in kinds and item is not None:
            return item
    return None


def attribute(context, words):
    kind, item = context
    if item is None:
        return
    if len(words) >= 3 and words[1] == ":":
        key, value = words[0], words[2].strip('"')
        if kind in ("pin", "bus") and key == "direction":
            item["direction"] = value
        elif kind in ("pin", "bus") and key == "clock":
            item["clock"] = value == "true"
        elif kind == "cell" and key == "clock_gating_integrated_cell":
            item["gate"] = True
        elif kind == "internal_power" and key == "when":
            item["when"] = True
    elif len(words) >= 3 and words[1] == "(" and kind in ("rise_power", "fall_power"):
        numbers = [float(value) for entry in words[2:] if entry not in (",", ")")
                   for value in entry.strip('"').replace(",", " ").split()]
        if words[0] == "index_1":
            item["index"] = numbers
        elif words[0] == "values":
            item["values"] = numbers


def interpolate(table, slew):
    if table is None or not table["values"]:
        return 0.0
    values = table["values"]
    index = table["index"]
    if not index or len(values) == 1:
        return values[0]
    slot = min(max(bisect.bisect_left(index, slew) - 1, 0), len(index) - 2)
    share = (slew - index[slot]) / (index[slot + 1] - index[slot])
    return values[slot] + share * (values[slot + 1] - values[slot])


def clock_energy_pj(cell, slew, charge):
    """Energy that the timer charges for one transition of the clock pin.

    Sign-off's timer adds the rise and the fall energy of the clock pin's
    table on every transition, so a clock cycle costs twice their sum. The
    table without a condition is taken where the cell has one.
    """
    clock_groups = [group for pin in cell["pins"].values() if pin["clock"] for group in pin["power"]]
    groups = [group for group in clock_groups if not group["when"]] or clock_groups
    if not groups:
        return 0.0
    total = sum(interpolate(group["rise"], slew) + interpolate(group["fall"], slew) for group in groups)
    return total / len(groups) / (2.0 if charge == "mean" else 1.0)


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


def tokens(path):
    text = open(need(path)).read()
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        word = match.group(0)
        yield (word[1:] if word.startswith("\\") else word), line


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.alias = {}
        modules = self.parse(path)
        if top not in modules:
            fail(f"{path}: no module {top}")
        self.ports, self.instances, aliases = modules[top]
        for left, right in aliases:
            self.join(left, right)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.alias[left] = right

    def parse(self, path):
        stream = list(tokens(path))
        modules = {}
        at = 0

        def expect(word):
            nonlocal at
            if at >= len(stream) or stream[at][0] != word:
                where = stream[at][1] if at < len(stream) else "end"
                fail(f"{path}:{where}: expected '{word}'")
            at += 1

        def net_expression():
            nonlocal at
            word, line = stream[at]
            if word == "{":
                at += 1
                nets = []
                while True:
                    nets.extend(net_expression())
                    if stream[at][0] == ",":
                        at += 1
                        continue
                    expect("}")
                    return nets
            if re.match(r"\d+'", word):
                at += 1
                return [None]
            if not re.match(r"[^()\[\]{}.,;:=]", word):
                fail(f"{path}:{line}: unexpected '{word}'")
            at += 1
            if at < len(stream) and stream[at][0] == "[":
                bit = stream[at + 1][0]
                expect("[")
                at += 1
                expect("]")
                word = f"{word}[{bit}]"
            return [word]

        while at < len(stream):
            word, line = stream[at]
            if word != "module":
                fail(f"{path}:{line}: unparsed '{word}' outside a module")
            at += 1
            name = stream[at][0]
            at += 1
            while stream[at][0] != ";":
                at += 1
            at += 1
            ports, instances, aliases = {}, {}, []
            while True:
                word, line = stream[at]
                if word == "endmodule":
                    at += 1
                    break
                if word in ("input", "output", "inout", "wire"):
                    at += 1
                    width = None
                    if stream[at][0] == "[":
                        high, low = int(stream[at + 1][0]), int(stream[at + 3][0])
                        width = range(min(high, low), max(high, low) + 1)
                        at += 5
                    while True:
                        signal = stream[at][0]
                        at += 1
                        if word != "wire":
                            bits = [f"{signal}[{bit}]" for bit in width] if width else [signal]
                            for bit in bits:
                                ports[bit] = word
                        if stream[at][0] == ",":
                            at += 1
                            continue
                        expect(";")
                        break
                    continue
                if word == "assign":
                    at += 1
                    left = net_expression()
                    expect("=")
                    right = net_expression()
                    expect(";")
                    for one, other in zip(left, right):
                        if one is not None and other is not None:
                            aliases.append((one, other))
                    continue
                cell, instance = word, stream[at + 1][0]
                if not re.match(r"[A-Za-z_]", cell) or stream[at + 2][0] != "(":
                    fail(f"{path}:{line}: unparsed statement at '{word}'")
                at += 3
                pins = {}
                while stream[at][0] != ")":
                    expect(".")
                    pin = stream[at][0]
                    at += 1
                    expect("(")
                    pins[pin] = net_expression() if stream[at][0] != ")" else []
                    expect(")")
                    if stream[at][0] == ",":
                        at += 1
                at += 1
                expect(";")
                if instance in instances:
                    fail(f"{path}:{line}: instance {instance} twice")
                instances[instance] = (cell, pins)
            modules[name] = (ports, instances, aliases)
        return modules


# ACTIVITY
class SignoffActivity:
    """Transition density per second of each pin, from sign-off's activity file."""

    def __init__(self, path):
        self.density = {}
        pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        loader = False
        for number, line in enumerate(open(need(path)), 1):
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match and not loader:
                self.density[match.group(1).replace("\\", "")] = float(match.group(2))
            elif line.startswith("foreach ") or loader:
                # The file ends with the loop that hands the values to the timer.
                loader = True
            elif line.strip():
                fail(f"{path}:{number}: unparsed line")
        if not self.density:
            fail(f"{path}: no activity")

    def pin(self, instance, pin, net):
        return self.density.get(f"{instance}.{pin}")


class NetActivity:
    """Transition density per second of each net, from the table of the simulated activity."""

    def __init__(self, path):
        self.density = {}
        with open(need(path)) as table:
            if table.readline().rstrip("\n").split("\t") != ["net", "density_per_s", "duty"]:
                fail(f"{path}:1: unexpected header")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    fail(f"{path}:{number}: unparsed line")
                try:
                    self.density[fields[0]] = float(fields[1])
                    float(fields[2])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line")
        if not self.density:
            fail(f"{path}: no nets")

    def pin(self, instance, pin, net):
        return self.density.get(net) if net else None


# POWER TABLE
def instance_table(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        fail(f"{path}: no instances")
    return rows


def totals(path):
    data = json.load(open(need(path)))
    figures = data.get("figures", data)
    result = {}
    for key in ["power_mw"] + [group[1] for group in GROUPS]:
        if key not in figures or figures[key] is None:
            fail(f"{path}: no {key}")
        result[key] = float(figures[key])
    return result


# ATTRIBUTION
class Level:
    def __init__(self, netlist, libraries, partitions, clocks, level):
        self.netlist = netlist
        self.libraries = libraries
        self.partitions = partitions
        self.level = level
        self.kinds = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        for name, (cell, pins) in netlist.instances.items():
            outputs = []
            for pin, nets in pins.items():
                direction = self.direction(cell, pin)
                for net in nets:
                    if net is None:
                        continue
                    net = netlist.root(net)
                    if direction == "output":
                        self.drivers[net].append(name)
                        outputs.append(net)
                    else:
                        self.loads[net].append((name, pin))
            self.outputs[name] = outputs
        missing = [clock for clock in clocks if clock not in netlist.ports]
        if missing:
            fail(f"{netlist.path}: no clock port {' '.join(missing)}")
        self.clock_nets = self.trace_clocks([netlist.root(clock) for clock in clocks])
        self.units = {}

    def cell(self, cell):
        if cell in self.partitions:
            return self.partitions[cell]["cell"]
        for library in self.libraries:
            if cell in library:
                return library[cell]
        fail(f"{self.netlist.path}: cell {cell} is in no Liberty file")

    def direction(self, cell, pin):
        pins = self.cell(cell)["pins"]
        if pin not in pins:
            fail(f"{self.netlist.path}: {cell} has no pin {pin}")
        return pins[pin]["direction"]

    def kind(self, name):
        if name not in self.kinds:
            self.kinds[name] = self.find_kind(name)
        return self.kinds[name]

    def find_kind(self, name):
        cell = self.netlist.instances[name][0]
        if cell in self.partitions:
            return "partition"
        description = self.cell(cell)
        if description["macro"]:
            return "sram"
        if description["gate"]:
            return "gate"
        if description["sequential"]:
            return "sequential"
        return "logic"

    def trace_clocks(self, roots):
        clock = set(roots)
        frontier = list(roots)
        while frontier:
            net = frontier.pop()
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                cell = self.netlist.instances[name][0]
                passes = kind == "logic" or (kind == "gate" and self.cell(cell)["pins"][pin]["clock"])
                if not passes:
                    continue
                for output in self.outputs[name]:
                    if output not in clock:
                        clock.add(output)
                        frontier.append(output)
        return clock

    def in_clock_network(self, name):
        outputs = self.outputs[name]
        return bool(outputs) and all(net in self.clock_nets for net in outputs)

    def net_of(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin) or [None]
        return self.netlist.root(nets[0]) if nets[0] is not None else None

    def named_unit(self, name):
        if "." in name:
            return name.split(".")[0]
        if name.startswith("spare_"):
            return "spare cells"
        if name in self.netlist.instances and self.kind(name) == "partition":
            return name
        if name in self.netlist.instances and self.kind(name) == "sequential":
            return self.level
        return None

    def unit(self, name):
        """Unit of an instance: its own name's, else the most frequent among its loads, else its drivers'."""
        if name in self.units:
            return self.units[name]
        own = self.named_unit(name)
        if own:
            self.units[name] = own
            return own
        self.units[name] = None
        votes = collections.Counter()
        for net in self.outputs[name]:
            for load, pin in self.loads.get(net, []):
                if self.kind(load) == "partition":
                    continue
                unit = self.unit(load)
                if unit:
                    votes[unit] += 1
        if not votes:
            for pin, nets in self.netlist.instances[name][1].items():
                for net in nets:
                    if net is None:
                        continue
                    for driver in self.drivers.get(self.netlist.root(net), []):
                        if self.kind(driver) == "partition":
                            continue
                        unit = self.unit(driver)
                        if unit:
                            votes[unit] += 1
        unit = min(votes, key=lambda key: (-votes[key], key)) if votes else self.level
        self.units[name] = unit
        return unit


def breakdown(args):
    libraries = [liberty_cells(path) for path in args.liberty]
    signoff = args.folder
    instances = instance_table(args.instances or os.path.join(signoff, "power", "instances.tsv"))
    netlist = Netlist(args.netlist or os.path.join(signoff, "layout", "final.v"), args.level)
    activity_path = args.activity or os.path.join(signoff, "activity", "activity.tcl")
    activity = NetActivity(activity_path) if activity_path.endswith(".tsv") else SignoffActivity(activity_path)
    figures = totals(args.totals or os.path.join(signoff, "report.json"))

    partitions = {}
    for item in args.partition:
        cell, folder = item.split("=", 1)
        partition_net = Netlist(os.path.join(folder, "layout", "final.v"), cell)
        pins = {}
        for port, direction in partition_net.ports.items():
            pins[re.sub(r"\[\d+\]$", "", port)] = {"direction": direction, "clock": False, "power": []}
        partitions[cell] = {"cell": {"pins": pins, "sequential": False, "gate": False, "macro": False},
                            "power_mw": totals(os.path.join(folder, "report.json"))["power_mw"]}

    level = Level(netlist, libraries, partitions, args.clock, args.level)
    table = collections.defaultdict(float)
    counted = set()
    for name, (cell, total_w) in instances.items():
        if name not in netlist.instances:
            if total_w != 0.0 and not PHYSICAL_CELLS.match(cell):
                fail(f"{name} ({cell}) draws power but is not in the netlist")
            continue
        if netlist.instances[name][0] != cell:
            fail(f"{name}: {cell} in the power table, {netlist.instances[name][0]} in the netlist")
        counted.add(name)
        milliwatts = total_w * 1e3
        kind = level.kind(name)
        unit = level.unit(name)
        if kind == "partition":
            table[unit, "partitions"] += partitions[cell]["power_mw"] + milliwatts
        elif kind == "sram":
            table[unit, "SRAMs"] += milliwatts
        elif level.in_clock_network(name):
            table[unit, "clock gates" if kind == "gate" else "clock tree"] += milliwatts
        elif kind in ("sequential", "gate"):
            description = level.cell(cell)
            clock_pins = [pin for pin, data in description["pins"].items() if data["clock"]]
            density = 0.0
            for pin in clock_pins:
                value = activity.pin(name, pin, level.net_of(name, pin))
                if value is None:
                    fail(f"{name}.{pin}: no activity")
                density += value
            energy_pj = clock_energy_pj(description, args.clock_slew, args.input_energy)
            clock_mw = min(density * energy_pj * 1e-9, milliwatts)
            table[unit, "flop clock"] += clock_mw
            table[unit, "flop data"] += milliwatts - clock_mw
        elif REPAIR_NAMES.match(name):
            table[unit, "repair"] += milliwatts
        else:
            table[unit, "other logic"] += milliwatts
    unlisted = [name for name in netlist.instances if name not in counted]
    if unlisted:
        fail(f"{len(unlisted)} instances of the netlist are not in the power table, {unlisted[0]} first")

    return table, figures, activity


def write_table(args, table, figures, out):
    units = sorted({unit for unit, _ in table}, key=lambda unit: -sum(table[unit, name] for name in CLASSES))
    columns = CLASSES if any(table[unit, "partitions"] for unit in units) else CLASSES[:-1]
    width = max([len(unit) for unit in units] + [12])
    lines = [f"{args.level}: power by unit and class in mW, from {args.source or args.folder}", ""]
    lines.append(f"{'unit':{width}s}" + "".join(f"{name:>13s}" for name in columns) + f"{'total':>10s}")
    for unit in units:
        values = [table[unit, name] for name in columns]
        lines.append(f"{unit:{width}s}" + "".join(f"{value:13.3f}" for value in values) + f"{sum(values):10.3f}")
    sums = [sum(table[unit, name] for unit in units) for name in columns]
    total = sum(sums)
    lines.append(f"{'total':{width}s}" + "".join(f"{value:13.3f}" for value in sums) + f"{total:10.3f}")
    lines.append("")
    lines.append(f"{'group':16s}{'report':>10s}{'table':>10s}  classes")
    misses = []
    for group, key, names in GROUPS:
        ours = sum(table[unit, name] for unit in units for name in names)
        lines.append(f"{group:16s}{figures[key]:10.3f}{ours:10.3f}  {', '.join(names) or '-'}")
        if abs(ours - figures[key]) > TOLERANCE_MW:
            misses.append(f"{group}: {ours:.3f} mW in the table, {figures[key]:.3f} mW reported")
    lines.append(f"{'power':16s}{figures['power_mw']:10.3f}{total:10.3f}")
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        misses.append(f"power: {total:.3f} mW in the table, {figures['power_mw']:.3f} mW reported")
    lines.append("")
    lines.append(f"Flop clock: clock pin transitions times the clock pin energy of the typical Liberty at "
                 f"{args.clock_slew:.3f} ns slew ({args.input_energy} of rise and fall).")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out and not misses:
        os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
        with open(out, "w") as file:
            file.write(text)
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off folder of the level")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="typical Liberty: standard cells first, then macros")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--partition", action="append", default=[],
                        help="CELL=FOLDER: a hardened block and its sign-off folder")
    parser.add_argument("--instances", help="per-instance power table (default: power/instances.tsv)")
    parser.add_argument("--netlist", help="netlist (default: layout/final.v)")
    parser.add_argument("--activity", help="activity, sign-off's Tcl or a table of nets, .tsv (default: activity/activity.tcl)")
    parser.add_argument("--totals", help="power figures (default: report.json)")
    parser.add_argument("--clock-slew", type=float, default=0.2, help="clock slew at the flops, ns")
    parser.add_argument("--input-energy", choices=["sum", "mean"], default="sum",
                        help="what the timer charges an input pin per transition: its rise and fall energy, or their mean")
    parser.add_argument("--source", help="name of the source in the title")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()
    try:
        table, figures, _ = breakdown(args)
        misses = write_table(args, table, figures, args.out)
    except InputError as error:
        sys.exit(f"power-breakdown: {error}")
    if misses:
        for miss in misses:
            print(f"MISMATCH {miss}")
        sys.exit(1)


if __name__ == "__main__":
    main()
