#!/usr/bin/env python3
"""Checks an ECO's final DEF against the DEF that it started from: held nets, frozen layers, cells and fill."""

import argparse
import json
import re
import sys
import tomllib

import klayout.db as db

import eco_def

# Sections that a metal-only ECO leaves exactly as they were
UNCHANGED = ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'BLOCKAGES')


def def_vias(text, span):
    """Layers of each via that the DEF itself defines: {via: {layer}}."""
    if span is None:
        return {}
    body = text[span[0]:span[1]]
    found = {}
    for name, via_body in re.findall(r'^\s*-\s+(\S+)(.*?);\s*$', body, re.M | re.S):
        layers = re.search(r'\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', via_body)
        found[name] = set(layers.groups()) if layers else set(re.findall(r'\+ (?:RECT|POLYGON)\s+(\S+)', via_body))
    return found


def frozen_words(words, vias, frozen):
    """Whether a special-wiring statement or a fill line lies on a frozen layer."""
    return any(word in frozen or vias.get(word, set()) & frozen for word in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='DEF of the start, release 1.1\'s final.def')
    parser.add_argument('final', help='DEF of the ECO')
    parser.add_argument('--nets', required=True, help='changed nets, a name a line and an optional kind')
    parser.add_argument('--lef', required=True, help='technology LEF')
    parser.add_argument('--rules', required=True, help='flow/fill_rules.toml, for the kit\'s distance of fill to metal')
    parser.add_argument('--frozen', nargs='+', default=list(eco_def.FROZEN), help='layers whose shapes must not change')
    parser.add_argument('--wires', help='eco_wires.def: the changed nets must read as there')
    parser.add_argument('--json', help='results out')
    args = parser.parse_args()

    changed = eco_def.changed_nets(args.nets)
    texts, spans = {}, {}
    for side in ('start', 'final'):
        with open(getattr(args, side)) as handle:
            texts[side] = handle.read()
        spans[side] = eco_def.sections(texts[side])
        for section in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'FILLS'):
            if section not in spans[side]:
                sys.exit(f'{getattr(args, side)}: no {section} section')
    units = eco_def.units(texts['start'])
    tech = eco_def.Tech(args.lef, units)
    frozen = set(args.frozen)
    unknown = frozen - set(tech.layers)
    if unknown:
        sys.exit(f'--frozen: no layer {", ".join(sorted(unknown))} in {args.lef}')
    results = {}

    def report(check, faults, figure):
        results[check] = {'pass': not faults, 'figure': figure, 'faults': faults[:50]}
        print(f'{"PASS" if not faults else "FAIL"} {check}: {figure}')
        for fault in faults[:20]:
            print(f'    {fault}')
        if len(faults) > 20:
            print(f'    and {len(faults) - 20} more')

    # Held nets: every net that the ECO did not change, byte for byte
    start_nets = eco_def.entries(texts['start'], spans['start']['NETS'])
    final_nets = eco_def.entries(texts['final'], spans['final']['NETS'])
    faults = [f'{name} is listed but is in neither DEF' for name in changed
              if name not in start_nets and name not in final_nets]
    held = 0
    for name, entry in start_nets.items():
        if name in changed:
            continue
        held += 1
        if name not in final_nets:
            faults.append(f'{name} is missing')
        elif final_nets[name] != entry:
            faults.append(f'{name} differs')
    faults += [f'{name} is new but not listed' for name in final_nets if name not in start_nets and name not in changed]
    report('held_nets', faults, f'{held} held nets, {len(changed)} changed')

    # Frozen layers: supply wiring and fill line by line, changed nets by shape
    faults = []
    vias = {name: {shape[0] for shape in shapes} for name, shapes in tech.vias.items()}
    vias.update(def_vias(texts['start'], spans['start'].get('VIAS')))
    counted = {}
    for section in ('SPECIALNETS', 'FILLS'):
        lines = {}
        for side in ('start', 'final'):
            body = texts[side][spans[side][section][0]:spans[side][section][1]]
            lines[side] = sorted(line for line in body.splitlines()[1:-1]
                                 if frozen_words(line.replace('(', ' ').split(), vias, frozen))
        counted[section] = len(lines['start'])
        if not lines['start']:
            faults.append(f'{section}: no line on a frozen layer at the start')
        if lines['start'] != lines['final']:
            gone = len(set(lines['start']) - set(lines['final']))
            new = len(set(lines['final']) - set(lines['start']))
            faults.append(f'{section}: {gone} lines on frozen layers gone, {new} new')
    rules = eco_def.nondefault_widths(texts['start'], spans['start'].get('NONDEFAULTRULES'))
    frozen_shapes = 0
    for name in changed:
        shapes = {side: eco_def.wire_shapes(nets[name], tech, rules) if name in nets else []
                  for side, nets in (('start', start_nets), ('final', final_nets))}
        for layer in sorted(frozen):
            old, new = eco_def.region(shapes['start'], layer), eco_def.region(shapes['final'], layer)
            frozen_shapes += old.count()
            if not (old ^ new).is_empty():
                faults.append(f'net {name}: {layer} differs at {(old ^ new).bbox()}')
    report('frozen_layers', faults, f'layers {" ".join(sorted(frozen))}: {counted["SPECIALNETS"]} supply lines, '
           f'{counted["FILLS"]} fill shapes, {frozen_shapes} shapes of changed nets')

    # Cells, places and orientations, pins, vias and rules
    faults = []
    for section in UNCHANGED:
        if section not in spans['start'] and section not in spans['final']:
            continue
        if section not in spans['start'] or section not in spans['final']:
            faults.append(f'{section} is in one DEF only')
            continue
        start_text = texts['start'][spans['start'][section][0]:spans['start'][section][1]]
        final_text = texts['final'][spans['final'][section][0]:spans['final'][section][1]]
        if start_text != final_text:
            if section == 'COMPONENTS':
                start_cells = eco_def.entries(texts['start'], spans['start'][section])
                final_cells = eco_def.entries(texts['final'], spans['final'][section])
                differ = [name for name in start_cells.keys() | final_cells.keys()
                          if start_cells.get(name) != final_cells.get(name)]
                faults.append(f'COMPONENTS: {len(differ)} cells differ, such as {", ".join(sorted(differ)[:5])}')
            else:
                faults.append(f'{section} differs')
    head = {side: texts[side][:spans[side]['VIAS'][0] if 'VIAS' in spans[side] else spans[side]['COMPONENTS'][0]]
            for side in ('start', 'final')}
    if head['start'] != head['final']:
        faults.append('die, rows or tracks differ')
    cells = len(eco_def.entries(texts['start'], spans['start']['COMPONENTS']))
    report('components', faults, f'{cells} cells')

    # Fill: nothing added, and only Metal2 and Metal3 taken out
    start_fill = eco_def.fills(texts['start'], spans['start']['FILLS'])
    final_fill = eco_def.fills(texts['final'], spans['final']['FILLS'])
    start_lines = {line for line, _, _ in start_fill}
    final_lines = {line for line, _, _ in final_fill}
    faults = [f'new fill: {line.strip()}' for line in sorted(final_lines - start_lines)]
    gone = [(layer, box) for line, layer, box in start_fill if line not in final_lines]
    faults += [f'fill removed on {layer}' for layer in sorted({layer for layer, _ in gone} - {'Metal2', 'Metal3'})]
    by_layer = {layer: sum(1 for name, _ in gone if name == layer) for layer in ('Metal2', 'Metal3')}
    # and none of what stays lies within the kit's distance of a changed net
    with open(args.rules, 'rb') as handle:
        minimum = round(tomllib.load(handle)['kit']['space_to_metal'] * units)
    for layer in ('Metal2', 'Metal3'):
        wires = db.Region()
        for name in changed:
            if name in final_nets:
                wires += eco_def.region(eco_def.wire_shapes(final_nets[name], tech, rules), layer)
        kept = wires.sized(minimum)
        for line, fill_layer, box in final_fill:
            if fill_layer == layer and not (db.Region(db.Box(*box)) & kept).is_empty():
                faults.append(f'fill {line.strip()} lies within {minimum / units} um of a changed net')
    report('fill', faults, f'{len(start_fill)} shapes at the start, {len(final_fill)} now; removed Metal2 {by_layer["Metal2"]}, '
           f'Metal3 {by_layer["Metal3"]}')

    # The database's DEF carries the routed wiring as the scratch route wrote it
    if args.wires:
        with open(args.wires) as handle:
            wires_text = handle.read()
        routed = eco_def.entries(wires_text, eco_def.sections(wires_text)['NETS'])
        faults = [f'{name} differs from {args.wires}' for name, entry in routed.items() if final_nets.get(name) != entry]
        faults += [f'{name} is not in {args.wires}' for name in changed if name not in routed]
        report('spliced_wiring', faults, f'{len(routed)} nets')

    if args.json:
        with open(args.json, 'w') as out:
            json.dump(results, out, indent=2)
    failed = [check for check, result in results.items() if not result['pass']]
    print(f'{len(results) - len(failed)} passed, {len(failed)} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
