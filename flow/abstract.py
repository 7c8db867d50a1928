#!/usr/bin/env python3
"""L-shaped LEF of the block: the router's pins with their antenna figures,
and obstructions over the L alone, so that the notch and TopMetal2 stay free."""

import argparse
import json
import re
import sys

import klayout.db as db

DBU = 1000
ROUTING = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']


def box(values):
    x1, y1, x2, y2 = (round(float(value) * DBU) for value in values)
    return db.Box(x1, y1, x2, y2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('abstract', help='LEF abstract from the router, for pins and antenna figures')
    parser.add_argument('--outline', required=True)
    parser.add_argument('--clearance', type=float, default=0.5, help='room kept free around each signal pin, um')
    parser.add_argument('--supply-clearance', type=float, default=1.64, help='the same around supply pins, um')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text = open(args.abstract).read()
    outline = json.load(open(args.outline))
    macro = re.search(r'^MACRO (\S+)\n(.*?)^END \1\s*$', text, re.S | re.M)
    if not macro:
        sys.exit(f'{args.abstract}: no MACRO')
    name, body = macro.group(1), macro.group(2)
    blocks = [found.group(0) for found in re.finditer(r'^  PIN (\S+)\n.*?^  END \1\n', body, re.S | re.M)]
    if not blocks:
        sys.exit(f'{args.abstract}: no pins')

    # Pin shapes by layer, grown by their clearance
    kept = {layer: db.Region() for layer in ROUTING}
    for block in blocks:
        supply = re.search(r'USE (POWER|GROUND)', block) is not None
        grow = round((args.supply_clearance if supply else args.clearance) * DBU)
        for layer, rects in re.findall(r'LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)', block):
            if layer not in kept:
                sys.exit(f'pin shapes on {layer}, which the block may not use')
            for rect in re.findall(r'RECT\s+([^;]+);', rects):
                kept[layer].insert(box(rect.split()).enlarged(grow, grow))

    die = db.Polygon([db.Point(round(x * DBU), round(y * DBU)) for x, y in outline['die']])
    width, height = outline['width_um'], outline['height_um']
    head = [line for line in text[:macro.start()].splitlines() if line.strip() and not line.startswith('#')]
    lines = head + ['', f'MACRO {name}', '  CLASS BLOCK ;', f'  FOREIGN {name} 0 0 ;',
             '  ORIGIN 0 0 ;', f'  SIZE {width:g} BY {height:g} ;', '  SYMMETRY X Y ;']
    lines += [block.rstrip('\n') for block in blocks]
    lines += ['  OBS', '    LAYER OVERLAP ;',
              '      POLYGON ' + ' '.join(f'{point.x / DBU:g} {point.y / DBU:g}' for point in die.each_point_hull()) + ' ;']
    for layer in ROUTING:
        blocked = (db.Region(die) - kept[layer]).merged()
        lines.append(f'    LAYER {layer} ;')
        for piece in blocked.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            shape = piece.bbox()
            if piece.num_points() != 4 or not piece.is_box():
                sys.exit(f'obstruction on {layer} is not rectangular at {shape}')
            lines.append(f'      RECT {shape.left / DBU:g} {shape.bottom / DBU:g} {shape.right / DBU:g} {shape.top / DBU:g} ;')
    lines += ['  END', f'END {name}', '', 'END LIBRARY', '']
    open(args.out, 'w').write('\n'.join(lines))
    print(f'{args.out}: {len(blocks)} pins, L of {width:g} x {height:g} um, obstructions on {", ".join(ROUTING)}')


if __name__ == '__main__':
    main()
