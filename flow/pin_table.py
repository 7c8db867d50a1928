#!/usr/bin/env python3
"""Pin order on the two edges of the notch, from the pin plan, as tables for the integration notes."""

import argparse
import json
import re

# Pins on the notch's edges face the channel's AFE and ADC
AFE_EDGES = [('notch east', 'Notch east edge, going north from the inner corner'),
             ('notch south', 'Notch south edge, going west from the inner corner')]


def close(a, b):
    return abs(a - b) < 1e-3


def read_plan(path):
    """{pin: (direction, (x1, y1, x2, y2))} in plan order; each line of the plan
    is a name, a direction, the centre and the size of one pin."""
    pins = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            try:
                name, direction = words[:2]
                x, y, width, height = (float(word) for word in words[2:])
            except ValueError:
                raise SystemExit(f'{path}:{number}: not a pin place: {line.strip()}')
            pins[name] = (direction, (x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    if not pins:
        raise SystemExit(f'{path}: no pins')
    return pins


def edges(outline):
    """{name: ((x1, y1), (x2, y2), outward side)} for the edges of the die's L."""
    points = [tuple(point) for point in outline['die']]
    turn = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    found = {}
    for start, end in zip(points, points[1:] + points[:1]):
        (x1, y1), (x2, y2) = start, end
        # The L lies left of each edge when its points run anticlockwise
        ahead = (x2 - x1, y2 - y1) if turn > 0 else (x1 - x2, y1 - y2)
        if x1 == x2:
            name = 'east' if x1 == outline['width_um'] else 'west' if x1 == 0 else 'notch east'
            outward = 'high x' if ahead[1] > 0 else 'low x'
        else:
            name = 'south' if y1 == 0 else 'north' if y1 == outline['height_um'] else 'notch south'
            outward = 'low y' if ahead[0] > 0 else 'high y'
        found[name] = (start, end, outward)
    return found


def edge_of(box, outline):
    """The edge of the L on which the pin's outer side stands, inside the die, or None."""
    x1, y1, x2, y2 = box
    for name, ((ex1, ey1), (ex2, ey2), outward) in edges(outline).items():
        if ex1 == ex2:
            side = x2 if outward == 'high x' else x1
            if close(side, ex1) and min(ey1, ey2) <= y1 and y2 <= max(ey1, ey2):
                return name
        else:
            side = y2 if outward == 'high y' else y1
            if close(side, ey1) and min(ex1, ex2) <= x1 and x2 <= max(ex1, ex2):
                return name
    return None


def pin_layers(paths):
    layers = {}
    pattern = re.compile(r'^\s*set\s+(horizontal|vertical)_pin_layer\s+(\S+)\s*$')
    for path in paths:
        with open(path) as text:
            for line in text:
                found = pattern.match(line)
                if found:
                    layers[found.group(1)] = found.group(2)
    if set(layers) != {'horizontal', 'vertical'}:
        raise SystemExit(f'{" ".join(paths)}: no pin layer for {sorted({"horizontal", "vertical"} - set(layers))}')
    return layers


def table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = '   ' + '  '.join('=' * width for width in widths)
    line = lambda cells: ('   ' + '  '.join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return [f'.. table:: {title}', '', rule, line(header), rule, *(line(row) for row in rows), rule, '']


def read_tables(path):
    """{title: [(order, pin, distance from the corner, layer)]} of a table file that this script wrote."""
    tables = {}
    title = None
    rules = 0
    with open(path) as text:
        for line in text:
            found = re.match(r'^\.\. table:: (.*)$', line)
            if found:
                title, rules = found.group(1), 0
                tables[title] = []
            elif title and re.match(r'^\s+=+(\s+=+)*\s*$', line):
                rules += 1
            elif title and rules == 2 and line.strip():
                order, pin, _, distance, layer = re.split(r'\s{2,}', line.strip())
                tables[title].append((order, pin, distance, layer))
    if not tables:
        raise SystemExit(f'{path}: no pin table')
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('pins', help="the pin plan's pins.txt")
    parser.add_argument('--outline', required=True)
    parser.add_argument('--settings', action='append', required=True, help='flow settings, later files over earlier')
    parser.add_argument('--out', required=True)
    parser.add_argument('--match', help="another level's tables, whose order and offsets these must repeat")
    args = parser.parse_args()

    with open(args.outline) as text:
        outline = json.load(text)
    plan = read_plan(args.pins)
    layers = pin_layers(args.settings)
    sides = edges(outline)

    by_edge = {}
    for name, (direction, box) in plan.items():
        edge = edge_of(box, outline)
        if edge is None:
            raise SystemExit(f'{args.pins}: {name} stands on no edge of the die')
        by_edge.setdefault(edge, []).append((name, direction, box))

    # Counted from the notch's inner corner, where its two edges meet
    corner, = set(sides['notch east'][:2]) & set(sides['notch south'][:2])
    lines = ['.. Written by flow/pin_table.py from the pin plan; edit the plan, not this file.', '']
    for edge, title in AFE_EDGES:
        pins = by_edge.get(edge)
        if not pins:
            raise SystemExit(f'{args.pins}: no pin on the {edge} edge')
        along = 1 if sides[edge][0][0] == sides[edge][1][0] else 0
        axis = 'xy'[along]
        rows = []
        for name, direction, box in pins:
            centre = (box[along] + box[along + 2]) / 2
            rows.append((abs(centre - corner[along]), name, centre, layers[direction]))
        rows.sort()
        body = [(str(index), f'``{name}``', f'{centre:.2f}', f'{distance:.2f}', layer)
                for index, (distance, name, centre, layer) in enumerate(rows, 1)]
        lines += table(title, ('order', 'pin', f'{axis} (um)', 'from the corner (um)', 'layer'), body)
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines))
    counts = ', '.join(f'{len(by_edge[edge])} on the {edge} edge' for edge, _ in AFE_EDGES)
    print(f'{args.out}: {counts}')

    # Same pins in the same order at the same offsets from the inner corner
    if args.match:
        ours, theirs = read_tables(args.out), read_tables(args.match)
        misses = [f'{title}: not in {args.match}' for title in ours if title not in theirs]
        misses += [f'{title}: not in {args.out}' for title in theirs if title not in ours]
        for title in set(ours) & set(theirs):
            for row, other in zip(ours[title], theirs[title]):
                if row != other:
                    misses.append(f'{title}: {" ".join(row)} against {" ".join(other)}')
            if len(ours[title]) != len(theirs[title]):
                misses.append(f'{title}: {len(ours[title])} pins against {len(theirs[title])}')
        for miss in misses:
            print(f'MISS {miss}')
        if misses:
            raise SystemExit(f'{args.out}: {len(misses)} rows differ from {args.match}')
        print(f'{args.out}: order and offsets as in {args.match}')


if __name__ == '__main__':
    main()
