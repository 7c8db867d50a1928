#!/usr/bin/env python3
"""Layer density of a GDS against the kit's density rules, global and per window."""

import argparse
import json
import math
import os
import re
import sys

import klayout.db as db

DECK = 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc'

# Rules of the kit's density deck: name, layer, the deck's name for the
# layer it measures, value key, bound, window size key (None: global)
RULES = [
    ('AFil.g', 'Activ', 'activ', 'AFil_g', 'min', None),
    ('AFil.g1', 'Activ', 'activ', 'AFil_g1', 'max', None),
    ('AFil.g2', 'Activ', 'activ', 'AFil_g2', 'min', 'AFil_g_w'),
    ('AFil.g3', 'Activ', 'activ', 'AFil_g3', 'max', 'AFil_g_w'),
    ('GFil.g', 'GatPoly', 'poly', 'GFil_g', 'min', None),
    ('M1.j', 'Metal1', 'metal1', 'M1_j', 'min', None),
    ('M1.k', 'Metal1', 'metal1', 'M1_k', 'max', None),
] + [
    rule for number in range(2, 6) for rule in (
        (f'M{number}.j', f'Metal{number}', f'metal{number}', 'Mn_j', 'min', None),
        (f'M{number}.k', f'Metal{number}', f'metal{number}', 'Mn_k', 'max', None))
] + [
    rule for number in range(1, 6) for rule in (
        (f'M{number}Fil.h', f'Metal{number}', f'metal{number}', 'MFil_h', 'min', 'MFil_h_w'),
        (f'M{number}Fil.k', f'Metal{number}', f'metal{number}', 'MFil_k', 'max', 'MFil_h_w'))
] + [
    ('TM1.c', 'TopMetal1', 'topmetal1', 'TM1_c', 'min', None),
    ('TM1.d', 'TopMetal1', 'topmetal1', 'TM1_d', 'max', None),
    ('TM2.c', 'TopMetal2', 'topmetal2', 'TM2_c', 'min', None),
    ('TM2.d', 'TopMetal2', 'topmetal2', 'TM2_d', 'max', None),
    ('LBE.i', 'LBE', 'lbe_drw', 'LBE_i', 'max', None),
]

SLIT_NAMES = {'M1': 'Metal1', 'M2': 'Metal2', 'M3': 'Metal3', 'M4': 'Metal4', 'M5': 'Metal5',
              'TM1': 'TopMetal1', 'TM2': 'TopMetal2'}


def stop(message):
    print(f'metal_density: {message}', file=sys.stderr)
    sys.exit(2)


def find(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        stop(f'the density deck has no {what}')
    return match


def read_deck(pdk_root):
    """Layers, derivations, windows and rule values as the kit's density deck takes them."""
    path = os.path.join(pdk_root, DECK)
    if not os.path.isfile(path):
        stop(f'no density deck at {path}')
    with open(path) as deck:
        text = deck.read()

    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r'^(\w+) = get_polygons\((\d+), (\d+)\)', text, re.M)}
    derived = {}
    for name, first, rest in re.findall(r'^(\w+) = (\w+)((?:\.(?:join|not)\(\w+\))+)\s*$', text, re.M):
        terms = [('join', first)] + re.findall(r'\.(join|not)\((\w+)\)', rest)
        if all(term in layers for _, term in terms):
            derived[name] = terms

    # The deck overlays the process values on its own defaults
    files = {
        'default': find(r"\$drc_json_default = .*File\.join\(script_dir, '([^']+)'\)", text, 'default values').group(1),
        'tech': find(r"\$drc_json = .*File\.join\(script_dir, '([^']+)'\)", text, 'process values').group(1),
    }
    order = find(r'merged_rules = (default|tech)_rules\.merge\((default|tech)_rules\)', text, 'merge of its rule values')
    values = {}
    for kind in order.groups():
        name = files[kind]
        value_path = os.path.normpath(os.path.join(os.path.dirname(path), name))
        try:
            with open(value_path) as handle:
                values.update(json.load(handle)['drc_rules'])
        except (OSError, ValueError, KeyError) as error:
            stop(f'rule values unreadable in {value_path} ({error})')

    steps = {}
    for size_key in sorted({rule[5] for rule in RULES if rule[5]}):
        variable = find(rf"^(\w+) = drc_rules\['{size_key}'\]\.to_f", text, f'value {size_key}').group(1)
        size = find(rf'^(\w+)_size = {variable}\.um', text, f'window size from {size_key}').group(1)
        factor = find(rf'^{size}_step = ([0-9.]+) \* {size}_size', text, f'window step of {size}_size').group(1)
        steps[size_key] = float(factor)

    for rule, _, layer, key, _, _ in RULES:
        if f"drc_rules['{key}']" not in text:
            stop(f'the density deck reads no value {key} (rule {rule})')
        if layer not in derived and layer not in layers:
            stop(f'the density deck derives no layer {layer} (rule {rule})')
        if key not in values:
            stop(f'no value {key} among the kit\'s rule values (rule {rule})')

    slits = {}
    slit_list = find(r'metals_slit_lay = \[([^\]]+)\]', text, 'slit layer list').group(1).split(',')
    metal_list = find(r'metals_lay = \[([^\]]+)\]', text, 'slit metal list').group(1).split(',')
    names = find(r'metals_abbrev = %w\[([^\]]+)\]', text, 'slit layer names').group(1).split()
    for short, metal, slit in zip(names, metal_list, slit_list):
        metal, slit = metal.strip(), slit.strip()
        if metal not in layers or slit not in layers or short not in SLIT_NAMES:
            stop(f'slit rule layers {metal}, {slit} not understood')
        slits[short] = (SLIT_NAMES[short], layers[metal], layers[slit])
    for key in ('Slt_i', 'Slt_i_w'):
        if f"drc_rules['{key}']" not in text or key not in values:
            stop(f'no value {key} for the slit rule')
    return path, layers, derived, values, steps, slits


