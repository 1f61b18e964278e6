#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

TOLERANCE = 0.010
PARTITIONS = ['u_chan0', 'u_chan1', 'u_chan2', 'u_chan3']
EDGE_GROUPS = ['broadcast', 'configuration', 'reset_and_scan', 'out_of_partitions']
CROSSING_GROUPS = ['bus_clk_to_clk', 'clk_to_bus_clk']

# The skew that the integration notes allow between the clk and bus_clk pins
# comes off these margins: a late bus_clk (at most 0.270 ns) off bus_clk to
# clk setup and clk to bus_clk hold, an early one (at most 0.234 ns) off the
# other two.
CROSSING_ALLOWANCE = {
    ('bus_clk_to_clk', 'setup'): 0.270,
    ('clk_to_bus_clk', 'hold'): 0.270,
    ('clk_to_bus_clk', 'setup'): 0.234,
    ('bus_clk_to_clk', 'hold'): 0.234,
}
SIDES = {'setup': ['setup', 'output_setup', 'recovery'], 'hold': ['hold', 'output_hold', 'removal']}

parser = argparse.ArgumentParser()
parser.add_argument('figures')
parser.add_argument('partition_report')
parser.add_argument('--layout', required=True, help='the partition DEF that flat timing extracted')
parser.add_argument('--start', help='the frozen start DEF of an ECO partition, which its report also reads')
parser.add_argument('--modes', default='func func_aged shift shift_aged')
parser.add_argument('--corners', default='slow fast')
arguments = parser.parse_args()
modes = arguments.modes.split()
corners = arguments.corners.split()


def fail(message):
    print(f'flat timing cannot be judged: {message}')
    sys.exit(1)


# FIGURES OF THE SESSIONS
figures, paths = {}, {}
with open(arguments.figures) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:1] == ['figure'] and len(fields) == 7:
            value = fields[6]
            if value != 'none':
                try:
                    value = float(value)
                except ValueError:
                    fail(f'{arguments.figures}:{number}: no slack in "{line.strip()}"')
            figures[tuple(fields[1:6])] = value
        elif fields[:1] == ['path'] and len(fields) == 9:
            paths[tuple(fields[1:6])] = fields[6:]
        else:
            fail(f'{arguments.figures}:{number}: unread line "{line.strip()}"')


def figure(kind, mode, corner, group, check):
    key = (kind, mode, corner, group, check)
    if key not in figures:
        fail(f'no {kind} figure for {group} {check} in {mode} at the {corner} corner')
    return figures[key]


def slack_of(key):
    value = figures[key]
    return float('inf') if value == 'none' else value


def worst(values):
    slacks = [value for value in values if value != 'none']
    return min(slacks) if slacks else 'none'


# PARTITION SIGN-OFF
try:
    report = json.load(open(arguments.partition_report))
    signoff_figures = report['figures']
    signoff_items = {item['name']: item['text'] for item in report['checks']['slack']['items']}
    signoff_layouts = [digest for name, digest in report['inputs'].items() if name.endswith('.def')]
    layout = hashlib.sha256(open(arguments.layout, 'rb').read()).hexdigest()
    if arguments.start:
        start = hashlib.sha256(open(arguments.start, 'rb').read()).hexdigest()
        if start not in signoff_layouts:
            fail(f'the partition sign-off report does not read the start layout {arguments.start}')
        signoff_layouts.remove(start)
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    fail(f'partition sign-off report {arguments.partition_report} or layout {arguments.layout} unread ({error})')
if signoff_layouts != [layout]:
    fail(f'the partition sign-off report is not of the layout {arguments.layout}')


def partition_signoff(check, mode, corner):
    prefix = f'{check}_slack_{mode}_{corner}_'
    names = [name for name in signoff_figures if name.startswith(prefix) and name.endswith('_ns')]
    if len(names) != 1:
        fail(f'{len(names)} sign-off figures named {prefix}*_ns')
    name = names[0]
    value = signoff_figures[name]
    if isinstance(value, dict):
        value = value.get('value')
    if not isinstance(value, (int, float)):
        fail(f'sign-off figure {name} unread: {value}')
    # The figure is the worst of one side's checks, and its path is that of
    # the item with the same slack.
    full_corner = name[len(prefix) - len(corner) - 1:-3]
    for role in SIDES[check]:
        text = signoff_items.get(f'{role}/{mode}/{full_corner}', '')
        match = re.match(r'(\S+) ns \(at least 0\), (\S+) to (\S+)$', text)
        if match and abs(float(match.group(1)) - value) <= max(1e-5, 1e-4 * abs(value)):
            return float(value), match.group(2), match.group(3)
    fail(f'no sign-off item of {mode} {full_corner} gives the figure {name} = {value}')


def strip(pin):
    return pin.split('/', 1)[1] if pin.split('/')[0] in PARTITIONS else pin


