#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BENCH = "imc_tb.dut"

INSTANCE = re.compile(r"^  ([A-Za-z_]\w*) +(\\\S+|[A-Za-z_]\w*) *\((.*?)\);", re.M | re.S)
CELL_LINE = re.compile(r"^  (sg13g2_\w+|RM_\w+|imc_chan) ", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
TIED_HIGH = ("1'b1", "1'h1")
RESET_PINS = ("RESET_B", "SET_B")


class InputError(Exception):
    pass


# NETLIST
# A flop without a reset is one whose asynchronous reset and set pins are
# all tied high, or that has none.
def read_netlist(level, path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not re.search(rf"^module {level}\b", text, re.M) or "endmodule" not in text:
        raise InputError(f"{path}: no module {level}")

    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        instances.append((cell, name.lstrip("\\"), pins))
    parsed = sum(1 for cell, _, _ in instances if CELL_LINE.match(f"  {cell} "))
    if parsed != len(CELL_LINE.findall(text)):
        raise InputError(f"{path}: {len(CELL_LINE.findall(text)) - parsed} cell instances not parsed")

    high = {pins["L_HI"] for cell, _, pins in instances if cell.startswith("sg13g2_tiehi") and "L_HI" in pins}
    flops = []
    partitions = []
    for cell, name, pins in instances:
        if cell == "imc_chan":
            partitions.append(name)
        elif re.match(r"sg13g2_s?df", cell):
            resets = [pins[pin] for pin in RESET_PINS if pin in pins]
            if not all(net in high or net in TIED_HIGH for net in resets):
                continue
            flops.append(name)
        elif re.match(r"sg13g2_(dl|sdl)", cell):
            raise InputError(f"{path}: latch {name} ({cell}) is not handled")
    if not any(re.match(r"sg13g2_s?df", cell) for cell, _, _ in instances):
        raise InputError(f"{path}: no registers found")
    return flops, sorted(partitions)


def base_name(flop):
    return re.sub(r"\[\d+\]$", "", flop)


# OUTPUTS
def write_list(path, levels):
    lines = []
    for level, flops, scopes in levels:
        groups = defaultdict(int)
        for flop in flops:
            groups[base_name(flop)] += 1
        lines.append(f"{level}: {len(flops)} flops without reset in {len(groups)} registers, "
                     f"in {', '.join(scopes)}")
        for name in sorted(groups):
            lines.append(f"  {name:<48} {groups[name]:>4}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_bench(path, levels, forced):
    bits = 0
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module unreset_start;",
        "",
        "  int seed = 1;",
        "  int state;                      // one draw sequence for every process",
    ]
    tasks = []
    for level, flops, scopes in levels:
        for number, scope in enumerate(scopes):
            task = f"draw_{level}_{number}"
            tasks.append((level, scope, task))
            lines += ["", f"  // {scope}", f"  task automatic {task}(bit synchronizers);"]
            # A synchronizer stage drawn high inside a reset would end that
            # reset early, so only the start draws them.
            for flop in flops:
                line = f"{scope}.{flop} = $random(state);"
                if ".u_rst_sync" in f".{flop}":
                    line = f"if (synchronizers) {line}"
                lines.append(f"    {line}")
            lines.append("  endtask")
            bits += len(flops)

    lines += [
        "",
        "  // START STATE",
        "  initial begin",
        '    void\'($value$plusargs("unreset_seed=%d", seed));',
        "    state = seed;",
    ]
    lines += [f"    {task}(1);" for _, _, task in tasks]
    lines.append(f'    $display("unreset start: %0d flops drawn with seed %0d", {bits}, seed);')
    for name, value in forced:
        lines.append(f"    force {BENCH}.{name} = {value};")
        lines.append(f'    $display("unreset start: {name} forced to {value}");')
    lines.append("  end")

    # Each partition draws again when its own synchronized reset falls.
    lines += ["", "  // REDRAW IN RESET"]
    for level, scope, task in tasks:
        if level != "imc_chan":
            continue
        lines += [
            f"  always @(negedge {scope}.chan_rst_n)",
            "    if ($time > 0) begin",
            f"      {task}(0);",
            f'      $display("unreset start: {scope} drawn again at %0t", $time);',
            "    end",
        ]
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="synthesized netlist of imc_chan")
    parser.add_argument("--top", required=True, help="synthesized netlist of imc_top")
    parser.add_argument("--list", required=True, help="table of the registers without reset")
    parser.add_argument("--bench", required=True, help="second top that draws their start values")
    parser.add_argument("--force", action="append", default=[], metavar="NAME=VALUE",
                        help="register below the top, held at VALUE for the whole run")
    arguments = parser.parse_args()

    try:
        partition_flops, _ = read_netlist("imc_chan", arguments.partition)
        top_flops, partitions = read_netlist("imc_top", arguments.top)
        if not partitions:
            raise InputError(f"{arguments.top}: no instance of imc_chan")
        levels = [
            ("imc_chan", partition_flops, [f"{BENCH}.{name}" for name in partitions]),
            ("imc_top", top_flops, [BENCH]),
        ]

        # Every forced register must be one of those drawn.
        known = {base_name(flop) for flop in top_flops}
        known |= {f"{name}.{base_name(flop)}" for name in partitions for flop in partition_flops}
        forced = []
        for entry in arguments.force:
            name, _, value = entry.partition("=")
            if base_name(name) not in known or not value:
                raise InputError(f"--force {entry}: not a register without reset, or no value")
            forced.append((name, value))

        write_list(arguments.list, levels)
        bits = write_bench(arguments.bench, levels, forced)
    except InputError as error:
        sys.exit(f"unreset start: {error}")

    print(f"unreset start: imc_chan {len(partition_flops)} flops in each of {len(partitions)} partitions, "
          f"imc_top {len(top_flops)}, {bits} in all")


if __name__ == "__main__":
    main()
