#!/usr/bin/env python3
import argparse
import re
import sys

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?'


# LIBERTY
def read_liberty(path):
    """Output pins of each cell, and whether it is a buffer or an inverter."""
    outputs, repeaters = {}, {}
    cell = pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            outputs[cell] = set()
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        if cell and re.match(r'\s*direction\s*:\s*"?output', line):
            outputs[cell].add(pin)
        found = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if cell and found and pin in outputs[cell]:
            function = found.group(1).replace(' ', '')
            if re.fullmatch(r'\(?A\)?', function):
                repeaters[cell] = False
            elif re.fullmatch(r'!\(?A\)?|\(!A\)', function):
                repeaters[cell] = True
    return outputs, repeaters


# NETLIST
def bits(expression, widths):
    """The single-bit nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith('{'):
        return [bit for part in split_top(expression[1:-1]) for bit in bits(part, widths)]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expression) or expression == '':
        return [expression]
    name = expression.rstrip()
    if name in widths and not name.startswith('\\'):
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]
    return [normal(name)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        depth += char == '{'
        depth -= char == '}'
        if char == ',' and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def normal(name):
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].strip()
    return re.sub(r'\s+', '', name)


def read_netlist(path):
    """Modules with their ports, port widths and instances."""
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
    modules = {}
    for found in re.finditer(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S):
        name, body = found.group(1), found.group(3)
        ports, widths, instances, assigns = {}, {}, [], []
        for statement in body.split(';'):
            statement = statement.strip()
            declared = re.match(r'(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
            if declared:
                kind, high, low, names = declared.groups()
                for item in re.findall(NAME, names):
                    item = item.strip()
                    if high is not None:
                        widths[item] = (int(high), int(low))
                    if kind != 'wire':
                        ports[item] = kind
                continue
            assigned = re.match(r'assign\s+(.*?)\s*=\s*(.*)', statement, re.S)
            if assigned:
                assigns.append((assigned.group(1), assigned.group(2)))
                continue
            cell = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if cell:
                pins = dict((pin, connection) for pin, connection in
                            re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', cell.group(3)))
                instances.append((cell.group(1), normal(cell.group(2)), pins))
        modules[name] = dict(ports=ports, widths=widths, instances=instances, assigns=assigns)
    return modules


# CHAINS
def chains(modules, top, outputs, repeaters, inner):
    """Length and inversion of each chain of the top, from scan_in[i] to scan_out[i]."""
    module = modules[top]
    widths = module['widths']
    loads, drivers = {}, {}
    for cell, name, pins in module['instances']:
        cell_outputs = outputs.get(cell)
        if cell_outputs is None and cell in modules:
            cell_outputs = {port for port, kind in modules[cell]['ports'].items() if kind == 'output'}
        if cell_outputs is None:
            sys.exit(f'scan_shift: no library or module for cell {cell} ({name})')
        for pin, connection in pins.items():
            if cell in modules:
                pin_widths = modules[cell]['widths']
                pin_bits = bits(pin, pin_widths) if pin in pin_widths else [pin]
            else:
                pin_bits = [pin]
            for pin_bit, net in zip(pin_bits, bits(connection, widths)):
                if pin in cell_outputs:
                    drivers[net] = (cell, name, pin_bit)
                else:
                    loads.setdefault(net, []).append((cell, name, pin_bit))
    assigned = {}
    for left, right in module['assigns']:
        for target, source in zip(bits(left, widths), bits(right, widths)):
            loads.setdefault(source, []).append(('assign', target, 'A'))
            assigned[target] = source
    outputs_of = {}
    for cell, name, pins in module['instances']:
        outputs_of[name] = pins

    # The clock port that a clock pin reaches back through repeaters and clock gates.
    def clock_root(instance, pin):
        net = bits(outputs_of[instance][pin], widths)[0]
        for _ in range(64):
            if module['ports'].get(net) == 'input':
                return net
            if net in assigned:
                net = assigned[net]
                continue
            if net not in drivers:
                return None
            cell, name, driven = drivers[net]
            if cell in repeaters:
                net = bits(outputs_of[name]['A'], widths)[0]
            elif driven == 'GCLK':
                net = bits(outputs_of[name]['CLK'], widths)[0]
            else:
                return None
        return None

    scan_ins = [bit for bit in bits('scan_in', widths)] if 'scan_in' in widths else ['scan_in']
    result = {}
    for start in scan_ins:
        index = int(re.search(r'\[(\d+)\]', start).group(1)) if '[' in start else 0
        net, length, inverted, seen, roots = start, 0, False, set(), set()
        while True:
            end = follow(net, loads, outputs_of, repeaters, widths, seen)
            if end is None:
                sys.exit(f'scan_shift: chain {index} is broken after {length} flops (net {net})')
            kind, value, parity = end
            inverted ^= parity
            if kind == 'port':
                if value != f'scan_out[{index}]' and not (value == 'scan_out' and index == 0):
                    sys.exit(f'scan_shift: chain {index} ends on {value}')
                break
            if kind == 'flop':
                length += 1
                net, flop = value
                roots.add(clock_root(flop, 'CLK'))
            else:
                block, box_index, next_net, box = value
                box_length, box_inverted, _ = inner[block][box_index]
                length += box_length
                inverted ^= box_inverted
                net = next_net
                roots.add(clock_root(box, 'clk'))
        if len(roots) != 1 or None in roots:
            sys.exit(f'scan_shift: chain {index} is clocked from {sorted(map(str, roots))}, not one clock port')
        result[index] = (length, inverted, roots.pop())
    return result


def follow(net, loads, outputs_of, repeaters, widths, seen):
    """The next scan element that a net reaches through repeaters alone."""
    ends, queue = [], [(net, False)]
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r'scan_out(\[\d+\])?', current):
            ends.append(('port', current, parity))
        for cell, name, pin in loads.get(current, []):
            if cell == 'assign':
                queue.append((name, parity))
            elif cell in repeaters:
                output = [connection for key, connection in outputs_of[name].items() if key not in ('A',)]
                queue.append((bits(output[0], widths)[0], parity ^ repeaters[cell]))
            elif pin == 'SCD':
                ends.append(('flop', (bits(outputs_of[name]['Q'], widths)[0], name), parity))
            elif re.fullmatch(r'scan_in\[(\d+)\]', pin) and cell in BLOCKS:
                box_index = int(re.search(r'\d+', pin).group())
                out = bits(outputs_of[name]['scan_out'], widths)
                ends.append(('block', (cell, box_index, out[len(out) - 1 - box_index], name), parity))
    if len(ends) != 1:
        if len(ends) > 1:
            sys.exit(f'scan_shift: net {net} feeds {len(ends)} scan elements')
        return None
    return ends[0]


BLOCKS = set()


# TESTBENCH
def bench(path, top, ports, widths, found):
    count = max(found) + 1
    longest = max(length for length, _, _ in found.values())
    shifts = 2 * longest + 2
    lines = ['`timescale 1ns/1ps', 'module scan_shift_tb;']
    clocks = [port for port in ('clk', 'bus_clk') if port in ports]
    for clock in clocks:
        lines.append(f'  reg {clock} = 1\'b0;')
    lines.append(f'  reg [{count - 1}:0] scan_in = {count}\'d0;')
    lines.append(f'  wire [{count - 1}:0] scan_out;')
    connections = []
    held = {'rst_n': 1, 'bus_rst_n': 1, 'test_mode': 1, 'scan_en': 1}
    for port, kind in ports.items():
        if port in clocks or port in ('scan_in', 'scan_out'):
            connections.append(f'.{port}({port})')
        elif kind == 'input':
            width = widths[port][0] - widths[port][1] + 1 if port in widths else 1
            connections.append(f".{port}({width}'d{held.get(port, 0)})")
        else:
            connections.append(f'.{port}()')
    lines.append(f'  {top} dut (' + ', '.join(connections) + ');')
    lines.append(f'  integer length [0:{count - 1}];')
    lines.append(f'  reg inverted [0:{count - 1}];')
    lines.append(f'  reg [{shifts - 1}:0] pattern [0:{count - 1}];')
    lines.append('  integer chain, shift, errors, checked;')
    lines.append('  reg [31:0] lfsr;')
    lines.append('  initial begin')
    for index in range(count):
        length, inverted, _ = found[index]
        lines.append(f'    length[{index}] = {length}; inverted[{index}] = {int(inverted)};')
    lines.append('    errors = 0; checked = 0;')
    lines.append(f'    for (chain = 0; chain < {count}; chain = chain + 1) begin')
    lines.append("      lfsr = 32'h1234_5678 + chain;")
    lines.append(f'      for (shift = 0; shift < {shifts}; shift = shift + 1) begin')
    lines.append('        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};')
    lines.append('        pattern[chain][shift] = lfsr[0];')
    lines.append('      end')
    lines.append('    end')
    lines.append(f'    for (shift = 0; shift <= {shifts}; shift = shift + 1) begin')
    lines.append(f'      for (chain = 0; chain < {count}; chain = chain + 1) begin')
    lines.append('        if (shift >= length[chain] && shift - length[chain] < length[chain] + 2) begin')
    lines.append('          checked = checked + 1;')
    lines.append('          if (scan_out[chain] !== (pattern[chain][shift - length[chain]] ^ inverted[chain])) begin')
    lines.append('            if (errors < 20) $display("chain %0d shift %0d: out %b, expected %b", chain, shift, '
                 'scan_out[chain], pattern[chain][shift - length[chain]] ^ inverted[chain]);')
    lines.append('            errors = errors + 1;')
    lines.append('          end')
    lines.append('        end')
    lines.append(f'        if (shift < {shifts}) scan_in[chain] = pattern[chain][shift];')
    lines.append('      end')
    lines.append('      #20;')
    lines.extend(f"      {clock} = 1'b1;" for clock in clocks)
    lines.append('      #20;')
    lines.extend(f"      {clock} = 1'b0;" for clock in clocks)
    lines.append('    end')
    for index in range(count):
        length, inverted, root = found[index]
        lines.append(f'    $display("chain {index}: {length} flops on {root}{", inverted" if inverted else ""}");')
    lines.append('    $display("checked %0d bits, %0d wrong", checked, errors);')
    lines.append('    if (errors == 0 && checked > 0) $display("SCAN SHIFT PASS");')
    lines.append('    else $fatal(1, "SCAN SHIFT FAIL");')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    open(path, 'w').write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--bench', required=True)
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()
    outputs, repeaters = {}, {}
    for path in arguments.liberty:
        cell_outputs, cell_repeaters = read_liberty(path)
        outputs.update(cell_outputs)
        repeaters.update(cell_repeaters)
    modules = {}
    for path in arguments.netlists:
        modules.update(read_netlist(path))
    if arguments.top not in modules:
        sys.exit(f'scan_shift: no module {arguments.top}')
    inner = {}
    for name in modules:
        if name != arguments.top:
            BLOCKS.add(name)
            inner[name] = chains(modules, name, outputs, repeaters, {})
            for index, (length, inverted, root) in sorted(inner[name].items()):
                print(f'{name} chain {index}: {length} flops on {root}{", inverted" if inverted else ""}')
    found = chains(modules, arguments.top, outputs, repeaters, inner)
    for index, (length, inverted, root) in sorted(found.items()):
        print(f'{arguments.top} chain {index}: {length} flops on {root}{", inverted" if inverted else ""}')
    if not found or min(length for length, _, _ in found.values()) == 0:
        sys.exit('scan_shift: a chain holds no flop')
    module = modules[arguments.top]
    bench(arguments.bench, arguments.top, module['ports'], module['widths'], found)


if __name__ == '__main__':
    main()
