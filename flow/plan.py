#!/usr/bin/env python3
"""SRAM slots and pin places on the L, from the outline and the netlist's ports."""

import argparse
import json
import math
import re

from outline import read_settings

PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;')
SIZE = re.compile(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)')


def read_ports(netlist):
    ports = {}
    with open(netlist) as text:
        for line in text:
            found = PORT.match(line)
            if found:
                direction, high, low, name = found.groups()
                bits = range(int(low), int(high) + 1) if high else [None]
                ports[name] = [name if bit is None else f'{name}[{bit}]' for bit in bits]
            elif line.lstrip().startswith(('wire', 'assign')) or re.match(r'^\s*sg13g2_', line):
                break
    return ports


def macro_size(lef):
    with open(lef) as text:
        for line in text:
            found = SIZE.match(line)
            if found:
                return float(found.group(1)), float(found.group(2))
    raise SystemExit(f'{lef}: no SIZE')


def on_grid(value, step):
    return round(round(value / step) * step, 3)


def below_on_grid(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def spread(names, start, step):
    return [(name, start + index * step) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('outline')
    parser.add_argument('netlist')
    parser.add_argument('--settings', action='append', required=True, help='flow settings, later files over earlier')
    parser.add_argument('--sram-lef', required=True)
    parser.add_argument('--pins', required=True)
    parser.add_argument('--macros', required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.outline) as text:
        outline = json.load(text)
    ports = read_ports(args.netlist)
    width, height = outline['width_um'], outline['height_um']
    (notch_x1, notch_y1), (notch_x2, notch_y2) = outline['notch']
    core_x1, core_y1 = outline['core'][0]
    core_x2 = outline['core'][1][0]
    site = settings['site_width']
    halo = settings['macro_halo']
    gap = settings['pair_gap']
    sram_width, sram_height = macro_size(args.sram_lef)

    # SRAM slots in window order: two mirrored pairs flush with the core's
    # south corners, turned so that their pins face north
    west = core_x1
    east = below_on_grid(core_x2 - 2 * sram_width - gap, site)
    slots = [
        (west, 'MX'),
        (on_grid(west + sram_width + gap, site), 'R180'),
        (east, 'MX'),
        (below_on_grid(core_x2 - sram_width, site), 'R180'),
    ]
    with open(args.macros, 'w') as out:
        for index, (x, orientation) in enumerate(slots):
            out.write(f'{index} {x:g} {core_y1:g} {orientation}\n')

    def bits(*names):
        return [bit for name in names for bit in ports[name]]

    length = 1.0
    track_x = 0.48
    track_y = 0.42
    places = []

    # Notch east edge, northwards from the inner corner
    east_edge = list(reversed(bits('in_sample'))) + bits('in_valid', 'core_clk', 'core_rst_n')
    start = on_grid(notch_y1 + settings['margin_y'] + 10 * settings['pin_pitch'], track_y)
    for name, y in spread(east_edge, start, settings['pin_pitch']):
        places.append((name, 'horizontal', notch_x2 + length / 2, on_grid(y, track_y)))

    # Notch south edge, westwards from the inner corner
    south_notch = bits('te_data', 'te_valid')
    start = on_grid(notch_x2 - settings['margin_x'] - 10 * settings['pin_pitch'], track_x)
    for name, x in spread(south_notch, start, -settings['pin_pitch']):
        places.append((name, 'vertical', on_grid(x, track_x), notch_y1 - length / 2))

    # Die east edge, centred on the L's centroid
    video = bits('vid_data', 'vid_valid')
    centroid_y = outline['centroid'][1]
    start = centroid_y - len(video) * settings['pin_pitch'] / 2
    for name, y in spread(video, start, settings['pin_pitch']):
        places.append((name, 'horizontal', width - length / 2, on_grid(y, track_y)))

    # South edge between the SRAM pairs, write and read data interleaved by bit
    data = [bit for pair in zip(bits('hwdata'), bits('hrdata')) for bit in pair]
    south = (bits('scan_in', 'scan_mode', 'scan_en', 'hclk', 'hresetn', 'hsel', 'htrans', 'hwrite', 'hsize', 'hready')
             + bits('haddr') + data + bits('hreadyout', 'hresp', 'scan_out'))
    low = slots[1][0] + sram_width + halo
    high = slots[2][0] - halo
    pitch = min(settings['pin_pitch'], track_x * int((high - low) / (len(south) + 1) / track_x))
    start = (low + high) / 2 - (len(south) - 1) * pitch / 2
    for name, x in spread(south, start, pitch):
        places.append((name, 'vertical', on_grid(x, track_x), length / 2))

    placed = {name for name, *_ in places}
    every = {bit for names in ports.values() for bit in names}
    if placed != every:
        raise SystemExit(f'ports without a place: {sorted(every - placed)}; places without a port: {sorted(placed - every)}')
    with open(args.pins, 'w') as out:
        for name, direction, x, y in places:
            size = (length, 0.2) if direction == 'horizontal' else (0.2, length)
            out.write(f'{name} {direction} {x:g} {y:g} {size[0]:g} {size[1]:g}\n')
    print(f'{len(places)} pins, south edge pitch {pitch:g} um; SRAM slots at x = {", ".join(f"{x:g}" for x, _ in slots)}')


if __name__ == '__main__':
    main()
