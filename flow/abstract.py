#!/usr/bin/env python3
"""L-shaped LEF of the block: the router's pins with their antenna figures,
and obstructions over the L alone, so that the notch and TopMetal2 stay free."""

import argparse
import json
import re
import sys
from collections import Counter

import klayout.db as db

from pin_table import edge_of, read_plan

DBU = 1000
ROUTING = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']


def box(values):
    x1, y1, x2, y2 = (round(float(value) * DBU) for value in values)
    return db.Box(x1, y1, x2, y2)


def antenna_figures(def_path, lef_paths):
    """{port: (gate area, diffusion area)} of the cell pins on each port's net."""
    areas = {}
    for path in lef_paths:
        text = open(path).read()
        for master, body in re.findall(r'^MACRO (\S+)\n(.*?)^END \1\s*$', text, re.S | re.M):
            for pin, figures in re.findall(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', body, re.S | re.M):
                areas[master, pin] = tuple(sum(float(value) for value in re.findall(rf'{kind} ([\d.]+)', figures))
                                           for kind in ('ANTENNAGATEAREA', 'ANTENNADIFFAREA'))
    text = open(def_path).read()
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not components or not nets:
        sys.exit(f'{def_path}: no COMPONENTS or NETS')
    masters = dict(re.findall(r'^\s*- (\S+) (\S+)', components.group(1), re.M))
    found = {}
    for block in re.split(r'\n\s*- ', nets.group(1))[1:]:
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', block.split('+')[0])
        ports = [pin for inst, pin in pins if inst == 'PIN']
        if not ports:
            continue
        gate = diffusion = 0.0
        for inst, pin in pins:
            if inst != 'PIN':
                if (masters.get(inst), pin) not in areas:
                    sys.exit(f'{def_path}: no LEF for pin {pin} of {inst} ({masters.get(inst)})')
                gate += areas[masters[inst], pin][0]
                diffusion += areas[masters[inst], pin][1]
        for port in ports:
            found[port] = (gate, diffusion)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('abstract', help='LEF abstract from the router, for pins and antenna figures')
    parser.add_argument('--outline', required=True)
    parser.add_argument('--pins', required=True, help="the pin plan's pins.txt")
    parser.add_argument('--def', dest='def_file', required=True, help='the routed layout, for the antenna figures')
    parser.add_argument('--lef', action='append', required=True, help="the kit's cell and SRAM LEFs")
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

    # Every signal pin at its planned place on an edge of the L, with the
    # gate area that its net reaches or the diffusion area of its driver
    plan = read_plan(args.pins)
    expected = antenna_figures(args.def_file, args.lef)
    misses = []
    sides = Counter()
    unloaded = []
    for block in blocks:
        pin = re.match(r'  PIN (\S+)', block).group(1)
        if re.search(r'USE (POWER|GROUND)', block):
            continue
        if pin not in plan:
            misses.append(f'{pin} is not in the pin plan')
            continue
        rects = [[float(value) for value in rect.split()] for rect in re.findall(r'RECT\s+([^;]+);', block)]
        planned = plan.pop(pin)[1]
        if len(rects) != 1 or any(abs(a - b) > 0.005 for a, b in zip(rects[0], planned)):
            misses.append(f'{pin} at {rects}, planned at {list(planned)}')
            continue
        edge = edge_of(rects[0], outline)
        if edge is None:
            misses.append(f'{pin} at {rects[0]} stands on no edge of the L')
        sides[edge] += 1

        direction = re.search(r'DIRECTION (\S+)', block).group(1)
        kind, index = ('ANTENNAGATEAREA', 0) if direction == 'INPUT' else ('ANTENNADIFFAREA', 1)
        stated = max([float(value) for value in re.findall(rf'{kind} ([\d.]+)', block)], default=0.0)
        wanted = expected.get(pin, (0.0, 0.0))[index]
        if abs(stated - wanted) > 0.001 + 0.001 * wanted:
            misses.append(f'{pin}: {kind} {stated:g}, while its net has {wanted:g}')
        elif not wanted:
            if direction == 'INPUT':
                unloaded.append(pin)
            else:
                misses.append(f'{pin}: {direction.lower()} with no driver')
    misses += [f'{pin} is planned but not in the abstract' for pin in plan]
    for miss in misses:
        print(f'MISS {miss}')
    if misses:
        sys.exit(f'{args.abstract}: {len(misses)} pins wrong')
    print(', '.join(f'{count} pins on the {edge} edge' for edge, count in sorted(sides.items())))
    if unloaded:
        print(f'inputs that reach no gate, so have no gate area: {", ".join(unloaded)}')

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
