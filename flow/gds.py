#!/usr/bin/env python3
"""Streams the routed DEF to GDS with the kit's cell and SRAM layouts merged in."""

import argparse
import json
import re
import sys

import klayout.db as db

# The SRAM's GDS holds these bit-cell frames without shapes
MAY_BE_EMPTY = re.compile(r'^RM_IHPSG13_1P_BITKIT_16x2_')

# The L goes on prBoundary, so that the kit's density deck measures the block
# and not its bounding box, whose notch is the AFE's.
BOUNDARY = (189, 0)

# Metal1 to TopMetal1 no-fill marking over the L: the block carries its own
# fill, and a chip fill on top of it would add metal that the block was
# never timed with. Activ and GatPoly stay unmarked, since the kit allows
# GatPoly no-fill only up to 400 x 400 um and neither couples to the wiring.
NO_FILL = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('--top', required=True)
    parser.add_argument('--map', required=True, help='the kit\'s layer map for LEF and DEF')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--gds', action='append', required=True, help='cell layouts to merge')
    parser.add_argument('--outline', required=True, help='JSON whose "die" lists the L\'s corners in um')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.outline) as handle:
        corners = json.load(handle)['die']

    # LEF paths are given whole, so that no via or cell is looked for beside the DEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    options.warn_level = 0
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f'{args.def_file}: no cell {args.top}')

    # Each cell that a GDS gives is cleared of its LEF view first and then
    # filled from the GDS, which the reader merges by name.
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            own = layout.cell(cell.name)
            if own is not None and own.cell_index() != top.cell_index():
                own.clear()
        layout.read(path)

    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).bbox().empty() and not MAY_BE_EMPTY.match(name)
                   and not name.startswith('VIA'))
    if empty:
        sys.exit(f'cells without a layout: {", ".join(empty[:10])}{" .." if len(empty) > 10 else ""}')

    # Only the top and what it calls go out
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)
    outline = db.Polygon([db.Point(round(x / final.dbu), round(y / final.dbu)) for x, y in corners])
    for layer, datatype in [BOUNDARY] + NO_FILL:
        final.top_cell().shapes(final.layer(layer, datatype)).insert(outline)
    save = db.SaveLayoutOptions()
    save.format = 'GDS2'
    save.write_context_info = False
    # No dates in the library and cell headers, so that a rebuild of the same
    # DEF gives the same file
    save.gds2_write_timestamps = False
    final.write(args.out, save)
    box = final.top_cell().dbbox()
    print(f'{args.out}: {len(used)} cells under {args.top}, {box.width():.2f} x {box.height():.2f} um')


if __name__ == '__main__':
    main()
