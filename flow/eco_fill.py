#!/usr/bin/env python3
"""Wiring of the ECO's changed nets from the scratch route, the fill that it clears, and its figures."""

import argparse
import sys
import tomllib

import klayout.db as db

import eco_def

FILLED = ('Metal2', 'Metal3')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('edit', help='the edited DEF, with the wiring and fill of the start')
    parser.add_argument('routed', help='DEF of the scratch route')
    parser.add_argument('--nets', required=True, help='changed nets, a name a line and an optional kind')
    parser.add_argument('--rules', required=True, help='flow/fill_rules.toml')
    parser.add_argument('--lef', required=True, help='technology LEF')
    parser.add_argument('--wires', required=True, help='DEF out: the NETS entries of the changed nets')
    parser.add_argument('--removed', required=True, help='fill out: the fill lines to take out')
    parser.add_argument('--summary', required=True, help='figures out')
    args = parser.parse_args()

    changed = eco_def.changed_nets(args.nets)
    with open(args.rules, 'rb') as handle:
        fill = tomllib.load(handle)['fill']
    with open(args.edit) as handle:
        edit = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    units = eco_def.units(edit)
    if eco_def.units(routed) != units:
        sys.exit(f'{args.routed}: units differ from {args.edit}')
    tech = eco_def.Tech(args.lef, units)
    edit_spans, routed_spans = eco_def.sections(edit), eco_def.sections(routed)
    before = eco_def.entries(edit, edit_spans['NETS'])
    after = eco_def.entries(routed, routed_spans['NETS'])
    rules = eco_def.nondefault_widths(edit, edit_spans.get('NONDEFAULTRULES'))

    # The scratch route may change wiring only, and none on a frozen layer
    faults = []
    old_shapes, shapes = {}, {}
    for name in changed:
        if name not in before or name not in after:
            faults.append(f'{name}: not in both DEFs')
            continue
        if eco_def.header(before[name]).split() != eco_def.header(after[name]).split():
            faults.append(f'{name}: pins or attributes differ from the edit')
        if not eco_def.statements(after[name]) and eco_def.header(after[name]).count('(') > 1:
            faults.append(f'{name}: not routed')
        old_shapes[name] = eco_def.wire_shapes(before[name], tech, rules)
        shapes[name] = eco_def.wire_shapes(after[name], tech, rules)
        for layer in eco_def.FROZEN:
            moved = eco_def.region(old_shapes[name], layer) ^ eco_def.region(shapes[name], layer)
            if not moved.is_empty():
                faults.append(f'{name}: {layer} changed at {moved.bbox()} (DEF units)')
    for fault in faults:
        print(f'ECO route FAILED: {fault}', file=sys.stderr)
    if faults:
        sys.exit('The nets above need more than Metal1 to Metal3: free Metal4 for them alone, or change the edit.')

    with open(args.wires, 'w') as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n')
        out.write(edit[edit.index('DESIGN '):edit.index('\n', edit.index('UNITS ')) + 1])
        out.write(f'NETS {len(changed)} ;\n')
        for name in changed:
            out.write(after[name])
        out.write('END NETS\nEND DESIGN\n')

    # Wire and vias of the changed nets: drawn metal that is new or gone,
    # counted as length of the layer's width, and vias by place
    lines = [f'nets rerouted {len(changed)}: ' + ' '.join(changed)]
    lines.append('wire of the changed nets by layer (um): before, after, added, removed')
    metals = [layer for layer in tech.layers if layer in tech.width]
    for layer in metals:
        old = db.Region()
        new = db.Region()
        for name in changed:
            old += eco_def.region(old_shapes[name], layer)
            new += eco_def.region(shapes[name], layer)
        width = tech.width[layer]
        lengths = [region.merged().area() / width / units for region in (old, new, new - old, old - new)]
        if any(lengths):
            lines.append(f'  {layer} ' + ' '.join(f'{value:.2f}' for value in lengths))
    lines.append('vias of the changed nets by cut layer: before, after, added, removed')
    places = {}
    for side, table in (('before', before), ('after', after)):
        places[side] = {(cut, name, x, y) for name in changed for cut, x, y in eco_def.wire_vias(table[name], tech)}
    for layer in [layer for layer in tech.layers if layer not in tech.width]:
        old = {place for place in places['before'] if place[0] == layer}
        new = {place for place in places['after'] if place[0] == layer}
        if old or new:
            lines.append(f'  {layer} {len(old)} {len(new)} {len(new - old)} {len(old - new)}')

    # Fill on Metal2 and Metal3 closer to a changed net than the fill rules'
    # distance for its kind, on its own layer and in plan view on the next,
    # with the distances of the rules' own boxes inside them
    kinds = {}
    for name, kind in changed.items():
        kinds[name] = 'clock' if kind == 'signal' and '+ USE CLOCK' in eco_def.header(after[name]) else kind

    def keep_out(layer, distance, over):
        kept = db.Region()
        neighbours = metals[max(metals.index(layer) - 1, 0):metals.index(layer) + 2]
        for name, kind in kinds.items():
            for other in neighbours:
                if other == layer:
                    reach = distance[kind]
                elif kind in over:
                    reach = over[kind]
                else:
                    continue
                kept += eco_def.region(shapes[name], other).sized(round(reach * units))
        return kept.merged()

    kept = {}
    for layer in FILLED:
        kept[layer] = keep_out(layer, fill['distance'], fill.get('over', {}))
        for local in fill.get('local', []):
            if layer in local['layers']:
                box = db.Region(db.Box(*(round(value * units) for value in local['box'])))
                inside = keep_out(layer, {**fill['distance'], **local.get('distance', {})}, local.get('over', {}))
                kept[layer] = (kept[layer] - box) + (inside & box)
    removed = []
    for line, layer, box in eco_def.fills(edit, edit_spans.get('FILLS')):
        if layer in FILLED and not kept[layer].is_empty():
            piece = db.Region(db.Box(*box))
            if not (piece & kept[layer]).is_empty():
                removed.append((line, layer, box))
    with open(args.removed, 'w') as out:
        for line, _, _ in removed:
            out.write(line + '\n')
    lines.append('fill removed by layer: shapes, area (um2)')
    for layer in FILLED:
        boxes = [box for _, name, box in removed if name == layer]
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / units ** 2
        lines.append(f'  {layer} {len(boxes)} {area:.2f}')

    with open(args.summary, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
