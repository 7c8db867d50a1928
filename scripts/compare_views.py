#!/usr/bin/env python3
"""Compares two releases' hand-off views: the LEF outline and pins, and the Liberty arcs of each mode and corner."""

import argparse
import json
import os
import re
import statistics
import sys

CELL = 'castlegar_dfe'
VIEWS = [('functional', 'slow'), ('functional', 'fast'), ('shift', 'slow'), ('shift', 'fast')]
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')
KINDS = {
    'setup_rising': 'setup', 'setup_falling': 'setup', 'hold_rising': 'hold', 'hold_falling': 'hold',
    'recovery_rising': 'recovery', 'recovery_falling': 'recovery',
    'removal_rising': 'removal', 'removal_falling': 'removal',
    'rising_edge': 'out', 'falling_edge': 'out', 'three_state_enable': 'out', 'three_state_disable': 'out',
}


class ParseError(Exception):
    def __init__(self, path, line, message):
        super().__init__(f'{path}:{line}: {message}' if line else f'{path}: {message}')


def read_text(path):
    if not os.path.isfile(path):
        raise ParseError(path, 0, 'no such file')
    with open(path) as source:
        return source.read()


# LEF

def lef_tokens(path):
    tokens = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split('#', 1)[0]
        tokens += [(word, number) for word in line.replace(';', ' ; ').split()]
    return tokens


def read_lef(path, cell):
    """Macro header, outline polygon, pins in file order and other blockages of one LEF."""
    tokens = lef_tokens(path)
    position = 0
    units = 1000

    def take():
        nonlocal position
        if position >= len(tokens):
            last = tokens[-1][1] if tokens else 0
            raise ParseError(path, last, 'unexpected end of file')
        position += 1
        return tokens[position - 1]

    def statement(first):
        words = [first]
        while True:
            word, _ = take()
            if word == ';':
                return words
            words.append(word)

    def coordinate(word, line):
        try:
            return round(float(word) * units)
        except ValueError:
            raise ParseError(path, line, f'"{word}" is no number')

    def geometry(end_name):
        """Shapes of a PORT or OBS as (layer, kind, coordinates) in file order."""
        shapes = []
        layer = None
        while True:
            word, line = take()
            if word == 'END':
                return shapes
            words = statement(word)
            if word == 'LAYER':
                layer = words[1]
            elif word in ('RECT', 'POLYGON'):
                numbers = [coordinate(value, line) for value in words[1:] if value not in ('ITERATE', 'MASK')]
                if word == 'RECT' and len(numbers) != 4 or word == 'POLYGON' and len(numbers) % 2:
                    raise ParseError(path, line, f'{word} with {len(numbers)} coordinates in {end_name}')
                shapes.append((layer, word, tuple(numbers)))
            else:
                shapes.append((layer, word, tuple(words[1:])))

    macro = None
    while position < len(tokens):
        word, line = take()
        if word == 'UNITS':
            while True:
                word, line = take()
                if word == 'END':
                    take()
                    break
                words = statement(word)
                if words[:2] == ['DATABASE', 'MICRONS']:
                    units = int(float(words[2]))
        elif word == 'MACRO':
            name, macro_line = take()
            if name != cell:
                continue
            macro = {'line': macro_line, 'header': {}, 'pins': {}, 'order': [], 'outline': [], 'blockages': {}}
            while True:
                word, line = take()
                if word == 'END':
                    name, _ = take()
                    if name == cell:
                        break
                    raise ParseError(path, line, f'END {name} inside macro {cell}')
                if word == 'PIN':
                    pin, pin_line = take()
                    entry = {'line': pin_line, 'attributes': {}, 'antenna': [], 'ports': []}
                    while True:
                        word, line = take()
                        if word == 'END':
                            take()
                            break
                        if word == 'PORT':
                            entry['ports'].append(geometry(pin))
                            continue
                        words = statement(word)
                        if word.startswith('ANTENNA'):
                            entry['antenna'].append(' '.join(words))
                        else:
                            entry['attributes'][word] = ' '.join(words[1:])
                    macro['pins'][pin] = entry
                    macro['order'].append(pin)
                elif word == 'OBS':
                    for layer, kind, numbers in geometry('OBS'):
                        if layer == 'OVERLAP':
                            macro['outline'].append((kind, numbers))
                        else:
                            macro['blockages'][layer] = macro['blockages'].get(layer, 0) + 1
                else:
                    words = statement(word)
                    if word in ('ORIGIN', 'SIZE'):
                        numbers = [coordinate(value, line) for value in words[1:] if value != 'BY']
                        macro['header'][word] = tuple(numbers)
                    else:
                        macro['header'][word] = ' '.join(words[1:])
    if macro is None:
        raise ParseError(path, tokens[-1][1] if tokens else 0, f'no MACRO {cell}')
    if not macro['pins']:
        raise ParseError(path, macro['line'], f'MACRO {cell} has no PIN')
    return macro, units


