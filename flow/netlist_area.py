#!/usr/bin/env python3
"""Cells and area of a flat netlist, in total and by unit."""

import argparse
import json
import re
import sys
from collections import defaultdict

CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as text:
            for line in text:
                found = CELL_HEADER.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = AREA.match(line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def unit_of(name):
    """Leading path up to the first u_ level, so g_echo[2].u_echo_window counts as one window."""
    parts = name.lstrip('\\').split('.')
    for index, part in enumerate(parts[:-1]):
        if part.startswith('u_'):
            return '.'.join(parts[:index + 1])
    return 'top'


def kind_of(cell, flops, buffers):
    if cell in flops:
        return 'register'
    if cell in buffers:
        return 'buffer'
    return 'logic'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--json', help='write the figures here')
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    flop = re.compile(r'^sg13g2_s?df')
    gate = re.compile(r'^sg13g2_s?lgcp')
    buffer = re.compile(r'^sg13g2_(buf|inv)_')
    total = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    missing = set()
    masters = defaultdict(int)
    with open(args.netlist) as text:
        for line in text:
            found = INSTANCE.match(line)
            if not found or found.group(1) in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            cell, name = found.groups()
            if cell not in areas:
                missing.add(cell)
                continue
            area = areas[cell]
            if cell.startswith('RM_'):
                total['macros'] += 1
                total['macro_area'] += area
                continue
            unit = units[unit_of(name)]
            masters[cell] += 1
            for figures in (total, unit):
                figures['cells'] += 1
                figures['area'] += area
                if flop.match(cell):
                    figures['registers'] += 1
                    figures['register_area'] += area
                elif gate.match(cell):
                    figures['clock_gates'] += 1
                elif buffer.match(cell):
                    figures['buffers'] += 1
                    figures['buffer_area'] += area
    if missing:
        sys.exit(f'cells without an area: {" ".join(sorted(missing))}')

    result = {'total': dict(total), 'masters': dict(sorted(masters.items())), 'units': {name: dict(figures) for name, figures in sorted(units.items())}}
    if args.json:
        with open(args.json, 'w') as out:
            json.dump(result, out, indent=1, sort_keys=True)
    print(f'{"unit":40s} {"cells":>8s} {"registers":>10s} {"area um2":>12s}')
    for name, figures in sorted(units.items(), key=lambda item: -item[1]['area']):
        print(f'{name:40s} {int(figures["cells"]):8d} {int(figures.get("registers", 0)):10d} {figures["area"]:12.0f}')
    print(f'{"total":40s} {int(total["cells"]):8d} {int(total.get("registers", 0)):10d} {total["area"]:12.0f}')
    print(f'macros {int(total.get("macros", 0))}, {total.get("macro_area", 0):.0f} um2')


if __name__ == '__main__':
    main()
