#!/usr/bin/env python3
"""Die and core of the frozen L, and its starting utilization from the netlist."""

import argparse
import json
import math
import re

import netlist_area


def read_settings(paths):
    """Numeric settings of the files in order, a later value over an earlier one."""
    settings = {}
    pattern = re.compile(r'^\s*set\s+([a-z_]+)\s+([-0-9.]+)\s*$')
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as text:
            for line in text:
                found = pattern.match(line)
                if found:
                    settings[found.group(1)] = float(found.group(2))
    return settings


def scan_growth(masters, areas):
    added = 0.0
    for cell, count in masters.items():
        twin = re.sub(r'^sg13g2_df', 'sg13g2_sdf', cell)
        if twin != cell:
            added += count * (areas[twin] - areas[cell])
    return added


# The core is inset from every edge of the die, the notch's too, so its notch
# is the die's: W/3 x 2H/5, or the fixed size of a level whose AFE notch
# does not scale with the die.
def core_area(width, height, settings):
    margin_x, margin_y = settings['margin_x'], settings['margin_y']
    if settings.get('notch_fixed'):
        notch = settings['notch_width'] * settings['notch_height']
    else:
        notch = 2 * width * height / 15
    return (width - 2 * margin_x) * (height - 2 * margin_y) - notch


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('figures', help='cells and area of the synthesized netlist (JSON)')
    parser.add_argument('--settings', action='append', required=True, help='flow settings, later files over earlier')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.figures) as text:
        figures = json.load(text)
    areas = netlist_area.read_areas(args.liberty)

    logic = figures['total']['area']
    scan = scan_growth(figures['masters'], areas)
    macros = figures['total'].get('macro_area', 0.0)
    starting = logic + scan + macros
    needed = starting / settings['utilization']

    # The derivation that fixed the outline at the freeze: the smallest width
    # on the grid whose L holds the needed area, with every corner of die and
    # core on the site and row grid. The floorplan moves a die corner that is
    # not on a grid of two sites, so the notch, a third of the width, takes
    # whole pairs of sites. With a fixed notch the width is the base's and
    # the height takes whole rows. It is printed beside the pinned outline.
    if settings.get('notch_fixed'):
        derived_width = settings['die_width']
        rows = math.ceil(settings['notch_height'] / settings['row_height'])
        while core_area(derived_width, rows * settings['row_height'], settings) < needed:
            rows += 1
        derived_height = rows * settings['row_height']
    else:
        step_x = 6 * settings['site_width']
        step_y = 5 * settings['row_height']
        derived_width = step_x * math.ceil(math.sqrt(needed / settings['aspect']) / step_x)
        while True:
            derived_height = step_y * math.ceil(settings['aspect'] * derived_width / step_y)
            if core_area(derived_width, derived_height, settings) >= needed:
                break
            derived_width += step_x

    width, height = settings['die_width'], settings['die_height']
    if settings.get('notch_fixed'):
        notch_x = settings['notch_width']
        notch_y = height - settings['notch_height']
    else:
        notch_x = width / 3
        notch_y = height * 3 / 5
    margin_x, margin_y = settings['margin_x'], settings['margin_y']

    die = [(0, 0), (width, 0), (width, height), (notch_x, height), (notch_x, notch_y), (0, notch_y)]
    core_polygon = [(margin_x, margin_y), (width - margin_x, margin_y), (width - margin_x, height - margin_y),
            (notch_x + margin_x, height - margin_y), (notch_x + margin_x, notch_y - margin_y),
            (margin_x, notch_y - margin_y)]
    round_points = lambda points: [(round(x, 3), round(y, 3)) for x, y in points]

    # Centroid of the L, where the clock root stands
    whole = width * height
    notch = notch_x * (height - notch_y)
    centroid = ((whole * width / 2 - notch * notch_x / 2) / (whole - notch),
                (whole * height / 2 - notch * (notch_y + height) / 2) / (whole - notch))
    core = core_area(width, height, settings)
    outline = {
        'logic_area_um2': round(logic, 1),
        'scan_area_um2': round(scan, 1),
        'macro_area_um2': round(macros, 1),
        'starting_area_um2': round(starting, 1),
        'utilization': settings['utilization'],
        'needed_core_um2': round(needed, 1),
        'derived_width_um': round(derived_width, 3),
        'derived_height_um': round(derived_height, 3),
        'width_um': round(width, 3),
        'height_um': round(height, 3),
        'core_area_um2': round(core, 1),
        'starting_utilization': round(starting / core, 4),
        'die': round_points(die),
        'core': round_points(core_polygon),
        'notch': round_points([(0, notch_y), (notch_x, height)]),
        'centroid': round_points([centroid])[0],
    }
    with open(args.json, 'w') as out:
        json.dump(outline, out, indent=1)
    flat = lambda points: ' '.join(f'{x:g} {y:g}' for x, y in round_points(points))
    with open(args.tcl, 'w') as out:
        out.write(f'set die_width {width:g}\nset die_height {height:g}\n')
        out.write(f'set notch {{{flat(outline["notch"])}}}\n')
        out.write(f'set die_polygon {{{flat(die)}}}\nset core_polygon {{{flat(core_polygon)}}}\n')
        out.write(f'set centroid {{{flat([centroid])}}}\n')
    print(f'logic {logic:.0f} um2, scan {scan:.0f}, SRAMs {macros:.0f}; '
          f'L core needed {needed:.0f} um2 at {settings["utilization"]:.0%}')
    print(f'derived die {derived_width:g} x {derived_height:g} um ({round(derived_height / settings["row_height"])} rows); '
          f'pinned die {width:g} x {height:g} um ({round(height / settings["row_height"])} rows, '
          f'{width * height:.0f} um2), L core {core:.0f} um2, starting utilization {starting / core:.1%}')


if __name__ == '__main__':
    main()