# INSIDE THE PARTITIONS
# A row is compared only where the partition's own worst path runs between
# registers. Where it starts or ends at a port, the partition's figure only
# bounds its inner paths from below.
rows = []
misses = []
for mode in modes:
    for corner in corners:
        for check in ('setup', 'hold'):
            inside = worst(figure('flat', mode, corner, f'inside_{partition}', check) for partition in PARTITIONS)
            if inside == 'none':
                fail(f'no path inside the partitions for {check} in {mode} at the {corner} corner')
            signoff, start, end = partition_signoff(check, mode, corner)
            difference = inside - signoff
            partition = min(PARTITIONS, key=lambda name: slack_of(('flat', mode, corner, f'inside_{name}', check)))
            flat_path = paths.get(('flat', mode, corner, f'inside_{partition}', check), ['', '', ''])
            if '/' in start and '/' in end:
                agreement = 'yes' if abs(difference) <= TOLERANCE + 1e-9 else 'NO'
                same = 'same path' if [strip(pin) for pin in flat_path[1:]] == [start, end] else 'other path'
            else:
                agreement = 'bound' if difference >= -TOLERANCE - 1e-9 else 'NO'
                same = f'port path ({start if "/" not in start else end})'
            if agreement == 'NO':
                misses.append(f'{mode} {corner} {check}: inside {inside:+.4f} against sign-off {signoff:+.4f}')
            rows.append((mode, corner, check, inside, signoff, difference, agreement, same))

# ACROSS THE EDGE
edge = {}
for mode in modes:
    for corner in corners:
        for check in ('setup', 'hold'):
            for kind in ('flat', 'views'):
                edge[(kind, mode, corner, check)] = worst(figure(kind, mode, corner, group, check) for group in EDGE_GROUPS)
            if edge[('flat', mode, corner, check)] == 'none':
                fail(f'no path across the partition edge for {check} in {mode} at the {corner} corner')


def text(value, digits=3):
    return value if isinstance(value, str) else f'{value:+.{digits}f}'


print(f'Flat timing against the partition sign-off ({arguments.partition_report}) and the partition views, slack in ns')
print()
header = (f"{'mode':<11}{'corner':<7}{'check':<6}{'inside':>9}{'sign-off':>10}{'diff ps':>9}  {'agrees':<7}"
          f"{'edge flat':>10}{'edge views':>11}{'flat-views':>11}  sign-off's worst path")
print(header)
print('-' * len(header))
for mode, corner, check, inside, signoff, difference, agreement, same in rows:
    flat_edge = edge[('flat', mode, corner, check)]
    view_edge = edge[('views', mode, corner, check)]
    spread = '' if 'none' in (flat_edge, view_edge) else text(flat_edge - view_edge)
    shown = '' if agreement == 'bound' else f'{difference * 1000:+.1f}'
    print(f'{mode:<11}{corner:<7}{check:<6}{inside:>+9.4f}{signoff:>+10.4f}{shown:>9}  {agreement:<7}'
          f'{text(flat_edge):>10}{text(view_edge):>11}{spread:>11}  {same}')
print()
print(f'Inside: worst of {", ".join(PARTITIONS)}, start and end in one partition, no port. A row agrees within '
      f'{TOLERANCE * 1000:.0f} ps, or is a bound where the partition\'s worst path is a port path.')
print(f'Edge: worst of {", ".join(EDGE_GROUPS)}, from a register to any timing check, clock-gate enables included.')
print()

if misses:
    print('FAIL: flat timing disagrees with the partition sign-off by more than '
          f'{TOLERANCE * 1000:.0f} ps, so the paths across the edge are not judged:')
    for miss in misses:
        print(f'  {miss}')
    sys.exit(1)

# EDGE GROUPS
print(f"{'mode':<11}{'corner':<7}{'group':<19}{'check':<6}{'flat':>8}{'views':>8}{'flat-views':>11}  flat worst path")
failures = []
for mode in modes:
    for corner in corners:
        for group in EDGE_GROUPS + CROSSING_GROUPS:
            for check in ('setup', 'hold'):
                flat = figure('flat', mode, corner, group, check)
                view = figure('views', mode, corner, group, check)
                spread = '' if 'none' in (flat, view) else text(flat - view)
                start, end = paths.get(('flat', mode, corner, group, check), ['', '', ''])[1:]
                route = f'{start} -> {end}' if start else ''
                print(f'{mode:<11}{corner:<7}{group:<19}{check:<6}{text(flat):>8}{text(view):>8}{spread:>11}  {route}')
                least = CROSSING_ALLOWANCE.get((group, check), 0.0)
                if group in CROSSING_GROUPS and flat == 'none':
                    fail(f'no path between the clocks for {group} {check} in {mode} at the {corner} corner')
                if flat != 'none' and flat < least:
                    failures.append(f'{mode} {corner} {group} {check}: {flat:+.4f} ns, at least {least:.3f} ({route})')
print()

if failures:
    print('FAIL: slack across the edge below 0, or between the clocks below the skew '
          'that the SoC is allowed:')
    for failure in failures:
        print(f'  {failure}')
    sys.exit(1)
print(f'PASS: inside the partitions flat timing agrees with the partition sign-off within {TOLERANCE * 1000:.0f} ps, '
      'every path across the edge has slack >= 0, and every path between the clocks keeps the SoC\'s skew '
      'allowance (0.270 ns late, 0.234 ns early) in every mode and corner.')
