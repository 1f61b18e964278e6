#!/usr/bin/env python3
import argparse
import re
import sys

# Synthesis ends a register's name with the kind of cell it mapped, as in
# u_nrg.total[0]$_DFF_PN0_.
TAG = re.compile(r"\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?(.*?)\s*;\s*$")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
# The output net of a register mostly bears the register's name already. An
# instance and a net share a module's name space in Verilog, so that net takes
# this ending.
NET_ENDING = "_q"


def plain(token):
    return token[1:] if token.startswith("\\") else token


def spelled(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = set()
        self.nets = {}          # name -> bit range or None
        self.instances = []     # [line index, name]
        self.first = 0
        self.last = 0


def read_modules(lines):
    modules = []
    module = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("module "):
            module = Module(stripped.split()[1].split("(")[0])
            module.first = index
            modules.append(module)
            continue
        if module is None:
            continue
        if stripped.startswith("endmodule"):
            module.last = index
            module = None
            continue
        declaration = DECLARATION.match(line)
        if declaration:
            kind, high, low, names = declaration.groups()
            bits = None if high is None else (int(high), int(low))
            for token in IDENTIFIER.findall(names):
                name = plain(token)
                module.nets[name] = bits
                if kind != "wire":
                    module.ports.add(name)
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(2) not in ("module", "input", "output", "inout", "wire", "assign"):
            module.instances.append([index, plain(instance.group(3))])
    return modules


# Every name in the module's space, with what holds it. A bit of a bus counts
# too, because the layout database names its nets by bit.
def names_of(module):
    holders = {}
    for name, bits in module.nets.items():
        kind = "port" if name in module.ports else "net"
        holders.setdefault(name, []).append(kind)
        if bits is not None:
            for bit in range(min(bits), max(bits) + 1):
                holders.setdefault(f"{name}[{bit}]", []).append(f"bit of {kind} {name}")
    for _, name in module.instances:
        holders.setdefault(name, []).append("instance")
    return holders


def problems_of(module):
    found = []
    for _, name in module.instances:
        if TAG.search(name):
            found.append(f"{module.name}: instance {name} keeps its tag")
    for name, holders in names_of(module).items():
        if len(holders) > 1:
            found.append(f"{module.name}: {name} names {' and '.join(holders)}")
    return found


def rename(lines, module):
    new_names = {}
    for entry in module.instances:
        name = entry[1]
        if TAG.search(name):
            new_names[entry[0]] = TAG.sub("", name)
    taken = {}
    for index, name in new_names.items():
        taken.setdefault(name, []).append(index)
    problems = []
    for name, indexes in taken.items():
        if len(indexes) > 1:
            problems.append(f"{module.name}: {len(indexes)} registers become {name}")
    old_instances = {name for _, name in module.instances}
    net_names = {}
    for name in taken:
        if name in old_instances:
            problems.append(f"{module.name}: register {name} meets an instance of that name")
        elif name in module.ports:
            problems.append(f"{module.name}: register {name} meets a port of that name")
        elif name in module.nets:
            if module.nets[name] is not None:
                problems.append(f"{module.name}: register {name} meets a bus of that name")
            net_names[name] = name + NET_ENDING
    used = set(names_of(module)) | set(taken)
    for old, new in net_names.items():
        if new in used:
            problems.append(f"{module.name}: net {old} cannot become {new}, which is taken")
    if problems:
        return problems

    headers = {index for index, _ in module.instances}
    for index in range(module.first, module.last):
        line = lines[index]
        head = ""
        if index in headers:
            match = INSTANCE.match(line)
            name = spelled(new_names[index]).rstrip() + " " if index in new_names else match.group(3)
            head = line[:match.start(3)] + name + match.group(4)
            line = line[match.end():]
        lines[index] = head + IDENTIFIER.sub(lambda token: swap(token, line, net_names), line)
    for entry in module.instances:
        if entry[0] in new_names:
            entry[1] = new_names[entry[0]]
    for old, new in net_names.items():
        module.nets[new] = module.nets.pop(old)
    return []


# A pin name follows a dot and is left alone.
def swap(token, line, net_names):
    text = token.group(0)
    name = plain(text)
    if name not in net_names or line[:token.start()].rstrip().endswith("."):
        return text
    return spelled(net_names[name]).rstrip()


def main():
    parser = argparse.ArgumentParser(description="register instances under their RTL names")
    parser.add_argument("--check", action="store_true", help="check the netlist, write nothing")
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?")
    arguments = parser.parse_args()
    if not arguments.check and not arguments.output:
        parser.error("name the output netlist, or give --check")

    with open(arguments.netlist) as file:
        lines = file.read().split("\n")
    modules = read_modules(lines)
    if not modules:
        sys.exit(f"register names: no module in {arguments.netlist}")

    problems = []
    renamed = 0
    moved = 0
    for module in modules:
        if not arguments.check:
            tagged = sum(1 for _, name in module.instances if TAG.search(name))
            nets_before = set(module.nets)
            found = rename(lines, module)
            if found:
                problems += found
                continue
            renamed += tagged
            moved += len(set(module.nets) - nets_before)
        problems += problems_of(module)
    registers = sum(1 for module in modules for _, name in module.instances)
    if problems:
        for problem in problems[:20]:
            print(f"register names: {problem}", file=sys.stderr)
        sys.exit(f"register names: {len(problems)} problems in {arguments.netlist}")
    if arguments.check:
        print(f"register names: {arguments.netlist} has no tag and no clash ({registers} instances)")
        return
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))
    print(f"register names: {renamed} registers renamed, {moved} output nets renamed with {NET_ENDING}")


if __name__ == "__main__":
    main()
