#!/usr/bin/env python3
"""Capacitance of the decap cells at the typical corner, and the decap of a placed layout."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys

CELLS = ('sg13g2_decap_4', 'sg13g2_decap_8')
FREQUENCY = 1e6


def stop(message):
    print(f'decap_capacitance: {message}', file=sys.stderr)
    sys.exit(2)


def simulate(pdk_root, work, supply):
    """Small-signal capacitance between VDD and VSS of each decap cell, in fF."""
    kit = os.path.join(pdk_root, 'ihp-sg13g2')
    start = os.path.join(kit, 'libs.tech', 'ngspice', '.spiceinit')
    if not os.path.isfile(start):
        stop(f'no ngspice start file at {start}')
    os.makedirs(work, exist_ok=True)
    shutil.copy(start, os.path.join(work, '.spiceinit'))
    lines = ['* decap cells between VDD and VSS at the typical corner',
             '.lib cornerMOSlv.lib mos_tt',
             f'.include {os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")}',
             '.temp 25']
    for number, cell in enumerate(CELLS):
        lines += [f'X{number} supply{number} 0 {cell}', f'V{number} supply{number} 0 DC {supply} AC 1']
    lines += [f'.ac lin 1 {FREQUENCY} {FREQUENCY}', '.control', 'run']
    lines += [f'print imag(i(V{number}))' for number in range(len(CELLS))]
    lines += ['.endc', '.end']
    deck = os.path.join(work, 'decap.cir')
    with open(deck, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    environment = dict(os.environ, PDK_ROOT=pdk_root, PDK='ihp-sg13g2')
    done = subprocess.run(['ngspice', '-b', 'decap.cir'], cwd=work, env=environment, capture_output=True, text=True,
                          timeout=300)
    with open(os.path.join(work, 'decap.log'), 'w') as handle:
        handle.write(done.stdout + done.stderr)
    currents = re.findall(r'^imag\(i\(v(\d+)\)\)\s*=\s*(\S+)', done.stdout, re.M)
    if done.returncode or len(currents) != len(CELLS):
        stop(f'ngspice gave no current for every cell; see {work}/decap.log')
    return {CELLS[int(number)]: abs(float(value)) / (2 * math.pi * FREQUENCY) * 1e15 for number, value in currents}


def count(def_file):
    """Placed instances of each decap cell in a DEF."""
    found = dict.fromkeys(CELLS, 0)
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+\S+\s+(\S+)', line)
                if match and match.group(1) in found:
                    found[match.group(1)] += 1
    if not inside:
        stop(f'{def_file} has no components')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', nargs='+', help='layouts to count, by name=path')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT'))
    parser.add_argument('--supply', type=float, default=1.2)
    parser.add_argument('--work', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--not-below', metavar='NAME', help='fail where a later layout holds less decap than this one')
    args = parser.parse_args()
    if not args.pdk_root:
        stop('no PDK root given')

    cell_ff = simulate(args.pdk_root, args.work, args.supply)
    for cell, value in cell_ff.items():
        print(f'{cell}: {value:.1f} fF between VDD and VSS at {args.supply} V, 25 C')
    layouts = {}
    for item in args.def_file:
        name, _, path = item.rpartition('=')
        if not os.path.isfile(path):
            stop(f'no layout {path}')
        placed = count(path)
        total = sum(cell_ff[cell] * number for cell, number in placed.items()) / 1000
        layouts[name or path] = {'cells': placed, 'capacitance_pf': round(total, 1)}
        counts = ', '.join(f'{number} {cell}' for cell, number in placed.items())
        print(f'{name or path}: {counts}, {total:.1f} pF')
    with open(args.json, 'w') as handle:
        json.dump({'cell_ff': cell_ff, 'layouts': layouts}, handle, indent=1)

    # The ECO must not lose decap: no later layout may hold fewer cells or less capacitance
    if args.not_below:
        if args.not_below not in layouts:
            stop(f'no layout named {args.not_below}')
        names = list(layouts)
        base = layouts[args.not_below]
        lost = [name for name in names[names.index(args.not_below) + 1:]
                if sum(layouts[name]['cells'].values()) < sum(base['cells'].values())
                or layouts[name]['capacitance_pf'] < base['capacitance_pf']]
        for name in lost:
            print(f'{name} holds less decap than {args.not_below}')
        sys.exit(1 if lost else 0)


if __name__ == '__main__':
    main()
