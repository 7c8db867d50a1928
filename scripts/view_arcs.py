#!/usr/bin/env python3
"""Timing arcs of every port of the block across its Liberty views, and the fast views' clock-to-output."""

import argparse
import os
import re
import statistics
import sys
from collections import defaultdict

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

# Arc kinds as the table prints them
KINDS = {
    'setup_rising': 'setup', 'setup_falling': 'setup',
    'hold_rising': 'hold', 'hold_falling': 'hold',
    'recovery_rising': 'recovery', 'recovery_falling': 'recovery',
    'removal_rising': 'removal', 'removal_falling': 'removal',
    'rising_edge': 'out', 'falling_edge': 'out',
    'combinational': 'comb', 'combinational_rise': 'comb', 'combinational_fall': 'comb',
    'three_state_enable': 'out', 'three_state_disable': 'out',
    'min_pulse_width': 'clock', 'minimum_period': 'clock',
    'min_clock_tree_path': 'clock', 'max_clock_tree_path': 'clock',
}
CLOCK_TO_OUTPUT = ('rising_edge', 'falling_edge')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    """The library group of a Liberty file; exits on anything it can't read."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    position = 0

    def fail(message):
        sys.exit(f'{path}: {message} near token {position}')

    def peek():
        if position >= len(tokens):
            fail('unexpected end')
        return tokens[position]

    def take(expected=None):
        nonlocal position
        word = peek()
        if expected and word != expected:
            fail(f'expected "{expected}", found "{word}"')
        position += 1
        return word

    def body(group):
        while peek() != '}':
            name = take()
            if peek() == ':':
                take(':')
                value = []
                while peek() != ';':
                    value.append(unquote(take()))
                take(';')
                group.attrs[name] = ' '.join(value)
            elif peek() == '(':
                take('(')
                args = []
                while peek() != ')':
                    word = take()
                    if word != ',':
                        args.append(unquote(word))
                take(')')
                if peek() == '{':
                    take('{')
                    child = Group(name, args)
                    body(child)
                    take('}')
                    group.groups.append(child)
                else:
                    if peek() == ';':
                        take(';')
                    group.attrs.setdefault(name, args)
            else:
                fail(f'unexpected "{peek()}" after "{name}"')

    if not tokens or tokens[0] != 'library':
        sys.exit(f'{path}: not a Liberty library')
    take('library')
    take('(')
    library = Group('library', [unquote(take())])
    take(')')
    take('{')
    body(library)
    take('}')
    return library


def expand(name):
    """haddr[11:0] to its bits; a plain name to itself."""
    found = re.fullmatch(r'(.+)\[(\d+):(\d+)\]', name)
    if not found:
        return [name]
    base, high, low = found.group(1), int(found.group(2)), int(found.group(3))
    step = -1 if high >= low else 1
    return [f'{base}[{bit}]' for bit in range(high, low + step, step)]


def first_value(group, table):
    """The table's entry at its smallest transition and load."""
    tables = group.children(table)
    if not tables or 'values' not in tables[0].attrs:
        return None
    return float(tables[0].attrs['values'][0].split(',')[0])


