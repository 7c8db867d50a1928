#!/usr/bin/env python3
"""Setup endpoints of a layout by path class, with count and worst slack.

Reads the endpoint list that scripts/path_classes.tcl writes (slack,
startpoint, its cell, endpoint, its cell) and sorts each endpoint into the
first class whose rule it meets.
"""
import argparse
import json
import re
import sys

CLASSES = [
    ('sram_read', 'SRAM read', lambda s, sc, e, ec: sc.startswith('RM_')),
    ('scan_enable', 'scan enable', lambda s, sc, e, ec: s in ('scan_en', 'scan_mode')),
    ('reset', 'reset release', lambda s, sc, e, ec: e.endswith('/RESET_B') or 'reset.u_' in s),
    ('gate_enable', 'clock-gate enables', lambda s, sc, e, ec: 'lgcp' in ec),
    ('port', 'ports', lambda s, sc, e, ec: sc == '' or ec == ''),
    ('multiplier', 'multipliers', lambda s, sc, e, ec: re.search(r'multiplier\[\d+\]\.product|loop_sum', e) is not None),
    ('loop', 'feedback loop and output sum', lambda s, sc, e, ec: e.startswith('u_combiner.')),
]


def unit(name):
    first = re.split(r'[./]', name.replace('\\', ''), maxsplit=1)[0]
    if first.startswith('spare_'):
        return 'spare flops'
    if '$' in first:
        return 'top level'
    return re.sub(r'\[\d+\]$', '', first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('paths')
    parser.add_argument('--margin', type=float, default=0.25)
    parser.add_argument('--json')
    parser.add_argument('--examples', type=int, default=0)
    args = parser.parse_args()

    table = {}
    examples = {}
    lines = 0
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                sys.exit(f'path_classes: line {number} of {args.paths} has {len(fields)} fields, not 5')
            slack = float(fields[0])
            start, start_cell, end, end_cell = fields[1:]
            lines += 1
            for key, title, rule in CLASSES:
                if rule(start, start_cell, end, end_cell):
                    break
            else:
                key = 'unit:' + unit(end)
                title = 'other, ' + unit(end)
            row = table.setdefault(key, {'title': title, 'endpoints': 0, 'under_margin': 0, 'failing': 0,
                                         'worst': slack})
            row['endpoints'] += 1
            row['under_margin'] += slack < args.margin
            row['failing'] += slack < 0
            row['worst'] = min(row['worst'], slack)
            examples.setdefault(key, []).append(f'{slack:+.3f} {start} -> {end}')
    if lines == 0:
        sys.exit(f'path_classes: {args.paths} lists no endpoint')

    print(f'{"class":34} {"endpoints":>9} {"under margin":>12} {"failing":>8} {"worst ns":>9}')
    for key, row in sorted(table.items(), key=lambda item: item[1]['worst']):
        print(f'{row["title"]:34} {row["endpoints"]:9d} {row["under_margin"]:12d} {row["failing"]:8d} '
              f'{row["worst"]:+9.3f}')
        for example in examples[key][:args.examples]:
            print(f'    {example}')
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump(table, handle, indent=1)


if __name__ == '__main__':
    main()
