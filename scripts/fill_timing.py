#!/usr/bin/env python3
"""Setup and hold slack with the database's fill as grounded metal, against the repair margins."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

MODES = ('func', 'shift')
CORNERS = ('slow', 'fast')
FILLS = ('none', 'grounded')


def stop(message):
    print(f'fill_timing: {message}', file=sys.stderr)
    sys.exit(2)


def margin(settings, name):
    match = re.search(rf'^set {name} ([0-9.]+)\s*$', settings, re.M)
    if not match:
        stop(f'flow settings hold no {name}')
    return float(match.group(1))


def run(args, mode, corner, fill):
    """One session: its slack figures, or an error naming its log."""
    stem = os.path.join(args.work, f'{mode}_{corner}_{fill}')
    environment = dict(os.environ, CORNER=corner, DEF=args.def_file, FILL=fill, SPEF=f'{stem}.spef',
                       SDC=os.path.join('constraints', f'{mode}.sdc'))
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
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--work', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--minutes', type=float, default=20)
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        stop(f'no layout {args.def_file}')
    os.makedirs(args.work, exist_ok=True)
    with open(args.settings) as handle:
        settings = handle.read()
    bounds = {'setup_slack': margin(settings, 'setup_margin'), 'hold_slack': margin(settings, 'hold_margin')}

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
    print(f'{"mode":6} {"corner":6} {"check":6} {"no fill":>9} {"fill":>9} {"change":>8} {"margin":>7}  result')
    for mode in MODES:
        for corner in CORNERS:
            for check, figure in (('setup', 'setup_slack'), ('hold', 'hold_slack')):
                bare = results[(mode, corner, 'none')][figure]
                filled = results[(mode, corner, 'grounded')][figure]
                verdict = 'pass' if filled >= bounds[figure] else 'FAIL'
                failed += verdict == 'FAIL'
                print(f'{mode:6} {corner:6} {check:6} {bare:9.3f} {filled:9.3f} {filled - bare:+8.3f} '
                      f'{bounds[figure]:7.3f}  {verdict}')
                rows.append({'mode': mode, 'corner': corner, 'check': check, 'no_fill_ns': bare,
                             'grounded_fill_ns': filled, 'margin_ns': bounds[figure], 'pass': verdict == 'pass'})
    with open(args.json, 'w') as handle:
        json.dump({'fill_shapes': results[cases[0][:2] + ('grounded',)]['fill_shapes'], 'checks': rows}, handle, indent=1)
    print(f'{len(rows) - failed} of {len(rows)} within the repair margins')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
