#!/usr/bin/env python3
"""Setup and hold slack and clock skew with the database's fill as grounded metal, against the repair
margins and the specification's skew limit."""

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import tomllib

MODES = ('func', 'func150', 'shift')
CORNERS = ('slow', 'fast')
FILLS = ('none', 'grounded')
CLOCKS = ('core_clk', 'hclk')


def stop(message):
    print(f'fill_timing: {message}', file=sys.stderr)
    sys.exit(2)


def margin(settings, name):
    found = re.findall(rf'^set {name} ([0-9.]+)\s*$', settings, re.M)
    if not found:
        stop(f'flow settings hold no {name}')
    return float(found[-1])


def skew_limit(path):
    with open(path) as handle:
        match = re.search(r'Skew\s+must\s+stay\s+within\s+([0-9.]+)\s+ns', handle.read())
    if not match:
        stop(f'{path} gives no skew limit')
    return float(match.group(1))


def die_box(def_file):
    """The bounding box of the DEF's DIEAREA in um."""
    with open(def_file) as handle:
        text = handle.read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    area = re.search(r'^DIEAREA(.*?);', text, re.M | re.S)
    if not units or not area:
        stop(f'{def_file} has no UNITS or DIEAREA')
    points = [(int(x) / int(units[1]), int(y) / int(units[1]))
              for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', area[1])]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def clock_windows(path, die):
    """The fill rules' windows where fill comes nearer to clock wires, as {name: box}, each the
    square of its size in the die's northwest corner."""
    with open(path, 'rb') as handle:
        rules = tomllib.load(handle)
    left, _, _, top = die
    boxes = [[left, round(top - entry['northwest_window'], 3), left + entry['northwest_window'], top]
             for entry in rules['fill'].get('local', [])
             if 'clock' in entry.get('distance', {}) or 'clock' in entry.get('over', {})]
    if not boxes:
        stop(f'{path} has no window with its own distance to clock wires')
    if len(boxes) == 1:
        return {'window': boxes[0]}
    return {f'window{number}': box for number, box in enumerate(boxes, 1)}


def read_arrivals(path):
    """{clock: {pin: (x, y, arrival)}}, the arrival midway between early and late as sign-off reads a latency."""
    found = {clock: {} for clock in CLOCKS}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.fullmatch(r'registers \d+', lines[-1]) or int(lines[-1].split()[1]) != len(lines) - 1:
        raise RuntimeError(f'{path} is cut short')
    for line in lines[:-1]:
        words = line.split()
        try:
            clock, pin = words[:2]
            x, y, early, late = (float(word) for word in words[2:])
        except ValueError:
            raise RuntimeError(f'{path}: unread line: {line}')
        if clock not in found or not all(map(math.isfinite, (x, y, early, late))):
            raise RuntimeError(f'{path}: unread line: {line}')
        found[clock][pin] = (x, y, (early + late) / 2)
    for clock, pins in found.items():
        if not pins:
            raise RuntimeError(f'{path}: no register on {clock}')
    return found


def run(args, mode, corner, fill):
    """One session: its slack figures and clock arrivals, or an error naming its log."""
    stem = os.path.join(args.work, f'{mode}_{corner}_{fill}')
    environment = dict(os.environ, CORNER=corner, DEF=args.def_file, FILL=fill, SPEF=f'{stem}.spef',
                       SDC=os.path.join('constraints', f'{mode}.sdc'), ARRIVALS=f'{stem}.arrivals')
    if os.path.exists(f'{stem}.arrivals'):
        os.remove(f'{stem}.arrivals')
    with open(f'{stem}.log', 'w') as log:
        done = subprocess.run(['openroad', '-exit', '-no_init', 'scripts/fill_timing.tcl'], env=environment,
                              stdout=log, stderr=subprocess.STDOUT, timeout=args.minutes * 60)
    with open(f'{stem}.log') as log:
        text = log.read()
    figures = {name: float(value) for name, value in re.findall(r'^figure (\w+) (-?[0-9.]+)$', text, re.M)}
    if done.returncode or set(figures) != {'setup_slack', 'hold_slack'}:
        raise RuntimeError(f'{mode} {corner} with fill {fill} did not finish; see {stem}.log')
    shapes = re.search(r'^fill shapes (\d+)$', text, re.M)
    figures['fill_shapes'] = int(shapes.group(1))
    if not os.path.isfile(f'{stem}.arrivals'):
        raise RuntimeError(f'{mode} {corner} with fill {fill} wrote no clock arrivals; see {stem}.log')
    figures['arrivals'] = read_arrivals(f'{stem}.arrivals')
    return figures


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--settings', action='append', help='flow settings, later files over earlier '
                        '(flow/settings.tcl if none)')
    parser.add_argument('--specification', default='doc/specification.rst')
    parser.add_argument('--rules', default='flow/fill_rules.toml')
    parser.add_argument('--work', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--minutes', type=float, default=20)
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        stop(f'no layout {args.def_file}')
    os.makedirs(args.work, exist_ok=True)
    settings = ''
    for path in args.settings or ['flow/settings.tcl']:
        with open(path) as handle:
            settings += handle.read()
    bounds = {'setup_slack': margin(settings, 'setup_margin'), 'hold_slack': margin(settings, 'hold_margin')}
    limit = skew_limit(args.specification)
    windows = clock_windows(args.rules, die_box(args.def_file))

    cases = [(mode, corner, fill) for mode in MODES for corner in CORNERS for fill in FILLS]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {case: pool.submit(run, args, *case) for case in cases}
        try:
            results = {case: future.result() for case, future in futures.items()}
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            stop(str(error))

    if any(results[(mode, corner, 'grounded')]['fill_shapes'] == 0 for mode, corner, _ in cases):
        stop('the layout holds no fill')

    failed = 0
    rows = []
    print(f'{"mode":7} {"corner":6} {"check":6} {"no fill":>9} {"fill":>9} {"change":>8} {"margin":>7}  result')
    for mode in MODES:
        for corner in CORNERS:
            for check, figure in (('setup', 'setup_slack'), ('hold', 'hold_slack')):
                bare = results[(mode, corner, 'none')][figure]
                filled = results[(mode, corner, 'grounded')][figure]
                verdict = 'pass' if filled >= bounds[figure] else 'FAIL'
                failed += verdict == 'FAIL'
                print(f'{mode:7} {corner:6} {check:6} {bare:9.3f} {filled:9.3f} {filled - bare:+8.3f} '
                      f'{bounds[figure]:7.3f}  {verdict}')
                rows.append({'mode': mode, 'corner': corner, 'check': check, 'no_fill_ns': bare,
                             'grounded_fill_ns': filled, 'margin_ns': bounds[figure], 'pass': verdict == 'pass'})
    print(f'{len(rows) - failed} of {len(rows)} within the repair margins')

    # Skew over the block and over each window, and the register that the fill moved most
    for name, box in windows.items():
        print(f'{name}: x {box[0]} to {box[2]} um, y {box[1]} to {box[3]} um')
    print(f'{"mode":7} {"corner":6} {"clock":8} {"region":6} {"registers":>9} {"no fill":>9} {"fill":>9} {"change":>8} '
          f'{"largest":>8} {"limit":>7}  result')
    skews = []
    largest = None
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS:
                bare = results[(mode, corner, 'none')]['arrivals'][clock]
                filled = results[(mode, corner, 'grounded')]['arrivals'][clock]
                if set(bare) != set(filled):
                    stop(f'{mode} {corner}: the {clock} registers differ with and without fill')
                regions = {'block': list(bare)}
                for name, box in windows.items():
                    regions[name] = [pin for pin in bare if inside(box, *filled[pin][:2])]
                for region, pins in regions.items():
                    # A window may hold no register of a clock (the
                    # derivative's window at the notch has none on hclk),
                    # but the block must hold some
                    if not pins and region != 'block':
                        print(f'{mode:7} {corner:6} {clock:8} {region:6} {0:9d}  no register')
                        continue
                    if not pins:
                        stop(f'{mode} {corner}: no {clock} register in the {region}')
                    before = [bare[pin][2] for pin in pins]
                    after = [filled[pin][2] for pin in pins]
                    spread = max(before) - min(before)
                    spread_filled = max(after) - min(after)
                    moved = max(pins, key=lambda pin: abs(filled[pin][2] - bare[pin][2]))
                    step = filled[moved][2] - bare[moved][2]
                    verdict = 'pass' if spread_filled <= limit else 'FAIL'
                    failed += verdict == 'FAIL'
                    print(f'{mode:7} {corner:6} {clock:8} {region:6} {len(pins):9d} {spread:9.3f} {spread_filled:9.3f} '
                          f'{spread_filled - spread:+8.3f} {step:+8.3f} {limit:7.3f}  {verdict}')
                    skews.append({'mode': mode, 'corner': corner, 'clock': clock, 'region': region,
                                  'registers': len(pins), 'no_fill_ns': round(spread, 4),
                                  'grounded_fill_ns': round(spread_filled, 4), 'largest_change_ns': round(step, 4),
                                  'largest_change_pin': moved, 'limit_ns': limit, 'pass': verdict == 'pass'})
                    if largest is None or abs(step) > abs(largest['change_ns']):
                        largest = {'mode': mode, 'corner': corner, 'clock': clock, 'pin': moved,
                                   'change_ns': round(step, 4)}
    print(f'largest change of one register\'s clock arrival with fill: {largest["change_ns"]:+.4f} ns, '
          f'{largest["mode"]} {largest["corner"]} {largest["clock"]} {largest["pin"]}')
    passed = sum(row['pass'] for row in skews)
    print(f'{passed} of {len(skews)} skews within {limit} ns')

    with open(args.json, 'w') as handle:
        json.dump({'fill_shapes': results[cases[0][:2] + ('grounded',)]['fill_shapes'], 'checks': rows,
                   'skew_limit_ns': limit, 'windows': windows, 'skews': skews, 'largest_change': largest},
                  handle, indent=1)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
