#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

# Registers, latches and clock gates bound the cones, as blocks and ports do.
SEQUENTIAL = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|dllrq|dllr|dlhq|dlhr|dlhrq|dllq|slgcp|lgcp)_")
CLOCK_PINS = {"CLK", "GATE_N"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
DRIVE = re.compile(r"_\d+$")


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}          # instance -> {pin: net}
        self.direction = {}     # (instance, pin) -> INPUT or OUTPUT
        self.driver = {}        # net -> ("inst", instance, pin) or ("port", name)
        self.ports = {}         # name -> (direction, net)
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "I" and len(fields) == 3:
                    self.master[fields[1]] = fields[2]
                    self.pins.setdefault(fields[1], {})
                elif kind == "C" and len(fields) == 5:
                    inst, pin, direction, net = fields[1:]
                    self.pins.setdefault(inst, {})[pin] = net
                    self.direction[(inst, pin)] = direction
                    if direction == "OUTPUT":
                        self.driver[net] = ("inst", inst, pin)
                elif kind == "P" and len(fields) == 4:
                    name, direction, net = fields[1:]
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                else:
                    sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")

    def is_boundary(self, inst):
        master = self.master[inst]
        return not master.startswith("sg13g2_") or bool(SEQUENTIAL.match(master))

    def is_register(self, inst):
        return self.master[inst].startswith("sg13g2_") and bool(SEQUENTIAL.match(self.master[inst]))

    def sources(self):
        """Every signal that starts a cone: input ports and boundary outputs."""
        found = {}
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                found[("port", name)] = net
        for inst, pins in self.pins.items():
            if self.is_boundary(inst):
                for pin, net in pins.items():
                    if self.direction[(inst, pin)] == "OUTPUT":
                        found[("pin", inst, pin)] = net
        return found

    def endpoints(self):
        """Every signal that ends a cone: boundary inputs and output ports."""
        found = {}
        for inst, pins in self.pins.items():
            if self.is_boundary(inst):
                for pin, net in pins.items():
                    if self.direction[(inst, pin)] == "INPUT":
                        found[("pin", inst, pin)] = net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                found[("port", name)] = net
        return found


