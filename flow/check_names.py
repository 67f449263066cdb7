#!/usr/bin/env python3
"""Element names of unpacked-array flops"""
import argparse
import re
import sys
from collections import defaultdict

from unpacked_arrays import elements, register_arrays

# Usage: flow/check_names.py --netlist 1_synth.v --canonical 1_1_yosys_canonicalize.rtlil
#          --top ulbp [--liberty LIB]... -- SLANG_ARGS... RTL_FILES...
# Fails when a flop of an unpacked-array register is named by its flat bit, when an array has no
# flop with an element name, or when a frontend driver of an element drives another element.

FLOP_TYPE = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_(L|R|SL)$')
FLOP_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
MODULE = re.compile(r'^module\s+\\?(\S+?)\s*\(')
INSTANCE = re.compile(r'^\s+(\w+)\s+\\?(\S+)\s*\($')
INDICES = re.compile(r'^((?:\[\d+\])+)$')


def netlist_flops(path):
    """Return register names per instance path, from the flop instances of a netlist."""
    flops = defaultdict(list)
    module_path = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module_path = match.group(1).split('$', 1)[-1]
                continue
            match = INSTANCE.match(line)
            if match and module_path and FLOP_TYPE.match(match.group(1)):
                # Take the unit's path from a flattened name (u_select/base in an engine)
                prefix, _, name = FLOP_SUFFIX.sub('', match.group(2)).rpartition('/')
                unit = module_path + ('.' + prefix.replace('/', '.') if prefix else '')
                flops[unit].append(name)
    return flops


def frontend_drivers(path):
    """Return the Q connection of every frontend driver cell ($driver$NAME) per module."""
    drivers = defaultdict(dict)
    module = cell = None
    with open(path) as rtlil:
        for line in rtlil:
            words = line.split()
            if not words:
                continue
            if words[0] == 'module':
                module = words[1].lstrip('\\')
            elif words[0] == 'cell':
                cell = words[2] if words[2].startswith('$driver$') else None
            elif words[0] == 'end':
                cell = None
            elif cell and words[:2] == ['connect', '\\Q']:
                drivers[module][cell[len('$driver$'):]] = ' '.join(words[2:])
    return drivers


def check_names(wire, width, ranges, names):
    """Sort an array's flop names into element names, flat names and others."""
    expected = len(ranges) + (1 if width > 1 else 0)
    limits = [(min(left, right), max(left, right)) for left, right in ranges] + [(0, width - 1)]
    good, flat, other = [], [], []
    for name in names:
        indices = [int(index) for index in re.findall(r'\[(\d+)\]', name[len(wire):])]
        if len(indices) == expected and all(low <= index <= high for index, (low, high) in zip(indices, limits)):
            good.append(name)
        elif len(indices) == 1:
            flat.append(name)
        else:
            other.append(name)
    return good, flat, other


def check_drivers(module, wire, width, ranges, drivers):
    """Compare each frontend driver of an element with the element wires that it drives."""
    element_names = [name for name, _, _ in elements(wire, width, ranges)]
    checked, wrong = 0, []
    for target, q_connection in drivers.get(module, {}).items():
        if not target.startswith(wire + '[') or not INDICES.match(target[len(wire):]):
            continue
        covered = [name for name in element_names if name.startswith(target)]
        wires = [f'\\{name}' for name in covered]
        expected = wires[0] if len(wires) == 1 else '{ ' + ' '.join(wires) + ' }'
        checked += len(covered)
        if q_connection != expected:
            wrong.append(f'{module} $driver${target} drives {q_connection}, expected {expected}')
    return checked, wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--canonical', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('slang_args', nargs='+')
    args = parser.parse_args()

    # List the unpacked-array registers from the frontend
    arrays = register_arrays(args.top, args.liberty, args.slang_args)
    bits = sum(width * len(list(elements(wire, width, ranges))) for _, wire, width, ranges in arrays)
    print(f'frontend: {len(arrays)} unpacked-array registers, {bits} bits, '
          f'in {len({module for module, *_ in arrays})} modules')
    if not arrays:
        sys.exit('FAIL: no unpacked-array register found, so nothing was checked')

    # Read the flops of the netlist
    flops = netlist_flops(args.netlist)
    print(f'netlist: {sum(len(names) for names in flops.values())} flops in {len(flops)} units '
          f'of {args.netlist}')
    if not flops:
        sys.exit('FAIL: no flop found in the netlist')

    # Check the flop names and the frontend drivers of every array
    drivers = frontend_drivers(args.canonical)
    print(f'drivers: frontend driver cells read from {args.canonical}')
    failed = 0
    totals = defaultdict(int)
    for module, wire, width, ranges in arrays:
        path = module.split('$', 1)[-1]
        names = [name for name in flops.get(path, []) if name.startswith(wire + '[')]
        good, flat, other = check_names(wire, width, ranges, names)
        checked, wrong = check_drivers(module, wire, width, ranges, drivers)
        problems = []
        if flat:
            problems.append(f'named by flat bit such as {flat[0]}')
        if other:
            problems.append(f'other indices such as {other[0]}')
        if not good:
            problems.append('no flop with an element name')
        if checked == 0:
            problems.append('no frontend driver per element, so the order is unchecked')
        if wrong:
            problems.append(wrong[0])
        totals['element'] += len(good)
        totals['flat'] += len(flat)
        totals['other'] += len(other)
        totals['checked'] += checked
        totals['wrong'] += len(wrong)
        status = 'FAIL' if problems else 'ok'
        print(f'  {status:4} {path}.{wire}: {len(good)} by element, {len(flat)} by flat bit, '
              f'{len(other)} other; drivers {checked - len(wrong)} of {checked} right')
        for problem in problems:
            print(f'       {problem}')
        failed += bool(problems)

    # Summarize
    scalar = sum(1 for _, _, width, ranges in arrays if width == 1 and len(ranges) == 1)
    print(f'names: {totals["element"]} flops named by element, {totals["flat"]} by flat bit, '
          f'{totals["other"]} with other indices')
    print(f'names: {scalar} arrays of one-bit elements take the same name form either way, '
          'so only the driver check tells their order')
    print(f'drivers: {totals["checked"] - totals["wrong"]} of {totals["checked"]} element drivers '
          'drive the wire of their own element')
    if failed:
        print(f'FAIL: {failed} of {len(arrays)} arrays')
        sys.exit(1)
    print(f'PASS: {len(arrays)} arrays')


if __name__ == '__main__':
    main()
