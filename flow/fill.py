#!/usr/bin/env python3
"""Metal fill boxes for the routed block, from its DEF and the rules in flow/fill_rules.toml."""

import argparse
import re
import sys
import time
import tomllib

import klayout.db as db

KINDS = ('supply', 'clock', 'spared', 'signal')


def stream_layers(map_file):
    """GDS layers of each metal in the kit's map, bottom up: {name: (drawn layers, fill layer)}."""
    found = {}
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or not words[2].isdigit():
                continue
            drawn, fill = found.setdefault(words[0], ([], None))
            pair = (int(words[2]), int(words[3]))
            if words[1] == 'FILL':
                found[words[0]] = (drawn, pair)
            elif pair not in drawn:
                drawn.append(pair)
    return {name: layers for name, layers in found.items() if layers[1] is not None}


def blocks(lefs):
    """Names of the LEF macros of class BLOCK."""
    found = set()
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r'^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
            if re.search(r'^\s*CLASS\s+BLOCK\b', body, re.M):
                found.add(name)
    return found


def read_layout(def_file, lefs, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Cells get their LEF pins and obstructions rather than waiting for a GDS
    config.macro_resolution_mode = 1
    config.produce_net_names = True
    config.net_property_name = 'net'
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    options.warn_level = 0
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def net_uses(def_file):
    """Clock nets, supply nets and the vias of the supply grid, by name, from the DEF."""
    with open(def_file) as handle:
        text = handle.read()

    def entries(section):
        body = re.search(rf'^{section} \d+ ;$(.*?)^END {section}$', text, re.M | re.S)
        if not body:
            return []
        return [entry for entry in re.split(r'\s;$', body[1], flags=re.M) if entry.strip()]

    def name(entry):
        return re.search(r'-\s+(\S+)', entry)[1].replace('\\', '')

    clocks = {name(entry) for entry in entries('NETS') if re.search(r'\+ USE CLOCK\b', re.split(r'\+ (?:ROUTED|FIXED|COVER)', entry)[0])}
    generated = {name(entry) for entry in entries('VIAS')}
    supplies, vias = set(), set()
    for entry in entries('SPECIALNETS'):
        supplies.add(name(entry))
        vias |= generated & set(entry.split())
    if not supplies or not clocks:
        sys.exit(f'{def_file}: no supply or no clock net')
    return clocks, supplies, vias


def outline(layout, top):
    """The die's polygon, as the DEF's DIEAREA gives it."""
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name == 'OUTLINE' or (info.layer, info.datatype) == (189, 4):
            region = db.Region(top.shapes(layer))
            if not region.is_empty():
                return region
    sys.exit('the DEF has no DIEAREA')


def wires(layout, top, pairs, uses, spared, grid_vias):
    """Routed shapes of one metal by kind of net; signal wires are left out."""
    clocks, supplies, _ = uses
    found = {kind: db.Region() for kind in KINDS[:3]}
    for shape in top.shapes(layout.layer(*pairs[0])).each():
        net = shape.property('net')
        if net is None:
            continue
        net = str(net).replace('\\', '')
        kind = 'supply' if net in supplies else 'clock' if net in clocks else 'spared' if net in spared else None
        if kind:
            found[kind].insert(shape.polygon)
    # The grid's vias carry no net name
    for cell, place in grid_vias:
        for pair in pairs:
            found['supply'].insert(db.Region(cell.shapes(layout.layer(*pair))).transformed(place))
    return found


def metal(layout, top, pairs, routed):
    """All drawn metal of one layer, cells' pins and obstructions included, split by kind."""
    every = db.Region()
    for pair in pairs:
        every.insert(top.begin_shapes_rec(layout.layer(*pair)))
    every.merge()
    found = {}
    for kind in KINDS[:3]:
        found[kind] = every.interacting(routed[kind])
        every -= found[kind]
    found['signal'] = every
    return found


def local_box(local, die_box, dbu):
    """A local rule's box in dbu: the window of the given size in the die's northwest corner."""
    size = round(local['northwest_window'] / dbu)
    return db.Box(die_box.left, die_box.top - size, die_box.left + size, die_box.top)


def cut_lines(box, size, space, offset):
    """A grid of lines one fill space wide, with cells of the largest fill shape between them."""
    pitch = size + space
    lines = db.Region()
    for x in range(box.left - space + offset, box.right + pitch, pitch):
        lines.insert(db.Box(x, box.bottom - pitch, x + space, box.top + pitch))
    for y in range(box.bottom - space + offset, box.top + pitch, pitch):
        lines.insert(db.Box(box.left - pitch, y, box.right + pitch, y + space))
    return lines


def opened(region, width):
    """The region less every part narrower than the width; a strip of exactly that width stays."""
    half = width // 2 - 1
    return region.sized(-half).sized(half).merged()


def widest_box(piece, width):
    """A large rectangle inside the piece: its largest slab, grown as far as the piece allows."""
    slabs = [part.bbox() for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids)
             for part in piece.decompose_trapezoids(mode)]
    slabs = [slab for slab in slabs if slab.width() >= width and slab.height() >= width]
    if not slabs:
        return None
    box = max(slabs, key=lambda slab: slab.area())
    whole = db.Region(piece)
    xs = sorted({point.x for point in piece.each_point_hull()})
    ys = sorted({point.y for point in piece.each_point_hull()})
    reach = {'left': [x for x in reversed(xs) if x < box.left], 'right': [x for x in xs if x > box.right],
             'bottom': [y for y in reversed(ys) if y < box.bottom], 'top': [y for y in ys if y > box.top]}
    for side, values in reach.items():
        for value in values:
            trial = db.Box(box)
            setattr(trial, side, value)
            if not (db.Region(trial) - whole).is_empty():
                break
            box = trial
    return box