class Signatures:
    """Structure of the logic behind a net, down to the boundary. Buffers and
    drive strengths do not count, so equal signatures mean equal logic."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        source = netlist.driver.get(net)
        self.memo[net] = "loop"
        if source is None:
            text = "undriven"
        elif source[0] == "port":
            text = f"port {source[1]}"
        elif netlist.is_boundary(source[1]):
            text = f"out {source[1]} {source[2]}"
        elif BUFFER.match(netlist.master[source[1]]):
            text = self.of(netlist.pins[source[1]]["A"])
            self.memo[net] = text
            return text
        else:
            inst = source[1]
            inputs = sorted((pin, other) for pin, other in netlist.pins[inst].items()
                            if netlist.direction[(inst, pin)] == "INPUT")
            text = f"cell {DRIVE.sub('', netlist.master[inst])} {source[2]} " + \
                " ".join(f"{pin}={self.of(other)}" for pin, other in inputs)
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest


def point_names(old, new):
    keys = {}
    for netlist in (old, new):
        for key in netlist.sources():
            keys[key] = "input"
        for key in netlist.endpoints():
            keys[key] = "output"
    return {key: (f"p{number:05d}", keys[key]) for number, key in enumerate(sorted(keys))}


def write_cones(netlist, path, points):
    """The logic between the boundaries as one module. Boundary outputs become
    input ports and boundary inputs output ports, named alike in both
    netlists, so that a combinational check compares the cones one by one.
    A point that only the other netlist has is left open or tied low."""
    inputs = {points[key][0]: net for key, net in netlist.sources().items()}
    outputs = {points[key][0]: net for key, net in netlist.endpoints().items()}
    wires = {}

    def wire(net):
        return wires.setdefault(net, f"n{len(wires):06d}")

    logic = sorted(inst for inst in netlist.pins if not netlist.is_boundary(inst))
    with open(path, "w") as out:
        names = sorted(name for name, _ in points.values())
        out.write(f"module cones({', '.join(names)});\n")
        for name, direction in sorted(points.values()):
            out.write(f"  {direction} {name};\n")
        nets = set(inputs.values()) | set(outputs.values())
        for inst in logic:
            nets.update(netlist.pins[inst].values())
        for net in sorted(nets):
            out.write(f"  wire {wire(net)};\n")
        for name, net in sorted(inputs.items()):
            out.write(f"  assign {wire(net)} = {name};\n")
        for name, direction in sorted(points.values()):
            if direction == "output":
                source = wire(outputs[name]) if name in outputs else "1'b0"
                out.write(f"  assign {name} = {source};\n")
        for number, inst in enumerate(logic):
            pins = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(netlist.pins[inst].items()))
            out.write(f"  {netlist.master[inst]} g{number:06d} ({pins});\n")
        out.write("endmodule\n")


def cut(args):
    old = Netlist(args.old)
    new = Netlist(args.new)
    points = point_names(old, new)
    write_cones(old, args.golden, points)
    write_cones(new, args.candidate, points)
    with open(args.points, "w") as out:
        for key, (name, direction) in sorted(points.items(), key=lambda item: item[1][0]):
            out.write("\t".join([name, direction] + list(key)) + "\n")
    print(f"cones: {len(points)} points")


def edits(args):
    old = Netlist(args.old)
    new = Netlist(args.new)

    points = {}
    with open(args.points) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            points[fields[0]] = tuple(fields[2:])
    differ = set()
    with open(args.differ) as lines:
        for line in lines:
            name = line.strip()
            if name not in points:
                sys.exit(f"cones: {name} is not a point of this comparison")
            differ.add(points[name])

    # BOUNDARY CHECKS
    problems = []
    for name in sorted(set(old.ports) ^ set(new.ports)):
        problems.append(f"port {name} is not in both netlists")
    for inst in sorted(i for i in new.master if new.is_boundary(i) and not new.is_register(i)):
        if old.master.get(inst) != new.master[inst]:
            problems.append(f"block {inst} is new or of another kind")
    removed = sorted(i for i in old.master if old.is_boundary(i) and i not in new.master)
    added = sorted(i for i in new.master if new.is_boundary(i) and i not in old.master)
    for inst in added:
        if not re.match(r"^sg13g2_dfrbpq_", new.master[inst]):
            problems.append(f"new cell {inst} ({new.master[inst]}) is not a plain flip-flop")

    # CHANGED INPUTS
    # A new register's pins all count as changed. Its clock is joined to the
    # tree in the layout, so only a clock straight from a port is taken.
    changed = []
    for key in sorted(new.endpoints()):
        if key[0] == "pin" and key[1] in added:
            if key[2] in CLOCK_PINS:
                source = new.driver.get(new.pins[key[1]][key[2]])
                if source is None or source[0] != "port":
                    problems.append(f"new register {key[1]} is clocked from no port")
            else:
                changed.append(key)
            continue
        if key not in differ:
            continue
        if key[0] == "port":
            problems.append(f"output port {key[1]} changes")
        elif key[2] in CLOCK_PINS:
            problems.append(f"clock pin {key[1]}/{key[2]} changes")
        elif not new.is_register(key[1]):
            problems.append(f"input {key[1]}/{key[2]} of a block changes")
        else:
            changed.append(key)
    for key in sorted(differ):
        if key[0] == "pin" and key[1] not in new.master:
            problems.append(f"{'/'.join(key[1:])} differs but is not in the patched netlist")
    if problems:
        for line in problems:
            print(f"cones: cannot apply: {line}", file=sys.stderr)
        sys.exit(1)

    # LOGIC TO KEEP
    # A net of the patched netlist whose logic equals that of a start cell's
    # output, where that cell is still in the layout with the same function,
    # is taken from the layout instead of being built again.
    layout = {}
    with open(args.layout) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                layout[fields[1]] = DRIVE.sub("", fields[2])
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    kept = {}
    for inst in sorted(old.pins):
        if old.is_boundary(inst) or BUFFER.match(old.master[inst]):
            continue
        if layout.get(inst) != DRIVE.sub("", old.master[inst]):
            continue
        for pin, net in sorted(old.pins[inst].items()):
            if old.direction[(inst, pin)] == "OUTPUT":
                kept.setdefault(old_signatures.of(net), (inst, pin))

    def kept_driver(net):
        source = new.driver.get(net)
        if source is None or source[0] == "port" or new.is_boundary(source[1]):
            return None
        return kept.get(new_signatures.of(net))

    # CONES
    cells = []
    seen = set()

    def collect(net):
        source = new.driver.get(net)
        if source is None or source[0] == "port" or new.is_boundary(source[1]) or source[1] in seen:
            return
        if kept_driver(net):
            return
        inst = source[1]
        seen.add(inst)
        for pin, input_net in sorted(new.pins[inst].items()):
            if new.direction[(inst, pin)] == "INPUT":
                collect(input_net)
        cells.append(inst)

    def reference(net):
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"cones: cannot apply: net {net} has no driver in the patched netlist")
        if source[0] == "port":
            return f"port\t{source[1]}"
        if new.is_boundary(source[1]):
            return f"pin\t{source[1]}\t{source[2]}"
        if kept_driver(net):
            return "pin\t" + "\t".join(kept_driver(net))
        return f"net\t{net}"

    for key in changed:
        collect(new.pins[key[1]][key[2]])

    with open(args.out, "w") as out:
        for inst in added:
            out.write(f"register\t{inst}\t{new.master[inst]}\n")
            clock = next(pin for pin in new.pins[inst] if pin in CLOCK_PINS)
            out.write(f"clock\t{inst}\t{clock}\t{new.driver[new.pins[inst][clock]][1]}\n")
            out.write(f"output\t{inst}\tQ\t{new.pins[inst]['Q']}\n")
        for inst in removed:
            out.write(f"removed\t{inst}\n")
        for inst in cells:
            out.write(f"cell\t{inst}\t{new.master[inst]}\n")
        for inst in cells:
            for pin, net in sorted(new.pins[inst].items()):
                if new.direction[(inst, pin)] == "OUTPUT":
                    out.write(f"drive\t{inst}\t{pin}\t{net}\n")
        for inst in cells:
            for pin, net in sorted(new.pins[inst].items()):
                if new.direction[(inst, pin)] == "INPUT":
                    out.write(f"connect\t{inst}\t{pin}\t{reference(net)}\n")
        for key in changed:
            out.write(f"endpoint\t{key[1]}\t{key[2]}\t{reference(new.pins[key[1]][key[2]])}\n")
    print(f"cones: {len(changed)} changed register inputs, {len(added)} new registers, "
          f"{len(removed)} removed, {len(cells)} cells in their cones")


def main():
    parser = argparse.ArgumentParser(description="changed logic cones between the start and the patched netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut", help="both netlists as cones between their boundaries")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("--golden", required=True)
    command.add_argument("--candidate", required=True)
    command.add_argument("--points", required=True)
    command.set_defaults(run=cut)
    command = commands.add_parser("edits", help="the edits for the layout from the points that differ")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("--points", required=True)
    command.add_argument("--differ", required=True, help="names of the points that differ, one a line")
    command.add_argument("--layout", required=True, help="connection list of the start layout's netlist")
    command.add_argument("--out", required=True)
    command.set_defaults(run=edits)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
