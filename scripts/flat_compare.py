#!/usr/bin/env python3
import json
import os
import sys

figures, views = {}, {}
for line in open(sys.argv[1]):
    fields = line.split()
    if len(fields) != 7 or fields[0] != 'figure':
        continue
    kind, mode, corner, group, check, slack = fields[1:]
    (figures if kind == 'flat' else views)[(mode, corner, group, check)] = slack

# FLAT AGAINST VIEWS
print(f"{'mode':<11} {'corner':<6} {'group':<18} {'check':<6} {'flat':>8} {'views':>8} {'flat - views':>13}")
for key in sorted(figures):
    flat, view = figures[key], views.get(key, 'missing')
    difference = ''
    if flat not in ('none', 'missing') and view not in ('none', 'missing'):
        difference = f'{float(flat) - float(view):+.3f}'
    print(f'{key[0]:<11} {key[1]:<6} {key[2]:<18} {key[3]:<6} {flat:>8} {view:>8} {difference:>13}')

# SIGN-OFF RUN OF THE TOP
report = sys.argv[2]
if not os.path.exists(report):
    print(f'no sign-off run of the top at {report}: flat timing is compared with the views alone')
    sys.exit(0)
signoff = json.load(open(report)).get('figures', {})
for name, value in sorted(signoff.items()):
    if 'slack' in name:
        print(f'sign-off {name}: {value}')
for (mode, corner, group, check), flat in sorted(figures.items()):
    if group == 'all':
        print(f'flat {check}_slack_{mode}_{corner}: {flat}')
