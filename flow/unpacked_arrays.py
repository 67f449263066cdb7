#!/usr/bin/env python3
"""Unpacked-array registers of the elaborated design"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# Usage: flow/unpacked_arrays.py --top ulbp [--liberty LIB]... -- SLANG_ARGS... RTL_FILES...
# Prints one line per element of every unpacked array that a flop drives: module, wire, element
# name, and the element's most and least significant bit in the frontend's flat vector.

FRONTEND_ARGS = ['-D', 'SYNTHESIS', '--keep-hierarchy', '--compat=vcs', '--ignore-assertions']
TYPE = re.compile(r'^logic(?:\[(\d+):(\d+)\])?\$((?:\[\d+:\d+\])+)$')


def elaborate(top, liberty, slang_args):
    """Return the frontend's syntax tree and the set of flop-driven wires as module/wire."""
    with tempfile.TemporaryDirectory() as folder:
        registers_file = os.path.join(folder, 'registers.txt')
        script = [f'read_liberty -lib {lib}' for lib in liberty]
        script.append(' '.join(['read_slang', *FRONTEND_ARGS, '--top', top, *slang_args, '--dump-ast']))
        script.append(f'tee -q -o {registers_file} select -list t:$*ff* t:$*latch* %u %co:+[Q] w:* %i')
        yosys = os.environ.get('YOSYS_EXE', 'yosys')
        run = subprocess.run([yosys, '-q', '-p', '; '.join(script)], capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(f'unpacked_arrays: yosys failed\n{run.stderr}{run.stdout[-2000:]}')
        lines = run.stdout.splitlines()
        if '{' not in lines or '}' not in lines:
            sys.exit('unpacked_arrays: no syntax tree in the frontend output')
        text = '\n'.join(lines[lines.index('{'):len(lines) - lines[::-1].index('}')])
        with open(registers_file) as listing:
            registers = {line.strip() for line in listing if line.strip()}
    return json.loads(text), registers


def walk(scope, module, prefix, path, found):
    """Collect unpacked variables with the module and wire names that the frontend gives them."""
    for member in scope.get('members', []):
        kind = member.get('kind')
        if kind == 'Instance':
            body = member['body']
            definition = body['definition'].split(' ', 1)[1]
            child_path = f'{path}.{prefix}{member["name"]}' if path else member['name']
            child = f'{definition}${child_path}' if path else definition
            walk(body, child, '', child_path, found)
        elif kind == 'GenerateBlockArray':
            genvar = member['loopVariable'].split(' ', 1)[1]
            for block in member.get('members', []):
                if block.get('kind') != 'GenerateBlock' or block.get('isUninstantiated'):
                    continue
                index = [item['value'] for item in block['members']
                         if item.get('kind') == 'Parameter' and item['name'] == genvar]
                walk(block, module, f'{prefix}{member["name"]}[{index[0]}].', path, found)
        elif kind == 'GenerateBlock':
            if not member.get('isUninstantiated'):
                inner = f'{prefix}{member["name"]}.' if member['name'] else prefix
                walk(member, module, inner, path, found)
        elif kind in ('Variable', 'Net') and '$[' in member.get('type', ''):
            found.append((module, prefix + member['name'], member['type']))


def shape(type_name):
    """Split a type such as logic[6:0]$[0:1] into the element width and the unpacked ranges."""
    match = TYPE.match(type_name)
    if not match:
        sys.exit(f'unpacked_arrays: element type {type_name} is not handled')
    msb, lsb = match.group(1), match.group(2)
    if msb is not None and (int(lsb) != 0 or int(msb) < int(lsb)):
        sys.exit(f'unpacked_arrays: packed range [{msb}:{lsb}] in {type_name} is not handled')
    width = int(msb) + 1 if msb is not None else 1
    ranges = [(int(left), int(right)) for left, right in re.findall(r'\[(\d+):(\d+)\]', match.group(3))]
    return width, ranges


def elements(wire, width, ranges):
    """Yield each element's name and its bit range in the flat vector."""
    # The frontend lays the elements out as a packed array of the same ranges would be: the
    # leftmost declared index in the top bits, row by row ($driver$out_count[0] drives
    # out_count[13:7] for logic [6:0] out_count [2]).
    names = ['']
    for left, right in ranges:
        step = 1 if right >= left else -1
        names = [f'{name}[{index}]' for name in names for index in range(left, right + step, step)]
    count = len(names)
    for position, name in enumerate(names):
        lsb = (count - 1 - position) * width
        yield f'{wire}{name}', lsb + width - 1, lsb


def register_arrays(top, liberty, slang_args):
    """Return (module, wire, width, ranges) for every unpacked array that a flop drives."""
    tree, registers = elaborate(top, liberty, slang_args)
    found = []
    walk(tree, None, '', '', found)
    arrays = []
    for module, wire, type_name in found:
        if f'{module}/{wire}' in registers:
            arrays.append((module, wire, *shape(type_name)))
    return arrays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('slang_args', nargs='+')
    args = parser.parse_args()
    for module, wire, width, ranges in register_arrays(args.top, args.liberty, args.slang_args):
        for name, msb, lsb in elements(wire, width, ranges):
            print(f'{module}\t{wire}\t{name}\t{msb}\t{lsb}')


if __name__ == '__main__':
    main()