def compare_lef(old_path, new_path, cell):
    """Differences that fail the check, and notes that don't."""
    (old, units), (new, _) = read_lef(old_path, cell), read_lef(new_path, cell)
    failures = []
    notes = []

    def microns(numbers):
        return ' '.join(f'{value / units:g}' for value in numbers)

    for key in sorted(set(old['header']) | set(new['header'])):
        before, after = old['header'].get(key), new['header'].get(key)
        if before != after:
            if isinstance(before, tuple) or isinstance(after, tuple):
                before, after = microns(before or ()), microns(after or ())
            failures.append(f'{key}: {before} -> {after}')
    if old['outline'] != new['outline']:
        shapes = [', '.join(f'{kind} {microns(numbers)}' for kind, numbers in view['outline']) or 'none'
                  for view in (old, new)]
        failures.append(f'outline (OVERLAP): {shapes[0]} -> {shapes[1]}')

    for pin in old['order']:
        if pin not in new['pins']:
            failures.append(f'pin {pin}: only in old')
    for pin in new['order']:
        if pin not in old['pins']:
            failures.append(f'pin {pin}: only in new')
    common = [pin for pin in old['order'] if pin in new['pins']]
    if common != [pin for pin in new['order'] if pin in old['pins']]:
        failures.append('pin order differs')

    antenna = []
    for pin in common:
        before, after = old['pins'][pin], new['pins'][pin]
        for key in sorted(set(before['attributes']) | set(after['attributes'])):
            if before['attributes'].get(key) != after['attributes'].get(key):
                failures.append(f'pin {pin}: {key} {before["attributes"].get(key)} -> {after["attributes"].get(key)}')
        if len(before['ports']) != len(after['ports']):
            failures.append(f'pin {pin}: {len(before["ports"])} ports -> {len(after["ports"])}')
        for index, (old_port, new_port) in enumerate(zip(before['ports'], after['ports'])):
            if old_port == new_port:
                continue
            for shape, (old_shape, new_shape) in enumerate(zip(old_port, new_port)):
                if old_shape != new_shape:
                    failures.append(f'pin {pin} port {index + 1} shape {shape + 1}: '
                                    f'{old_shape[0]} {old_shape[1]} {microns(old_shape[2])} -> '
                                    f'{new_shape[0]} {new_shape[1]} {microns(new_shape[2])}')
                    break
            if len(old_port) != len(new_port):
                failures.append(f'pin {pin} port {index + 1}: {len(old_port)} shapes -> {len(new_port)}')
        if before['antenna'] != after['antenna']:
            antenna.append(pin)

    # Antenna data and blockages follow the layout inside, so they are reported without failing
    if antenna:
        notes.append(f'antenna data differ on {len(antenna)} pins: {" ".join(antenna[:8])}'
                     + (' ...' if len(antenna) > 8 else ''))
    for layer in sorted(set(old['blockages']) | set(new['blockages'])):
        if old['blockages'].get(layer) != new['blockages'].get(layer):
            notes.append(f'OBS {layer}: {old["blockages"].get(layer, 0)} shapes -> {new["blockages"].get(layer, 0)}')
    summary = {
        'pins_old': len(old['order']), 'pins_new': len(new['order']),
        'size_old': microns(old['header'].get('SIZE', ())), 'size_new': microns(new['header'].get('SIZE', ())),
        'outline_points': len(old['outline'][0][1]) // 2 if old['outline'] else 0,
    }
    return failures, notes, summary


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\\|[^\s{}();:,"\\]+')


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = re.sub(r'/\*.*?\*/', lambda found: '\n' * found.group(0).count('\n'), read_text(path), flags=re.S)
    tokens = []
    line = 1
    last = 0
    for found in TOKEN.finditer(text):
        line += text.count('\n', last, found.start())
        last = found.start()
        if found.group(0) != '\\':
            tokens.append((found.group(0), line))
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def peek():
        if position >= len(tokens):
            raise ParseError(path, tokens[-1][1] if tokens else 0, 'unexpected end of file')
        return tokens[position]

    def take(expected=None):
        nonlocal position
        word, line = peek()
        if expected and word != expected:
            raise ParseError(path, line, f'expected "{expected}", found "{word}"')
        position += 1
        return word

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def body(group):
        while peek()[0] != '}':
            name, line = peek()
            take()
            if peek()[0] == ':':
                take(':')
                value = []
                while peek()[0] != ';':
                    value.append(unquote(take()))
                take(';')
                group.attributes[name] = ' '.join(value)
            elif peek()[0] == '(':
                take('(')
                args = []
                while peek()[0] != ')':
                    word = take()
                    if word != ',':
                        args.append(unquote(word))
                take(')')
                if peek()[0] == '{':
                    take('{')
                    child = Group(name, args, line)
                    body(child)
                    take('}')
                    group.groups.append(child)
                else:
                    if peek()[0] == ';':
                        take(';')
                    group.complex[name] = args
            else:
                raise ParseError(path, peek()[1], f'unexpected "{peek()[0]}" after "{name}"')

    if not tokens or tokens[0][0] != 'library':
        raise ParseError(path, tokens[0][1] if tokens else 0, 'not a Liberty library')
    line = tokens[0][1]
    take('library')
    take('(')
    library = Group('library', [unquote(take())], line)
    take(')')
    take('{')
    body(library)
    take('}')
    return library


def unit_scale(path, library, name, units, default):
    text = library.attributes.get(name)
    if name == 'capacitive_load_unit':
        args = library.complex.get(name)
        text = f'{args[0]}{args[1]}' if args else None
    found = re.fullmatch(r'\s*([\d.]+)\s*([a-zA-Z]+)\s*', text or default)
    if not found or found.group(2).lower() not in units:
        raise ParseError(path, library.line, f'{name} "{text}" not understood')
    return float(found.group(1)) * units[found.group(2).lower()]


def numbers(text, path, line):
    try:
        return [float(value) for value in text.replace(' ', '').split(',') if value]
    except ValueError:
        raise ParseError(path, line, f'"{text[:40]}" is no list of numbers')


def read_table(group, templates, path):
    """A lookup table as (index_1, index_2, rows)."""
    indices = []
    for name in ('index_1', 'index_2'):
        if name in group.complex:
            indices.append(numbers(group.complex[name][0], path, group.line))
        elif group.args and group.args[0] in templates:
            indices.append(templates[group.args[0]].get(name))
        else:
            indices.append(None)
    if group.args and group.args[0] not in templates and group.args[0] != 'scalar':
        raise ParseError(path, group.line, f'no lu_table_template {group.args[0]}')
    if 'values' not in group.complex:
        raise ParseError(path, group.line, f'{group.kind} has no values')
    rows = [numbers(row, path, group.line) for row in group.complex['values']]
    first, second = indices[0] or [0.0], indices[1]
    if second is None and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    if len(rows) != len(first) or any(len(row) != len(second or [0.0]) for row in rows):
        raise ParseError(path, group.line, f'{group.kind} values do not match its indices')
    return first, second or [0.0], rows


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    segment = 0
    while segment < len(points) - 2 and at > points[segment + 1]:
        segment += 1
    low, high = points[segment], points[segment + 1]
    weight = (at - low) / (high - low) if high != low else 0.0
    return values[segment] + weight * (values[segment + 1] - values[segment])


def table_at(table, first, second):
    index_1, index_2, rows = table
    column = [interpolate(index_2, row, second) for row in rows]
    return interpolate(index_1, column, first)


def read_view(path, cell):
    """Pins with their simple attributes and arcs keyed by (pin, related, type, sense, condition)."""
    library = read_liberty(path)
    time_scale = unit_scale(path, library, 'time_unit', {'ps': 1.0, 'ns': 1000.0, 'us': 1e6}, '1ns')
    load_scale = unit_scale(path, library, 'capacitive_load_unit', {'ff': 1.0, 'pf': 1000.0}, '1pf')
    templates = {}
    for template in library.children('lu_table_template'):
        templates[template.args[0]] = {name: numbers(template.complex[name][0], path, template.line)
                                       for name in ('index_1', 'index_2') if name in template.complex}
    cells = [group for group in library.children('cell') if group.args and group.args[0] == cell]
    if len(cells) != 1:
        raise ParseError(path, library.line, f'{len(cells)} cells named {cell}')

    pins = {}
    holders = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            holders += [(name, group) for name in group.args]
        elif group.kind == 'bus':
            holders.append((group.args[0], group))
            holders += [(name, member) for member in group.children('pin') for name in member.args]
    if not holders:
        raise ParseError(path, cells[0].line, f'cell {cell} has no pins')

    arcs = {}
    for name, group in holders:
        if group.kind == 'pin':
            pins[name] = dict(group.attributes, line=group.line)
        for timing in group.children('timing'):
            timing_type = timing.attributes.get('timing_type', 'combinational')
            condition = timing.attributes.get('when', '')
            if 'sdf_cond' in timing.attributes:
                condition = (condition + ' early').strip()
            key = (name, timing.attributes.get('related_pin', '-'), timing_type,
                   timing.attributes.get('timing_sense', ''), condition)
            while key in arcs:
                key = key[:4] + (key[4] + '+',)
            tables = {}
            for table in timing.groups:
                if table.kind in TABLES:
                    tables[table.kind] = read_table(table, templates, path)
            arcs[key] = {'tables': tables, 'line': timing.line}
    return {'pins': pins, 'arcs': arcs, 'time': time_scale, 'load': load_scale}


def table_change(old, new, old_scale, new_scale):
    """Change of every entry, new less old in ps, at the old table's index points; (worst, middle)."""
    index_1, index_2, rows = old
    changes = []
    for row, first in enumerate(index_1):
        for column, second in enumerate(index_2):
            changes.append((row, column, table_at(new, first, second) * new_scale - rows[row][column] * old_scale))
    worst = max(changes, key=lambda change: abs(change[2]))[2]
    middle = [change[2] for change in changes if change[0] == len(index_1) // 2 and change[1] == len(index_2) // 2]
    # The views hold 10 fs at best, so rounding drops only interpolation noise
    return round(worst, 3), round(middle[0], 3)


def middle_value(table, scale):
    index_1, index_2, rows = table
    return rows[len(index_1) // 2][len(index_2) // 2] * scale


def port_group(pin):
    for prefix, label in (('in_', 'in'), ('te_', 'te'), ('vid_', 'vid'), ('scan_', 'scan'), ('h', 'AHB')):
        if pin.startswith(prefix):
            return label
    return re.sub(r'\[\d+\]$', '', pin)


def base_name(pin):
    return re.sub(r'\[\d+\]$', '', pin)


def signed(value):
    return f'{value:+.1f}' if value is not None else '-'


def compare_pair(old_path, new_path, cell, tolerance):
    old, new = read_view(old_path, cell), read_view(new_path, cell)
    clocks = sorted({pin for view in (old, new) for pin, attributes in view['pins'].items()
                     if attributes.get('clock') == 'true'})
    records = []
    for key in sorted(set(old['arcs']) | set(new['arcs'])):
        pin, related, timing_type, sense, condition = key
        record = {'pin': pin, 'related': related, 'type': timing_type, 'sense': sense, 'condition': condition,
                  'kind': KINDS.get(timing_type, 'comb' if 'combinational' in timing_type else 'clock'),
                  'status': 'both' if key in old['arcs'] and key in new['arcs'] else
                  'old only' if key in old['arcs'] else 'new only',
                  'worst_ps': None, 'middle_ps': None, 'worst_table': None, 'missing_tables': []}
        if pin in clocks and related in (pin, '-'):
            record['section'] = 'clock pin'
        elif related in clocks:
            record['section'] = 'clock tree path'
        else:
            record['section'] = 'other'
        if record['status'] == 'both':
            before, after = old['arcs'][key]['tables'], new['arcs'][key]['tables']
            record['missing_tables'] = sorted(set(before) ^ set(after))
            for table in sorted(set(before) & set(after)):
                worst, middle = table_change(before[table], after[table], old['time'], new['time'])
                if record['worst_ps'] is None or abs(worst) > abs(record['worst_ps']):
                    record['worst_ps'], record['worst_table'] = worst, table
                if 'transition' in table:
                    continue
                if record['middle_ps'] is None or abs(middle) > abs(record['middle_ps']):
                    record['middle_ps'] = middle
            if record['section'] == 'clock pin':
                record['old_middle_ns'] = {table: middle_value(before[table], old['time'] / 1000) for table in before}
                record['new_middle_ns'] = {table: middle_value(after[table], new['time'] / 1000) for table in after}
        record['over'] = (tolerance is not None and
                          (record['status'] != 'both' or bool(record['missing_tables']) or
                           record['worst_ps'] is not None and abs(record['worst_ps']) > tolerance))
        records.append(record)

    attributes = []
    missing = []
    for pin in sorted(set(old['pins']) | set(new['pins'])):
        before, after = old['pins'].get(pin), new['pins'].get(pin)
        if before is None or after is None:
            missing.append(f'{pin} only in {"old" if after is None else "new"}')
            continue
        for name in sorted((set(before) | set(after)) - {'line'}):
            first, second = before.get(name), after.get(name)
            if first == second:
                continue
            try:
                first, second = float(first), float(second)
                if name.endswith('capacitance'):
                    first, second = first * old['load'], second * new['load']
            except (TypeError, ValueError):
                pass
            attributes.append({'pin': pin, 'attribute': name, 'old': first, 'new': second})
    return records, attributes, missing, clocks


def print_pair(label, records, attributes, missing, clocks):
    print(f'{label}')
    for text in missing:
        print(f'  pin {text}')
    clock_pins = [record for record in records if record['section'] == 'clock pin']
    if clock_pins:
        print('  clock pins: middle entry of each table, ns, and its change in ps')
        print(f'    {"pin":10}{"arc":22}{"table":18}{"old":>10}{"new":>10}{"change":>9}')
        for record in clock_pins:
            before, after = record.get('old_middle_ns', {}), record.get('new_middle_ns', {})
            for table in sorted(set(before) | set(after)):
                change = (after[table] - before[table]) * 1000 if table in before and table in after else None
                print(f'    {record["pin"]:10}{record["type"]:22}{table:18}'
                      f'{before.get(table, float("nan")):10.5f}{after.get(table, float("nan")):10.5f}'
                      f'{signed(change):>9}')
            if record['status'] != 'both':
                print(f'    {record["pin"]:10}{record["type"]:22}{record["status"]}')

        # Insertion as the chip sees it
        for clock in clocks:
            paths = [record for record in clock_pins if record['pin'] == clock and record['status'] == 'both'
                     and record['type'].endswith('clock_tree_path')]
            before = [value for record in paths for value in record['old_middle_ns'].values()]
            after = [value for record in paths for value in record['new_middle_ns'].values()]
            if before and after:
                print(f'    {clock} insertion, mean of the min and max clock tree paths rise and fall: '
                      f'{statistics.mean(before):.5f} -> {statistics.mean(after):.5f} ns, '
                      f'{(statistics.mean(after) - statistics.mean(before)) * 1000:+.1f} ps')
            else:
                print(f'    {clock} insertion: no clock tree path in both views')

    for section, title in (('clock tree path', '(a) clock tree paths'), ('other', '(b) other arcs')):
        chosen = [record for record in records if record['section'] == section]
        print(f'  {title}: {len(chosen)} arcs')
        if not chosen:
            continue
        rows = {}
        for record in chosen:
            key = (base_name(record['pin']), record['related'], record['type'], record['sense'], record['condition'])
            rows.setdefault(key, []).append(record)
        print(f'    {"port":14}{"related":10}{"type":30}{"cond":7}{"bits":>5}{"both":>5}{"old":>4}{"new":>4}'
              f'{"mean mid":>10}{"worst":>9}  at')
        for (port, related, timing_type, sense, condition), group in rows.items():
            both = [record for record in group if record['status'] == 'both']
            middles = [record['middle_ps'] for record in both if record['middle_ps'] is not None]
            worst = max((record for record in both if record['worst_ps'] is not None),
                        key=lambda record: abs(record['worst_ps']), default=None)
            only_old = sum(record['status'] == 'old only' for record in group)
            only_new = sum(record['status'] == 'new only' for record in group)
            timing_label = timing_type + (f' {sense}' if sense and section == 'other' else '')
            print(f'    {port:14}{related:10}{timing_label:30}{condition or "late":7}{len(group):5}{len(both):5}'
                  f'{only_old:4}{only_new:4}{signed(statistics.mean(middles) if middles else None):>10}'
                  f'{signed(worst["worst_ps"] if worst else None):>9}'
                  f'  {worst["pin"] + " " + worst["worst_table"] if worst else ""}')

        if section == 'clock tree path':
            print('    by clock and port group: mean of the middle-entry changes, worst entry change, ps')
            print(f'    {"clock":10}{"group":12}{"kind":10}{"arcs":>5}{"mean":>9}{"worst":>9}')
            summary = {}
            for record in chosen:
                if record['status'] == 'both' and record['worst_ps'] is not None:
                    key = (record['related'], port_group(record['pin']), record['kind'])
                    summary.setdefault(key, []).append(record)
            for (clock, group, kind), members in sorted(summary.items()):
                middles = [record['middle_ps'] for record in members if record['middle_ps'] is not None]
                mean = statistics.mean(middles) if middles else 0.0
                worst = max((record['worst_ps'] for record in members), key=abs)
                print(f'    {clock:10}{group:12}{kind:10}{len(members):5}{mean:+9.1f}{worst:+9.1f}')

    changed = {}
    for item in attributes:
        changed.setdefault(item['attribute'], []).append(item)
    if 'capacitance' not in changed:
        print('  capacitance: unchanged')
    for name, items in changed.items():
        try:
            steps = [(float(item['new']) - float(item['old']), item) for item in items]
        except (TypeError, ValueError):
            for item in items:
                print(f'  pin {item["pin"]}: {name} {item["old"]} -> {item["new"]}')
            continue
        step, largest = max(steps, key=lambda pair: abs(pair[0]))
        unit = ' fF' if name.endswith('capacitance') else ''
        large = f', {sum(abs(value) > 1 for value, _ in steps)} by more than 1 fF' if unit else ''
        print(f'  {name}: {len(items)} pins changed{large}, largest {step:+.5g}{unit} '
              f'({largest["pin"]} {largest["old"]:.5g} -> {largest["new"]:.5g})')
        for item in items:
            if item['pin'] in clocks:
                print(f'    clock {item["pin"]}: {name} {item["old"]:.5g} -> {item["new"]:.5g}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='folder of the old release views')
    parser.add_argument('--new', required=True, help='folder of the new release views')
    parser.add_argument('--cell', default=CELL)
    parser.add_argument('--json', help='write every difference and arc to this file')
    parser.add_argument('--tolerance-ps', type=float,
                        help='fail when an arc or one of its tables is missing on one side, or when the largest '
                             'change of any entry of its tables (taken at the old index points) exceeds this')
    args = parser.parse_args()

    result = {'old': args.old, 'new': args.new, 'tolerance_ps': args.tolerance_ps, 'pairs': {}}
    failed = False
    try:
        lef = os.path.join(args.old, f'{args.cell}.lef'), os.path.join(args.new, f'{args.cell}.lef')
        failures, notes, summary = compare_lef(*lef, args.cell)
        print(f'LEF {args.cell}: {summary["pins_old"]} pins old, {summary["pins_new"]} new, '
              f'SIZE {summary["size_old"]} / {summary["size_new"]}, '
              f'outline polygon of {summary["outline_points"]} points')
        pin_failures = [text for text in failures if text.startswith('pin')]
        print('  pins identical' if not pin_failures else f'  pins differ in {len(pin_failures)} places')
        for text in failures:
            print(f'  DIFF {text}')
        for text in notes:
            print(f'  note {text}')
        failed = bool(failures)
        result['lef'] = {'differences': failures, 'notes': notes, **summary}

        for mode, corner in VIEWS:
            name = f'{args.cell}_{"shift_" if mode == "shift" else ""}{corner}.lib'
            paths = os.path.join(args.old, name), os.path.join(args.new, name)
            records, attributes, missing, clocks = compare_pair(*paths, args.cell, args.tolerance_ps)
            print()
            print_pair(f'{name} ({mode}, {corner})', records, attributes, missing, clocks)
            result['pairs'][name] = {'arcs': records, 'pin_attributes': attributes, 'pins_on_one_side': missing}
            both = [record for record in records if record['status'] == 'both' and record['worst_ps'] is not None]
            worst = max(both, key=lambda record: abs(record['worst_ps']), default=None)
            over = [record for record in records if record['over']]
            print(f'  summary {name}: {len(both)} arcs in both, '
                  f'{sum(record["status"] == "old only" for record in records)} only old, '
                  f'{sum(record["status"] == "new only" for record in records)} only new, worst change '
                  + (f'{worst["worst_ps"]:+.1f} ps ({worst["pin"]} from {worst["related"]} {worst["type"]} '
                     f'{worst["condition"] or "late"} {worst["worst_table"]})' if worst else 'none'))
            if args.tolerance_ps is not None:
                for record in over:
                    reason = record['status'] if record['status'] != 'both' else (
                        f'tables only on one side: {" ".join(record["missing_tables"])}' if record['missing_tables']
                        else f'{record["worst_ps"]:+.1f} ps in {record["worst_table"]}')
                    print(f'  OVER {record["pin"]} from {record["related"]} {record["type"]} '
                          f'{record["condition"] or "late"}: {reason}')
                print(f'  tolerance {args.tolerance_ps:g} ps: {len(over)} arcs over, {len(missing)} pins on one side')
                failed = failed or bool(over) or bool(missing)
    except ParseError as error:
        print(f'compare_views: {error}', file=sys.stderr)
        sys.exit(2)

    if args.json:
        with open(args.json, 'w') as output:
            json.dump(result, output, indent=1)
    print()
    print(f'views {"DIFFER" if failed else "MATCH"}'
          + ('' if args.tolerance_ps is not None else ' (LEF only; Liberty reported without a tolerance)'))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
