#!/usr/bin/env python3
"""Feed points for the IR-drop check, where the chip's straps would cross ours."""

import argparse
import os
import re

BEGIN = '# feed points, written by flow/power_sources.py'
END = '# end of feed points'


def straps(def_path, layer):
    text = open(def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.S | re.M).group(1)
    found = {}
    for block in re.split(r'\n\s*- ', section)[1:]:
        net = block.split()[0]
        for x1, y1, x2, y2 in re.findall(
                rf'{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)', block):
            x2 = x1 if x2 == '*' else x2
            y2 = y1 if y2 == '*' else y2
            if x1 == x2:
                found.setdefault(net, []).append((int(x1) / units, int(y1) / units, int(y2) / units))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('--out', required=True,
                        help='sign-off configuration whose feed points are replaced, or a new file to write')
    parser.add_argument('--pitch', type=float, default=150.0)
    parser.add_argument('--pair', type=float, default=10.0, help='distance from a VDD strap to its VSS twin')
    parser.add_argument('--layer', default='TopMetal1')
    args = parser.parse_args()

    # The chip's TopMetal2 straps run across ours as a VDD and VSS pair every
    # pitch, so each of our straps is fed where one of its own net crosses it.
    found = straps(args.def_file, args.layer)
    lines = [BEGIN, '[power.sources]']
    for net, offset in (('VDD', args.pitch / 2), ('VSS', args.pitch / 2 + args.pair)):
        points = []
        for x, low, high in sorted(found.get(net, [])):
            y = offset
            while y <= high:
                if y >= low:
                    points.append(f'["{args.layer}", {x:g}, {y:g}]')
                y += args.pitch
        if not points:
            raise SystemExit(f'no {args.layer} strap of {net} in {args.def_file}')
        lines.append(f'{net} = [')
        lines += [f'    {point},' for point in points]
        lines.append(']')
        print(f'{net}: {len(points)} feed points')
    lines.append(END)

    block = '\n'.join(lines)
    if os.path.exists(args.out):
        config = open(args.out).read()
        if BEGIN in config:
            config = re.sub(re.escape(BEGIN) + r'.*?' + re.escape(END), lambda _: block, config, flags=re.S)
        else:
            config = config.rstrip('\n') + '\n\n' + block + '\n'
    else:
        config = block + '\n'
    open(args.out, 'w').write(config)


if __name__ == '__main__':
    main()