def read_view(path, cell_name):
    """Pins of the cell, their arcs as {port: {kind: {related}}}, the clock-to-output delays as
    {(port, related, type, sense, early): (rise, fall)}, and the nominal voltage and temperature."""
    if not os.path.isfile(path):
        sys.exit(f'no view {path}')
    library = parse_liberty(path)
    cells = [cell for cell in library.children('cell') if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        sys.exit(f'{path}: {len(cells)} cells named {cell_name}')
    cell = cells[0]

    pins = {}
    for group in cell.groups:
        if group.kind == 'pin':
            for name in group.args:
                for bit in expand(name):
                    pins[bit] = [group]
        elif group.kind in ('bus', 'bundle'):
            bus = group.args[0]
            bits = []
            for member in group.children('pin'):
                for name in member.args:
                    member_bits = expand(name if name.startswith(bus) else f'{bus}[{name}]')
                    for bit in member_bits:
                        pins[bit] = [group, member]
                    bits += member_bits
            pins[bus] = bits

    def bits_of(name):
        value = pins.get(name)
        if value is None:
            sys.exit(f'{path}: related pin {name} is no pin of {cell_name}')
        return value if isinstance(value[0], str) else [name]

    arcs = defaultdict(lambda: defaultdict(set))
    clock_to_output = {}
    for port, value in pins.items():
        if isinstance(value[0], str):
            continue
        for holder in value:
            for timing in holder.children('timing'):
                timing_type = timing.attrs.get('timing_type', 'combinational')
                kind = KINDS.get(timing_type, timing_type)
                related = timing.attrs.get('related_pin', port).split()
                for name in related:
                    for bit in bits_of(name):
                        arcs[port][kind].add(bit)
                        if bit != port:
                            arcs[bit]['clock' if kind in ('setup', 'hold', 'out', 'recovery', 'removal') else kind].add(port)
                if timing_type in CLOCK_TO_OUTPUT:
                    key = (port, ' '.join(related), timing_type, timing.attrs.get('timing_sense', ''),
                           'sdf_cond' in timing.attrs)
                    clock_to_output[key] = (first_value(timing, 'cell_rise'), first_value(timing, 'cell_fall'))
    ports = {port for port, value in pins.items() if not isinstance(value[0], str)}
    return ports, arcs, clock_to_output, library.attrs.get('nom_voltage'), library.attrs.get('nom_temperature')


def read_netlist_ports(path, module):
    """The module's ports bit by bit, and those that reach no instance or assignment."""
    if not os.path.isfile(path):
        sys.exit(f'no netlist {path}')
    with open(path) as source:
        text = source.read()
    found = re.search(rf'\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b', text, flags=re.S)
    if not found:
        sys.exit(f'{path}: no module {module}')
    body = found.group(1)
    ports = []
    for width, names in re.findall(r'^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);',
                                   body, flags=re.M):
        for name in names.split(','):
            name = name.strip()
            ports += expand(f'{name}{width}') if width else [name]

    used = set()
    for expression in re.findall(r'\.[\w\\$]+\s*\(([^()]*)\)', body):
        used.update(word.strip() for word in re.split(r'[{},]', expression))
    for left, right in re.findall(r'^\s*assign\s+([^=]+)=([^;]+);', body, flags=re.M):
        used.update(word.strip() for word in re.split(r'[{},]', left + ',' + right))
    unread = [port for port in ports if port not in used and port.split('[')[0] not in used]
    return ports, unread


def arc_set(arcs, port):
    return {(kind, related) for kind, names in arcs.get(port, {}).items() for related in names}


def rows(ports, status):
    """Table rows, with bits of a bus that read alike joined into one row."""
    joined = []
    for port in ports:
        found = re.fullmatch(r'(.+)\[(\d+)\]', port)
        if joined and found:
            base, bit = found.group(1), int(found.group(2))
            last_base, high, low, last_status = joined[-1]
            if last_base == base and low is not None and abs(bit - low) == 1 and last_status == status[port]:
                joined[-1] = (base, high, bit, last_status)
                continue
        if found:
            joined.append((found.group(1), int(found.group(2)), int(found.group(2)), status[port]))
        else:
            joined.append((port, None, None, status[port]))
    for base, high, low, cells in joined:
        if high is None:
            yield base, cells
        elif high == low:
            yield f'{base}[{high}]', cells
        else:
            yield f'{base}[{high}:{low}]', cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('views', nargs='+', help='Liberty views, named CELL_[MODE_]CORNER.lib')
    parser.add_argument('--netlist', required=True, help='final netlist, for the ports and their connections')
    parser.add_argument('--cell', default='castlegar_dfe')
    parser.add_argument('--fast-ratio', type=float, default=0.6,
                        help='largest fast to slow ratio of a clock-to-output delay')
    args = parser.parse_args()

    ports, unread = read_netlist_ports(args.netlist, args.cell)
    if not ports:
        sys.exit('no ports found')
    misses = []

    views = {}
    for path in args.views:
        label = os.path.basename(path)
        if label.endswith('.lib'):
            label = label[:-4]
        if label.startswith(args.cell + '_'):
            label = label[len(args.cell) + 1:]
        if label in views:
            sys.exit(f'two views named {label}')
        views[label] = read_view(path, args.cell)
        view_ports = views[label][0]
        for port in sorted(set(ports) - view_ports):
            misses.append(f'{label}: port {port} is missing from the view')
        for port in sorted(view_ports - set(ports)):
            misses.append(f'{label}: pin {port} is no port of the block')

    # Arcs of each port in each view
    status = {}
    for port in ports:
        cells = []
        for label, (view_ports, arcs, *_) in views.items():
            kinds = arcs.get(port, {})
            cells.append(' '.join(kind for kind in ('clock', 'setup', 'hold', 'recovery', 'removal', 'out', 'comb')
                                  if kind in kinds) or '-')
        status[port] = tuple(cells)
        if all(cell == '-' for cell in cells) and port not in unread:
            misses.append(f'port {port} has no timing arc in any view')
    width = max(len(port) for port in ports) + 6
    columns = [max(len(label), max(len(status[port][column]) for port in ports)) + 2
               for column, label in enumerate(views)]
    print(f'{"port":{width}}' + ''.join(f'{label:{column}}' for label, column in zip(views, columns)))
    for name, cells in rows(ports, status):
        print(f'{name:{width}}' + ''.join(f'{cell:{column}}' for cell, column in zip(cells, columns)))
    for port in unread:
        if all(cell == '-' for cell in status[port]):
            print(f'{port} reaches no cell in the netlist, so no view can time it')
        else:
            misses.append(f'port {port} reaches no cell in the netlist, yet has arcs')
    print()

    # Fast views against slow ones of the same mode
    pairs = [(label, label[:-4] + 'fast') for label in views if label.endswith('slow') and label[:-4] + 'fast' in views]
    if not pairs:
        misses.append('no pair of slow and fast views to compare')
    for slow, fast in pairs:
        differ = [port for port in ports if arc_set(views[slow][1], port) != arc_set(views[fast][1], port)]
        if differ:
            misses.append(f'{slow} and {fast} differ in the arcs of {len(differ)} ports: {" ".join(differ[:5])}')
        slow_arcs, fast_arcs = views[slow][2], views[fast][2]
        common = sorted(set(slow_arcs) & set(fast_arcs))
        if not common:
            misses.append(f'{slow} and {fast} share no clock-to-output arc')
            continue
        ratios = []
        over = []
        for key in common:
            port, related, _, _, early = key
            for edge, slow_value, fast_value in zip(('rise', 'fall'), slow_arcs[key], fast_arcs[key]):
                name = f'{port} from {related}, {"early" if early else "late"} {edge}'
                if slow_value is None or fast_value is None or slow_value <= 0:
                    misses.append(f'{fast}: {name} has no delay to compare')
                    continue
                ratios.append(fast_value / slow_value)
                if fast_value / slow_value > args.fast_ratio:
                    over.append((fast_value / slow_value, f'{name} {fast_value:.3f} ns against {slow_value:.3f} ns'))
        if ratios:
            print(f'{fast} against {slow}: {len(common)} clock-to-output arcs, fast to slow ratio '
                  f'{min(ratios):.2f} .. {statistics.median(ratios):.2f} .. {max(ratios):.2f} (least, median, most), '
                  f'nominal {views[slow][3]} V {views[slow][4]} C and {views[fast][3]} V {views[fast][4]} C')
        for ratio, text in sorted(over, reverse=True)[:5]:
            misses.append(f'{fast}: {text} at slow, ratio {ratio:.2f} over {args.fast_ratio}')
        if len(over) > 5:
            misses.append(f'{fast}: {len(over) - 5} more delays over the ratio')

    for text in misses:
        print(f'MISS {text}')
    print(f'view check: {len(ports)} ports, {len(views)} views, {len(misses)} misses')
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