def fill_boxes(free, grids, width, space):
    """Fill rectangles: the free area cut into cells and opened to the least width.

    Each piece lies in one cell, so it is no larger than the cell, and pieces of
    neighbouring cells stand at least a line apart. A piece that is no
    rectangle gets its largest rectangle, and what stays a space away from
    that is filled again. A strip that a line cut too short is taken up by
    the next grid, which is offset by half a cell.
    """
    boxes = []
    for lines in grids:
        placed = db.Region()
        for box in boxes:
            placed.insert(box)
        free -= placed.sized(space)
        pieces = list(opened(free - lines, width).each())
        while pieces:
            piece = pieces.pop()
            if piece.is_box():
                boxes.append(piece.bbox())
                continue
            box = widest_box(piece, width)
            if box is None:
                continue
            boxes.append(box)
            rest = db.Region(piece) - db.Region(box).sized(space)
            pieces += list(opened(rest, width).each())
    return boxes


def spaced(boxes, space):
    """The boxes less the smaller of each pair closer than the space.

    Opening a free area at a narrow neck leaves the two sides as far apart as
    the neck was long, which can be less than the space.
    """
    region = db.Region()
    for box in boxes:
        region.insert(box)
    dropped = set()
    for marker in region.space_check(space).polygons().each():
        near = sorted((polygon.bbox() for polygon in region.interacting(db.Region(marker)).each()),
                      key=lambda box: box.area())
        near = [box for box in near if box not in dropped]
        if len(near) > 1:
            dropped.add(near[0])
    return [box for box in boxes if box not in dropped]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('--rules', required=True)
    parser.add_argument('--local-rules', action='append', default=[],
                        help='a level\'s own [[fill.local]] rules, which follow those of --rules')
    parser.add_argument('--map', required=True, help='the kit\'s layer map for LEF and DEF')
    parser.add_argument('--lef', action='append', required=True, help='technology LEF first')
    parser.add_argument('--spared', help='signal nets that fill keeps further from, one a line')
    parser.add_argument('--out', required=True, help='boxes, one a line: layer and corners in um')
    args = parser.parse_args()

    with open(args.rules, 'rb') as handle:
        rules = tomllib.load(handle)
    kit, fill = rules['kit'], rules['fill']
    for path in args.local_rules:
        with open(path, 'rb') as handle:
            extra = tomllib.load(handle)
        if set(extra) != {'fill'} or set(extra['fill']) != {'local'}:
            sys.exit(f'{path}: holds more than [[fill.local]] rules')
        fill.setdefault('local', []).extend(extra['fill']['local'])
    distance, over = fill['distance'], fill.get('over', {})
    for kind in (*KINDS, 'sram'):
        if distance[kind] < kit['space_to_metal']:
            sys.exit(f'{args.rules}: fill.distance.{kind} {distance[kind]} is under MFil.c')
    for local in fill.get('local', []):
        for kind, value in local.get('distance', {}).items():
            if kind not in distance or value < kit['space_to_metal']:
                sys.exit(f'{args.rules}: fill.local distance {kind} {value} is unknown or under MFil.c')
    if fill['space'] < kit['min_space'] or not kit['min_width'] <= fill['size'] <= kit['max_width']:
        sys.exit(f'{args.rules}: fill.space or fill.size breaks MFil.b, MFil.a1 or MFil.a2')
    spared = set()
    if args.spared:
        with open(args.spared) as handle:
            spared = {line.strip().replace('\\', '') for line in handle if line.strip()}
        print(f'{len(spared)} spared nets')

    start = time.time()
    stack = stream_layers(args.map)
    names = list(stack)
    missing = [name for name in fill['layers'] + fill['sram_layers'] if name not in stack]
    if missing:
        sys.exit(f'{args.map}: no layer {", ".join(missing)}')
    layout = read_layout(args.def_file, args.lef, args.map)
    dbu = layout.dbu
    top = layout.top_cell()
    uses = net_uses(args.def_file)
    die = outline(layout, top)
    area = die.sized(-round(fill['edge'] / dbu))
    macros, grid_vias = db.Region(), []
    masters = blocks(args.lef)
    for instance in top.each_inst():
        if instance.cell.name in masters:
            macros.insert(instance.bbox())
        elif instance.cell.name.removeprefix('VIA_') in uses[2]:
            grid_vias.append((instance.cell, instance.cplx_trans))
    if not masters or macros.is_empty():
        sys.exit(f'{args.def_file}: no placed macro of class BLOCK')

    def um(value):
        return round(value / dbu)

    def near(name):
        at = names.index(name)
        return [other for other in names[max(at - 1, 0):at + 2] if other != name]

    routed = {name: wires(layout, top, stack[name][0], uses, spared, grid_vias)
              for name in set(fill['layers']) | {other for name in fill['layers'] for other in near(name)}}
    pitch = um(fill['size']) + um(fill['space'])
    grids = [cut_lines(area.bbox(), um(fill['size']), um(fill['space']), offset) for offset in (0, pitch // 2)]

    def keep_out(name, distance, over):
        kept = db.Region()
        for kind, shapes in metal(layout, top, stack[name][0], routed[name]).items():
            kept += shapes.sized(um(distance[kind]))
        for other in near(name):
            for kind, space in over.items():
                kept += routed[other][kind].sized(um(space))
        if name in fill['sram_layers']:
            kept += macros.sized(um(distance['sram']))
        return kept

    with open(args.out, 'w') as out:
        for name in fill['layers']:
            kept = keep_out(name, distance, over)

            # Boxes with distances of their own
            for local in fill.get('local', []):
                if name not in local['layers']:
                    continue
                box = db.Region(local_box(local, die.bbox(), dbu))
                inside = keep_out(name, {**distance, **local.get('distance', {})}, local.get('over', {}))
                kept = (kept - box) + (inside & box)
            boxes = spaced(fill_boxes(area - kept, grids, um(kit['min_width']), um(fill['space'])), um(fill['space']))
            for box in boxes:
                out.write(f'{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n')
            filled = sum(box.area() for box in boxes) / die.area()
            print(f'{name}: {len(boxes)} fill shapes over {100 * filled:.1f}% of the die')
    print(f'fill boxes in {time.time() - start:.0f} s')


if __name__ == '__main__':
    main()
