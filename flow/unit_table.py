#!/usr/bin/env python3
"""Per-unit cell and flop counts from a synthesis report that keeps every module."""
import re
import sys
from collections import defaultdict

# Usage: flow/unit_table.py BUILD/unit_table/synth_stat.txt (make unit-table)


def unit_of(path):
    parts = path.split('.')[1:]
    if not parts:
        return 'top level'
    first = parts[0]
    if first.startswith('u_engine') and first[-1].isdigit() and not first.endswith('_reset') \
            and not first.endswith('_gate'):
        engine = 'engine ' + first[-1]
        if len(parts) > 1 and parts[1] == 'u_uci_mux':
            if len(parts) > 2:
                return f'{engine} multiplexer: {parts[2]}'
            return f'{engine} multiplexer: own logic'
        if len(parts) > 1 and re.match(r'u_(bank|slot)\d|u_context', parts[1]):
            return f'{engine} SRAM macros'
        if len(parts) > 1:
            return f'{engine} core: {parts[1]}'
        return f'{engine} core: own logic'
    if first.endswith('_reset'):
        return 'reset stages'
    if first.endswith('_gate') or first == 'u_clock_divider':
        return 'clock divider and gates'
    return first


report = open(sys.argv[1]).read()
cells = defaultdict(int)
flops = defaultdict(int)
buffers = defaultdict(int)
sections = re.split(r'^=== (.+?) ===$', report, flags=re.M)
found = 0
for name, body in zip(sections[1::2], sections[2::2]):
    if name == 'design hierarchy':
        break
    path = name.split('$', 1)[1] if '$' in name else name
    unit = unit_of(path)
    found += 1
    for line in body.splitlines():
        match = re.match(r'\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fakeram\S*)$', line)
        if not match:
            continue
        count, cell = int(match.group(1)), match.group(2)
        cells[unit] += count
        if cell.startswith(('DFF', 'DHL', 'DLL', 'ASYNC')):
            flops[unit] += count
        if cell.startswith(('BUF', 'TIE', 'HB')):
            buffers[unit] += count
if found == 0 or not cells:
    sys.exit(f'no module sections parsed from {sys.argv[1]}')


def group(unit):
    if ': ' in unit:
        return unit.split(': ')[0]
    return unit


totals = defaultdict(lambda: [0, 0, 0])
print(f"{'unit':58s} {'cells':>8s} {'no buf':>8s} {'flops':>7s}")
for unit in sorted(cells):
    print(f'{unit:58s} {cells[unit]:8d} {cells[unit] - buffers[unit]:8d} {flops[unit]:7d}')
    total = totals[group(unit)]
    total[0] += cells[unit]
    total[1] += cells[unit] - buffers[unit]
    total[2] += flops[unit]
print()
print(f"{'unit group':58s} {'cells':>8s} {'no buf':>8s} {'flops':>7s}")
for unit in sorted(totals):
    print(f'{unit:58s} {totals[unit][0]:8d} {totals[unit][1]:8d} {totals[unit][2]:7d}')
grand = [sum(total[i] for total in totals.values()) for i in range(3)]
print(f"{'whole design':58s} {grand[0]:8d} {grand[1]:8d} {grand[2]:7d}")