def deck_windows(bbox, size, step):
    """Window boxes (dbu) as the deck's with_density_backup places them, inside the bounding box."""
    origins = []
    shift = (size - step) / 2
    count_x = max(1 + math.floor((bbox.width() - size) / step), 1)
    count_y = max(1 + math.floor((bbox.height() - size) / step), 1)
    origin_x = bbox.left + (shift if bbox.width() >= size else 0)
    origin_y = bbox.bottom + (shift if bbox.height() >= size else 0)
    origins += [(origin_x + i * step, origin_y + j * step) for i in range(count_x) for j in range(count_y)]

    # Extra rows and columns end exactly on the top and right edges
    need_top = bbox.height() > size + (count_y - 1) * step
    need_right = bbox.width() > size + (count_x - 1) * step
    top_y = origin_y + max(bbox.height() - size, 0)
    right_x = origin_x + max(bbox.width() - size, 0)
    if need_top:
        origins += [(origin_x + i * step, top_y) for i in range(max(2, count_x))]
    if need_right:
        origins += [(right_x, origin_y + j * step) for j in range(max(2, count_y))]
    if (need_top and bbox.width() > size) or (need_right and bbox.height() > size):
        origins += [(right_x, top_y + j * step) for j in range(2)]

    boxes = []
    for x, y in origins:
        box = db.Box(round(x - shift), round(y - shift), round(x - shift + size), round(y - shift + size))
        if bbox.contains(box.p1) and bbox.contains(box.p2) and box not in boxes:
            boxes.append(box)
    return boxes


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def boundary_of(args, layout, top, layers):
    """Area over which density is taken: the die outline, else prBoundary, else the extent, as the deck picks."""
    if args.outline:
        try:
            with open(args.outline) as handle:
                points = json.load(handle)['die']
        except (OSError, ValueError, KeyError) as error:
            stop(f'no die outline in {args.outline} ({error})')
        scale = 1 / layout.dbu
        polygon = db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in points])
        return db.Region(polygon), 'die outline'
    pr_boundary = region(layout, top, layers['prboundary_drw'])
    if not pr_boundary.is_empty():
        return pr_boundary.merged(), 'prBoundary'
    return db.Region(top.bbox()), 'layout extent'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('gds')
    parser.add_argument('--top', required=True)
    parser.add_argument('--outline', help='JSON whose "die" lists the outline\'s corners in um')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT'))
    parser.add_argument('--chip-layer', action='append', default=[],
                        help='a layer that the chip owns: reported, neither needed nor judged')
    parser.add_argument('--json')
    parser.add_argument('--text')
    args = parser.parse_args()
    if not args.pdk_root:
        stop('no PDK root given')

    deck, layers, derived, values, steps, slits = read_deck(args.pdk_root)

    if not os.path.isfile(args.gds):
        stop(f'no GDS {args.gds}')
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f'{args.gds} unreadable ({error})')
    top = layout.cell(args.top)
    if top is None:
        stop(f'{args.gds} has no cell {args.top}')
    to_um = layout.dbu
    to_um2 = layout.dbu ** 2

    boundary, boundary_source = boundary_of(args, layout, top, layers)
    chip_area = boundary.area()
    bbox = boundary.bbox()
    if chip_area <= 0:
        stop('the density boundary has no area')

    # Layers as the deck derives them (drawing, filler, slits)
    needed = {rule[1] for rule in RULES if rule[4] == 'min'} - set(args.chip_layer)
    measured = {}
    outside = {}
    for _, name, variable, _, _, _ in RULES:
        if name in measured:
            continue
        terms = derived.get(variable, [('join', variable)])
        shapes = db.Region()
        for operation, term in terms:
            part = region(layout, top, layers[term])
            shapes = shapes + part if operation == 'join' else shapes - part
        shapes.merge()
        if shapes.is_empty() and name in needed:
            sources = ', '.join(f'{layers[term][0]}/{layers[term][1]}' for operation, term in terms if operation == 'join')
            stop(f'{args.gds} has no {name} shapes ({sources})')
        measured[name] = shapes
        outside[name] = (shapes - boundary).area()

    # Windows are judged on their part inside the outline. The chip fills the
    # notch and the surroundings to its own bounds, and a window there is
    # the area-weighted mean of both parts, so it meets any bound that each
    # part meets. A window that only the notch fails is listed below its rule
    # with both figures, since the kit's deck counts the notch as empty.
    windows = {}
    window_results = {}
    for size_key, factor in steps.items():
        size = values[size_key] / to_um
        windows[size_key] = [(box, boundary.area(box)) for box in deck_windows(bbox, size, size * factor)]
        windows[size_key] = [(box, area) for box, area in windows[size_key] if area > 0]
        if not windows[size_key]:
            stop(f'no {values[size_key]:g} um window lies inside the layout')

    results = []
    for rule, name, _, key, bound, size_key in RULES:
        shapes = measured[name]
        limit = float(values[key])
        judged = name not in args.chip_layer
        entry = {'rule': rule, 'layer': name, 'bound': bound, 'limit_percent': round(limit * 100, 3), 'judged': judged}
        breaks = (lambda ratio: ratio < limit) if bound == 'min' else (lambda ratio: ratio > limit)
        if size_key is None:
            ratio = shapes.area() / chip_area
            entry.update(scope='global', density_percent=round(ratio * 100, 3),
                         failing=int(breaks(ratio)))
        else:
            key_name = (name, size_key)
            if key_name not in window_results:
                inside = shapes & boundary
                window_results[key_name] = [(box, area, inside.area(box) / area, inside.area(box) / box.area())
                                            for box, area in windows[size_key]]
            ratios = [ratio for _, _, ratio, _ in window_results[key_name]]
            entry.update(scope=f'{values[size_key]:g} um window, step {values[size_key] * steps[size_key]:g} um',
                         windows=len(ratios), min_percent=round(min(ratios) * 100, 3),
                         max_percent=round(max(ratios) * 100, 3), failing=sum(breaks(ratio) for ratio in ratios))

            # The deck decides on the whole window, counting the notch as
            # empty, and reports the part inside the outline
            notch = [(box, ratio, whole) for box, area, ratio, whole in window_results[key_name]
                     if area < box.area() and breaks(whole)]
            entry['notch_windows'] = [{'box_um': [round(value * to_um, 3) for value in (box.left, box.bottom, box.right, box.top)],
                                       'inside_percent': round(ratio * 100, 3), 'whole_percent': round(whole * 100, 3)}
                                      for box, ratio, whole in notch]
        entry['passed'] = not (judged and entry['failing'])
        results.append(entry)

    # Slits: every plate wider than the rule's width in both directions
    slit_limit = float(values['Slt_i'])
    plate_width = values['Slt_i_w'] / to_um
    for short, (name, metal_layer, slit_layer) in slits.items():
        metal = region(layout, top, metal_layer).merged()
        wide = metal.with_bbox_min(round(plate_width), None, False)
        plates = wide.sized(-round(plate_width / 2)).sized(round(plate_width / 2))
        slit = region(layout, top, slit_layer)
        ratios = [(slit & db.Region(plate)).area() / plate.area() for plate in plates.each_merged()]
        judged = name not in args.chip_layer
        failing = sum(ratio < slit_limit for ratio in ratios)
        results.append({'rule': f'Slt.i_{short}',
                        'layer': name, 'bound': 'min', 'limit_percent': round(slit_limit * 100, 3), 'judged': judged,
                        'scope': f'plates over {values["Slt_i_w"]:g} um', 'plates': len(ratios),
                        'min_percent': round(min(ratios) * 100, 3) if ratios else None,
                        'failing': failing, 'passed': not (judged and failing)})

    failed = [entry['rule'] for entry in results if not entry['passed']]

    # Nothing of the block may lie in the notch or beyond the die, where the
    # chip has its own shapes
    spilled = {name: area for name, area in outside.items() if area > 0 and name not in args.chip_layer}
    if spilled:
        failed.append('outside')
    lines = [f'Density of {args.top} in {args.gds}',
             f'Rules of {deck}',
             f'Boundary: {boundary_source}, {chip_area * to_um2:.1f} um2 '
             f'(bounding box {bbox.width() * to_um:.2f} x {bbox.height() * to_um:.2f} um); '
             f'windows are taken on their part inside it',
             '',
             f'{"rule":<10} {"layer":<10} {"scope":<28} {"bound":>12} {"measured":>22} {"failing":>8}  result']
    for entry in results:
        bound = f'{entry["bound"]} {entry["limit_percent"]:.2f}%'
        if entry['scope'] == 'global':
            figure, failing = f'{entry["density_percent"]:.2f}%', '-'
        elif 'plates' in entry:
            figure = f'{entry["plates"]} plates' + (f', min {entry["min_percent"]:.2f}%' if entry['plates'] else '')
            failing = f'{entry["failing"]}/{entry["plates"]}'
        else:
            figure = f'{entry["min_percent"]:.2f}% .. {entry["max_percent"]:.2f}%'
            failing = f'{entry["failing"]}/{entry["windows"]}'
        result = 'pass' if not entry['failing'] else ('FAIL' if entry['judged'] else 'chip')
        lines.append(f'{entry["rule"]:<10} {entry["layer"]:<10} {entry["scope"]:<28} {bound:>12} {figure:>22} '
                     f'{failing:>8}  {result}')
        for window in entry.get('notch_windows', []):
            x1, y1, x2, y2 = window['box_um']
            lines.append(f'{"":<10} window ({x1:g}, {y1:g}) .. ({x2:g}, {y2:g}) at the notch: '
                         f'{window["inside_percent"]:.2f}% inside the L, {window["whole_percent"]:.2f}% of the whole window')
    if spilled:
        lines += ['', 'Outside the boundary: ' + ', '.join(f'{name} {area * to_um2:.1f} um2' for name, area in spilled.items())]
    lines += ['', f'{len(results)} rules, {len(failed)} broken' + (f': {" ".join(failed)}' if failed else '')]
    if args.chip_layer:
        lines.append(f'Left to the chip: {", ".join(args.chip_layer)}')
    text = '\n'.join(lines) + '\n'
    print(text, end='')

    if args.text:
        with open(args.text, 'w') as out:
            out.write(text)
    if args.json:
        with open(args.json, 'w') as out:
            json.dump({'gds': args.gds, 'top': args.top, 'deck': deck, 'boundary': boundary_source,
                       'boundary_um2': round(chip_area * to_um2, 1),
                       'bbox_um': [round(value * to_um, 3) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top)],
                       'layer_um2': {name: round(shapes.area() * to_um2, 1) for name, shapes in measured.items()},
                       'outside_um2': {name: round(area * to_um2, 1) for name, area in outside.items()},
                       'rules': results, 'failed': failed,
                       'windows': {f'{name} {size_key}': [
                           {'box_um': [round(value * to_um, 3) for value in (box.left, box.bottom, box.right, box.top)],
                            'inside_um2': round(area * to_um2, 1), 'density_percent': round(ratio * 100, 3),
                            'whole_percent': round(whole * 100, 3)}
                           for box, area, ratio, whole in found] for (name, size_key), found in window_results.items()}},
                      out, indent=1)
            out.write('\n')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
