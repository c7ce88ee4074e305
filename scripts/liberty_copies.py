#!/usr/bin/env python3
"""Copies of the kit's libraries with unconditional clock-gate arcs"""

# The kit gives each clock gate's CLK to GCLK arcs a when condition on ENA
# and SE. With scan_en held at 1 by the shift mode's case analysis, OpenSTA
# then propagates no clock through the gate, so every register behind it is
# left without a clock. The copies drop the conditions (when and sdf_cond)
# of the arcs to the clock gates' GCLK pin only, and keep every table.
#
# liberty_copies.py FOLDER LIBRARY... writes FOLDER/<library's path>, for
# each library that holds a clock gate, and fails when none of them does.

import gzip
import os
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*$')
CONDITION = re.compile(r'\s*(when|sdf_cond)\s*:')


def is_clock_gate(cell):
    return cell.startswith('ICG')


def copy_library(path, folder):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as source:
        lines = source.read().split('\n')

    stack = []
    kept = []
    dropped = {}
    quoted = False
    for line in lines:
        if not quoted and CONDITION.match(line):
            cells = [name for kind, name in stack if kind == 'cell']
            inside_timing = any(kind == 'timing' for kind, _ in stack)
            on_output = ('pin', 'GCLK') in stack
            if cells and inside_timing and on_output and is_clock_gate(cells[0]):
                dropped[cells[0]] = dropped.get(cells[0], 0) + 1
                continue
        kept.append(line)

        # Groups open and close outside quoted text, which may run over
        # several lines (a statetable's table)
        text = ''
        for character in line:
            if character == '"':
                quoted = not quoted
            elif quoted:
                continue
            elif character == '{':
                group = GROUP.search(text)
                if not group:
                    raise SystemExit(f'{path}: cannot read the group "{line.strip()}"')
                stack.append((group.group(1), group.group(2).strip('" ')))
                text = ''
            elif character == '}':
                if not stack:
                    raise SystemExit(f'{path}: unbalanced braces at "{line.strip()}"')
                stack.pop()
                text = ''
            else:
                text += character
    if stack:
        raise SystemExit(f'{path}: {len(stack)} groups left open')
    if not dropped:
        return None

    if not os.path.isabs(path):
        raise SystemExit(f'{path}: give the library by its absolute path')
    target = os.path.join(folder, path.lstrip('/'))
    if target.endswith('.gz'):
        target = target[:-3]
    os.makedirs(os.path.dirname(target), exist_ok=True)
    # Sessions of one corner may write the same copy side by side.
    partial = f'{target}.{os.getpid()}'
    with open(partial, 'w') as copy:
        copy.write('\n'.join(kept))
    os.replace(partial, target)
    return target, dropped


def main():
    if len(sys.argv) < 3:
        raise SystemExit('usage: liberty_copies.py FOLDER LIBRARY...')
    folder = sys.argv[1]
    written = 0
    for path in sys.argv[2:]:
        result = copy_library(path, folder)
        if result is None:
            continue
        target, dropped = result
        written += 1
        total = sum(dropped.values())
        print(f'liberty copy: {target}: {total} conditions dropped in {len(dropped)} clock gates')
    if not written:
        raise SystemExit('liberty copy: no library holds a clock gate with conditional arcs')


if __name__ == '__main__':
    main()
