#!/usr/bin/env python3
"""Skew and insertion delay of each clock of the routed block, at every corner."""

import argparse
import json
import os
import statistics
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))


def arrivals(corner, libs, netlist, top, spef, sdc, log):
    """{(kind, clock): {pin: (early, late)}} from one timer session at this corner."""
    for path in libs + [netlist, spef, sdc]:
        if not os.path.isfile(path):
            sys.exit(f'{corner}: no file {path}')
    env = dict(os.environ, CLOCK_LIBS=' '.join(libs), CLOCK_NETLIST=netlist, CLOCK_TOP=top, CLOCK_SPEF=spef, CLOCK_SDC=sdc)
    with open(log, 'w') as out:
        done = subprocess.run(['sta', '-no_init', '-exit', os.path.join(HERE, 'clock_arrivals.tcl')],
                              env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        out.write(done.stdout)
    if done.returncode or 'arrivals done' not in done.stdout:
        sys.exit(f'{corner}: the timer stopped (exit {done.returncode}); see {log}')
    found = defaultdict(dict)
    for line in done.stdout.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] in ('sink', 'macro', 'gate'):
            kind, clock, pin, early, late = words
            found[(kind, clock)][pin] = (float(early), float(late))
        elif len(words) == 4 and words[0] == 'buffer':
            kind, clock, cell, master = words
            found[(kind, clock)][cell] = master
    return found


def target(text):
    """CLOCK:CORNER:NS as ((clock, corner), ns)."""
    try:
        clock, corner, value = text.split(':')
        return (clock, corner), float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f'{text}: expected CLOCK:CORNER:NS')


def tolerance(text):
    """CLOCK:NS as (clock, ns)."""
    try:
        clock, value = text.split(':')
        return clock, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f'{text}: expected CLOCK:NS')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='castlegar_dfe', help="the netlist's top module")
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--corner', nargs=3, action='append', required=True, metavar=('NAME', 'SPEF', 'LIBS'),
                        help='corner name, its parasitics and its Liberty files separated by commas')
    parser.add_argument('--limit', type=float, default=0.6, help='largest skew, ns')
    parser.add_argument('--mean', type=target, action='append', default=[], metavar='CLOCK:CORNER:NS',
                        help='mean arrival that the registers of a clock must keep at a corner')
    parser.add_argument('--tolerance', type=tolerance, action='append', default=[], metavar='CLOCK:NS',
                        help='largest distance of that clock\'s mean from its targets')
    parser.add_argument('--measure', action='append', default=[], metavar='CLOCK',
                        help='clock whose mean arrival must be measured at every corner, with no target')
    parser.add_argument('--work', required=True, help='folder for the timer logs')
    parser.add_argument('--json')
    args = parser.parse_args()

    means = dict(args.mean)
    tolerances = dict(args.tolerance)
    for clock, corner in means:
        if clock not in tolerances:
            parser.error(f'--mean for {clock} needs a --tolerance for it')
    corners = [name for name, spef, libs in args.corner]
    for clock, corner in means:
        if corner not in corners:
            parser.error(f'--mean {clock}:{corner}: no --corner {corner}')

    os.makedirs(args.work, exist_ok=True)
    misses, figures, buffers = [], {}, {}
    print(f'{"clock":9} {"corner":6} {"registers":>9} {"mean ns":>8} {"max ns":>8} {"skew ns":>8} {"SRAM ns":>14}')
    for name, spef, libs in args.corner:
        found = arrivals(name, libs.split(','), args.netlist, args.top, spef, args.sdc, os.path.join(args.work, f'{name}.log'))
        clocks = sorted({clock for kind, clock in found if kind == 'sink'})
        if not clocks:
            misses.append(f'{name}: no register has a clock arrival')
        for clock in clocks:
            # Midway between the early and the late arrival, as sign-off reads a latency
            middle = {pin: (early + late) / 2 for pin, (early, late) in found[('sink', clock)].items()}
            mean = statistics.mean(middle.values())
            skew = max(middle.values()) - min(middle.values())
            macros = [(early + late) / 2 for early, late in found.get(('macro', clock), {}).values()]
            sram = f'{min(macros):.3f}..{max(macros):.3f}' if macros else '-'
            print(f'{clock:9} {name:6} {len(middle):9d} {mean:8.3f} {max(middle.values()):8.3f} {skew:8.3f} {sram:>14}')
            figures[f'{clock}_{name}'] = {'registers': len(middle), 'mean_ns': round(mean, 4),
                                          'max_ns': round(max(middle.values()), 4), 'skew_ns': round(skew, 4)}
            if skew > args.limit:
                worst = max(middle, key=middle.get)
                misses.append(f'{clock} at {name}: skew {skew:.3f} ns over {args.limit} ns, latest {worst}')
            if (clock, name) in means:
                aim = means[(clock, name)]
                figures[f'{clock}_{name}']['target_ns'] = aim
                if abs(mean - aim) > tolerances[clock]:
                    misses.append(f'{clock} at {name}: mean {mean:.4f} ns is {mean - aim:+.4f} ns from {aim} ns, '
                                  f'outside {tolerances[clock]} ns')
        for clock in {clock for kind, clock in found if kind == 'buffer'}:
            buffers[clock] = found[('buffer', clock)]
    for clock, corner in means:
        if f'{clock}_{corner}' not in figures:
            misses.append(f'{clock} at {corner}: no register arrival to hold against the mean of {means[(clock, corner)]} ns')
    for clock in args.measure:
        for corner in corners:
            if f'{clock}_{corner}' not in figures:
                misses.append(f'{clock} at {corner}: no register arrival to measure')

    # Tree cells by size, from the netlist (the same at every corner)
    if buffers:
        print(f'\n{"clock":9} {"cell":16} {"count":>6}')
        every = defaultdict(int)
        for clock in sorted(buffers):
            sizes = defaultdict(int)
            for master in buffers[clock].values():
                sizes[master] += 1
                every[master] += 1
            for master in sorted(sizes, key=lambda text: int(text.rsplit('_', 1)[1])):
                print(f'{clock:9} {master:16} {sizes[master]:6d}')
            print(f'{clock:9} {"total":16} {len(buffers[clock]):6d}')
            figures[f'{clock}_buffers'] = dict(sizes)
        print(f'{"all":9} {"total":16} {sum(every.values()):6d}')
    if args.json:
        json.dump(figures, open(args.json, 'w'), indent=1)
    for text in misses:
        print(f'MISS {text}')
    print(f'clock check: {len(misses)} misses')
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
