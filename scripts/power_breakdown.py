#!/usr/bin/env python3
"""Power of a sign-off instance table by class and by unit, and the registers behind clock gates."""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
COMPONENTS = ['internal', 'switching', 'leakage', 'total']
CLASSES = ['register', 'clock tree buffer', 'clock gate', 'combinational', 'timing-repair buffer', 'SRAM',
           'spare cell', 'decap and fill']

# Cells
SRAM = re.compile(r'RM_IHPSG13_\w+$')
FILL = re.compile(r'sg13g2_(decap|fill|filler|antenna)\w*$')
REGISTER = re.compile(r'sg13g2_(s?df|dl[hl])\w*$')
CLOCK_GATE = re.compile(r'sg13g2_s?lgcp_\d+$')
BUFFER = re.compile(r'sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$')
LOGIC = re.compile(r'sg13g2_(a\d+o?i?|o\d+a?i?|n?and\d+b?|n?or\d+b?|xn?or2|mux[24]|tie(hi|lo))(_\d+)?$')

# Instance names
SPARE = re.compile(r'spare_\d+_')
CLOCK_TREE = re.compile(r'(clkbuf|clkload|clkinv|delaybuf)_?\w*$|(core_clk|hclk)_(root|trunk|branch|leaf|gated|balance)_?\d*$')
REPAIR = re.compile(r'(rebuffer|fanout|hold|input|output|load_slew|max_cap|max_length|wire|split)\d+$')
SYNTHESIZED = re.compile(r'[^.]+\..+|_\d+_$')

# Timing repair also rebuilds cones of logic (remap) and clones gates (clone);
# those cells are logic and stay combinational, inverters among them.
REBUILT = re.compile(r'(remap|clone)\d+$')

CLOCK_PORTS = ('core_clk', 'hclk')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'A_DOUT'}
REGISTER_CLOCK_PINS = ('CLK', 'GATE', 'GATE_N')
SRAM_CLOCK_PIN = 'A_CLK'
TOP = '(top)'
SHARED = 'clock tree (shared)'
SPARES = 'spare flops'
UNSPLIT = 'clock tree'


def stop(message):
    print(f'power_breakdown: {message}', file=sys.stderr)
    sys.exit(2)


def classify(name, cell):
    """Class of one instance, or None where neither its cell nor its name decides it."""
    if SRAM.match(cell):
        return 'SRAM'
    if FILL.match(cell):
        return 'decap and fill'
    if CLOCK_GATE.match(cell):
        return 'clock gate'
    if REGISTER.match(cell):
        return 'register'
    if not (BUFFER.match(cell) or LOGIC.match(cell)):
        return None
    if SPARE.match(name):
        return 'spare cell'
    if BUFFER.match(cell):
        if CLOCK_TREE.match(name):
            return 'clock tree buffer'
        if REPAIR.match(name):
            return 'timing-repair buffer'
        if SYNTHESIZED.match(name) or REBUILT.match(name):
            return 'combinational'
        return None
    if CLOCK_TREE.match(name):
        return None
    return 'combinational'


def unit_of(name):
    return name.split('.', 1)[0] if '.' in name else TOP


def group_of(name):
    """Register group inside a unit: the next name component without its bit index."""
    rest = name.split('.', 1)[1] if '.' in name else name
    return re.split(r'[.\[$]', rest, maxsplit=1)[0]


def read_table(path):
    rows = []
    seen = set()
    try:
        handle = open(path, newline='')
    except OSError as error:
        stop(f'{path}: {error.strerror}')
    with handle:
        number = 0
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\r\n').split('\t')
            if number == 1:
                if fields != HEADER:
                    stop(f'{path}:1: header is not {" ".join(HEADER)}')
                continue
            if len(fields) != len(HEADER):
                stop(f'{path}:{number}: {len(fields)} fields where {len(HEADER)} are expected')
            name, cell = fields[0], fields[1]
            if not name or not cell:
                stop(f'{path}:{number}: empty instance or cell name')
            values = []
            for title, field in zip(HEADER[2:], fields[2:]):
                try:
                    value = float(field)
                except ValueError:
                    stop(f'{path}:{number}: {title} of {name} is not a number ({field!r})')
                # Liberty's internal power tables may go below zero (the
                # antenna diode's do), so only switching and leakage must not.
                signed_figure = title in ('internal_w', 'total_w')
                if not math.isfinite(value) or (value < 0 and not signed_figure):
                    stop(f'{path}:{number}: {title} of {name} is {field}, not a power')
                values.append(value)
            if name in seen:
                stop(f'{path}:{number}: instance {name} is listed twice')
            seen.add(name)
            kind = classify(name, cell)
            if kind is None:
                stop(f'{path}:{number}: no class for instance {name} of cell {cell}')
            rows.append((name, cell, kind, values))
    if number == 0:
        stop(f'{path}: empty file, no header')
    if not rows:
        stop(f'{path}:{number}: no instances below the header')
    return rows


def net_names(text):
    text = text.strip()
    if text.startswith('{'):
        return [name for part in text[1:-1].split(',') for name in net_names(part)]
    if not text or "'" in text:
        return []
    return [text[1:].strip() if text.startswith('\\') else text]


def read_netlist(path):
    """Instances, input port bits, net drivers and aliases of a flat netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        stop(f'{path}: {error.strerror}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    modules = re.findall(r'^\s*module\s', text, flags=re.M)
    if len(modules) != 1:
        stop(f'{path}: {len(modules)} modules, a flat netlist has one')

    instances = {}
    inputs = set()
    drivers = {}
    aliases = {}
    for statement in text.split(';'):
        statement = statement.strip()
        if statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
        if not statement or statement.startswith(('module', 'wire', 'output', 'inout', 'supply', 'tri')):
            continue
        if statement.startswith('input'):
            declared = re.match(r'input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$', statement, flags=re.S)
            first, last, names = declared.groups()
            for part in names.split(','):
                name = part.strip().lstrip('\\').strip()
                inputs.add(name)
                if first is not None:
                    low, high = sorted((int(first), int(last)))
                    inputs.update(f'{name}[{bit}]' for bit in range(low, high + 1))
            continue
        if statement.startswith('assign'):
            assigned = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, flags=re.S)
            left, right = net_names(assigned.group(1)), net_names(assigned.group(2))
            if len(left) == 1 and len(right) == 1:
                aliases[left[0]] = right[0]
            continue
        placed = re.match(r'(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$', statement, flags=re.S)
        if not placed:
            stop(f'{path}: cannot read the statement {statement[:80]!r}')
        cell, name, body = placed.groups()
        name = name.lstrip('\\')
        pins = {}
        for pin, connection in re.findall(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)', body):
            nets = net_names(connection)
            pins[pin] = nets[0] if len(nets) == 1 else nets
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
        instances[name] = (cell, pins)
    return instances, inputs, drivers, aliases


def trace_clock(net, instances, inputs, drivers, aliases):
    """Port, buffers and clock gates between a clock pin's net and the port that feeds it."""
    buffers = []
    gates = []
    while net not in CLOCK_PORTS:
        if net in inputs:
            raise LookupError(f'it reaches input port {net}, which is no clock')
        if net in aliases:
            net = aliases[net]
            continue
        driver = drivers.get(net)
        if driver is None:
            raise LookupError(f'net {net} has no driver and is no input port')
        cell, pins = instances[driver]
        if BUFFER.match(cell):
            buffers.append(driver)
            net = pins.get('A')
        elif CLOCK_GATE.match(cell):
            gates.append(driver)
            net = pins.get('CLK')
        else:
            raise LookupError(f'net {net} is driven by {driver} ({cell}), neither buffer nor clock gate')
        if not isinstance(net, str):
            raise LookupError(f'{driver} ({cell}) has no single input net')
        if len(buffers) + len(gates) > 1000:
            raise LookupError(f'net {net} is in a loop of buffers')
    return net, buffers, gates


def add(totals, values):
    for index, value in enumerate(values):
        totals[index].append(value)


def summed(totals):
    return [math.fsum(values) * 1e3 for values in totals]


def figures(count, totals, total_mw):
    powers = summed(totals)
    record = {'instances': count}
    record.update({f'{component}_mw': power for component, power in zip(COMPONENTS, powers)})
    record['share'] = powers[3] / total_mw if total_mw else 0.0
    return record


def percent(share):
    return f'{100 * share:5.1f}%'


def clock_paths(rows, kinds, spare_registers, path):
    """Clock path of every register, SRAM and clock gate, and the unit that each clock tree buffer serves."""
    instances, inputs, drivers, aliases = read_netlist(path)
    absent = [port for port in CLOCK_PORTS if port not in inputs]
    if absent:
        stop(f'{path}: no input port {", ".join(absent)}')
    cells = {name: cell for name, cell, _, _ in rows}
    missing = [name for name in cells if name not in instances]
    extra = [name for name in instances if name not in cells]
    differing = [name for name in cells if name in instances and instances[name][0] != cells[name]]
    if missing or extra or differing:
        stop(f'{path} is not the netlist of the table: {len(missing)} instances missing (first {missing[:3]}), '
             f'{len(extra)} not in the table (first {extra[:3]}), {len(differing)} of another cell '
             f'(first {differing[:3]})')

    # Clock gates are sinks too, so that the tree in front of a gate goes to the gate's unit
    traced = {}
    units_of_buffer = defaultdict(set)
    spare_buffers = set()
    for name, _, kind, _ in rows:
        if kind == 'register':
            pin = next((pin for pin in REGISTER_CLOCK_PINS if pin in instances[name][1]), None)
        elif kind == 'SRAM':
            pin = SRAM_CLOCK_PIN
        elif kind == 'clock gate':
            pin = 'CLK'
        else:
            continue
        net = instances[name][1].get(pin)
        if not isinstance(net, str):
            stop(f'{path}: {kind} {name} has no clock pin on a net')
        try:
            traced[name] = trace_clock(net, instances, inputs, drivers, aliases)
        except LookupError as error:
            stop(f'{path}: clock of {kind} {name} traces to no port: {error}')
        for buffer in traced[name][1]:
            if name in spare_registers:
                spare_buffers.add(buffer)
            else:
                units_of_buffer[buffer].add(unit_of(name))

    # A buffer or inverter on a clock path is part of the tree, whatever its name
    joined = []
    for name in sorted({buffer for _, buffers, _ in traced.values() for buffer in buffers}):
        if kinds[name] != 'clock tree buffer':
            joined.append((name, kinds[name]))
            kinds[name] = 'clock tree buffer'

    # A leaf that clocks spare flops among a unit's registers stays with the unit
    unit_clock = {}
    idle = []
    for name, kind in kinds.items():
        if kind != 'clock tree buffer':
            continue
        units = units_of_buffer.get(name)
        if units:
            unit_clock[name] = next(iter(units)) if len(units) == 1 else SHARED
        elif name in spare_buffers:
            unit_clock[name] = SPARES
        else:
            idle.append(name)
            unit_clock[name] = SHARED
    return traced, unit_clock, joined, idle


def by_unit(rows, kinds, spare_registers, traced, unit_clock, netlist, total_mw):
    """Cells, registers, clock tree and total of each unit, and the register groups inside each."""
    records = defaultdict(lambda: {'cells': 0, 'registers': 0, 'clock_buffers': 0, 'gated': 0,
                                   'register_w': [], 'clock_w': [], 'gated_w': [], 'total_w': []})
    groups = defaultdict(lambda: defaultdict(lambda: {'registers': 0, 'gated': 0, 'register_w': []}))
    for name, _, _, values in rows:
        kind = kinds[name]
        if kind == 'clock tree buffer':
            unit = unit_clock.get(name, UNSPLIT)
        elif name in spare_registers:
            unit = SPARES
        else:
            unit = unit_of(name)
        record = records[unit]
        record['cells'] += 1
        record['total_w'].append(values[3])
        if kind == 'clock tree buffer':
            record['clock_buffers'] += 1
            record['clock_w'].append(values[3])
        if kind == 'register':
            gated = name in traced and bool(traced[name][2])
            group = groups[unit][group_of(name)]
            record['registers'] += 1
            record['register_w'].append(values[3])
            group['registers'] += 1
            group['register_w'].append(values[3])
            if gated:
                record['gated'] += 1
                record['gated_w'].append(values[3])
                group['gated'] += 1

    units = {}
    for unit in sorted(records, key=lambda key: (key in (TOP, SHARED, UNSPLIT, SPARES), key)):
        record = records[unit]
        total = math.fsum(record['total_w']) * 1e3
        units[unit] = {
            'cells': record['cells'],
            'registers': record['registers'],
            'register_mw': math.fsum(record['register_w']) * 1e3,
            'clock_tree_buffers': record['clock_buffers'],
            'clock_tree_mw': math.fsum(record['clock_w']) * 1e3,
            'total_mw': total,
            'share': total / total_mw,
        }
        if netlist:
            units[unit]['gated_registers'] = record['gated']
            units[unit]['gated_share'] = record['gated'] / record['registers'] if record['registers'] else 0.0
            units[unit]['gated_register_mw'] = math.fsum(record['gated_w']) * 1e3
    return units, groups


def gating_of(rows, kinds, spare_registers, traced, power_of, joined, idle):
    """Registers behind a clock gate, and the gates and buffers that clock none."""
    registers = [name for name, _, _, _ in rows if kinds[name] == 'register' and name not in spare_registers]
    gated = [name for name in registers if traced[name][2]]
    gated_mw = math.fsum(power_of[name][3] for name in gated) * 1e3
    register_mw = math.fsum(power_of[name][3] for name in registers) * 1e3
    ports = Counter(port for name, (port, _, _) in traced.items() if kinds[name] != 'clock gate')
    in_use = {gate for name in registers for gate in traced[name][2]}
    unused = sorted(name for name in traced if kinds[name] == 'clock gate' and name not in in_use)
    return {
        'registers': len(registers),
        'gated_registers': len(gated),
        'gated_share': len(gated) / len(registers) if registers else 0.0,
        'gated_register_mw': gated_mw,
        'ungated_register_mw': register_mw - gated_mw,
        'spare_flops': len(spare_registers),
        'spare_flops_gated': sum(1 for name in spare_registers if traced[name][2]),
        'clock_gates_in_use': len(in_use),
        'clock_gates_without_registers': unused,
        'clock_gates_without_registers_mw': math.fsum(power_of[name][3] for name in unused) * 1e3,
        'sinks_by_clock_port': dict(sorted(ports.items())),
        'clock_path_buffers_joined': [{'instance': name, 'class_by_name': kind} for name, kind in joined],
        'clock_tree_buffers_without_sinks': sorted(idle),
    }


def report(result, netlist):
    print(f'Power at typical on the workload run: {result["total_mw"]:.2f} mW over {result["instances"]} instances')
    print(f'table {result["table"]}' + (f', netlist {netlist}' if netlist else ''))
    print()
    print(f'{"class":<24}{"cells":>8}{"internal":>10}{"switching":>11}{"leakage":>9}{"total":>9}{"share":>8}')
    print(f'{"":<32}{"mW":>10}{"mW":>11}{"mW":>9}{"mW":>9}')

    def class_line(title, record):
        powers = [record[f'{component}_mw'] for component in COMPONENTS]
        print(f'{title:<24}{record["instances"]:>8}{powers[0]:>10.3f}{powers[1]:>11.3f}{powers[2]:>9.3f}'
              f'{powers[3]:>9.3f}{percent(record["share"]):>8}')

    classes = result['classes']
    for kind in CLASSES:
        class_line(kind, classes[kind])
        if kind == 'register':
            class_line('  of which spare flops', result['spare_flops'])
    print(f'{"total":<24}{result["instances"]:>8}{"":>39}{result["total_mw"]:>9.3f}')
    print()
    combined = result['combinational_with_repair']
    print(f'Combinational with the timing-repair buffers: {combined["instances"]} cells, '
          f'{combined["total_mw"]:.3f} mW ({100 * combined["share"]:.1f}%)')
    mix = sorted(classes['clock tree buffer']['cells'].items(),
                 key=lambda item: (-int(re.sub(r'\D', '', item[0]) or 0), item[0]))
    print('Clock tree buffers by cell: ' + ', '.join(f'{cell} {count}' for cell, count in mix))
    gating = result['gating']
    if gating and gating['clock_path_buffers_joined']:
        joined = [entry['instance'] for entry in gating['clock_path_buffers_joined']]
        print(f'Buffers found on clock paths and counted as clock tree: {len(joined)} '
              f'({", ".join(joined[:5])}{", ..." if len(joined) > 5 else ""})')
    if gating and gating['clock_tree_buffers_without_sinks']:
        print(f'Clock tree buffers that clock nothing: {len(gating["clock_tree_buffers_without_sinks"])}')
    print()

    line = f'{"unit":<24}{"cells":>8}{"registers":>11}{"reg mW":>9}{"clk bufs":>10}{"clk mW":>9}{"total mW":>10}'
    print(line + f'{"share":>8}' + (f'{"gated":>8}{"gated %":>9}' if netlist else ''))
    for unit, record in result['units'].items():
        line = (f'{unit:<24}{record["cells"]:>8}{record["registers"]:>11}{record["register_mw"]:>9.3f}'
                f'{record["clock_tree_buffers"]:>10}{record["clock_tree_mw"]:>9.3f}{record["total_mw"]:>10.3f}'
                f'{percent(record["share"]):>8}')
        if netlist:
            share = f'{100 * record["gated_share"]:.1f}%' if record['registers'] else '-'
            line += f'{record["gated_registers"]:>8}{share:>9}'
        print(line)
    if not netlist:
        print('Clock tree buffers are not split by unit without the netlist.')

    if gating:
        print()
        print(f'Registers behind a clock gate: {gating["gated_registers"]} of {gating["registers"]} '
              f'({100 * gating["gated_share"]:.1f}%), through {gating["clock_gates_in_use"]} clock gates')
        print(f'Register power: gated {gating["gated_register_mw"]:.3f} mW, '
              f'ungated {gating["ungated_register_mw"]:.3f} mW')
        print(f'Spare flops, counted apart: {gating["spare_flops"]}, of which gated {gating["spare_flops_gated"]}')
        if gating['clock_gates_without_registers']:
            print(f'Clock gates that clock no register: {len(gating["clock_gates_without_registers"])} '
                  f'({gating["clock_gates_without_registers_mw"]:.3f} mW)')
        print('Clock sinks by port: ' + ', '.join(f'{port} {count}'
                                                  for port, count in gating['sinks_by_clock_port'].items()))

    for unit, groups in result['register_groups'].items():
        print()
        print(f'{unit + " registers":<32}{"count":>8}{"mW":>9}' + (f'{"gated":>8}' if netlist else ''))
        for group, record in groups.items():
            line = f'  {group:<30}{record["registers"]:>8}{record["register_mw"]:>9.3f}'
            print(line + (f'{record["gated_registers"]:>8}' if netlist else ''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('table', help='per-instance power table of sign-off (power/instances.tsv)')
    parser.add_argument('--netlist', help='flat final netlist, for clock attribution and gated registers')
    parser.add_argument('--json', help='write every figure here')
    parser.add_argument('--units-of', default='', help='comma-separated units whose register groups are listed')
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    total_w = math.fsum(values[3] for _, _, _, values in rows)
    total_mw = total_w * 1e3
    kinds = {name: kind for name, _, kind, _ in rows}
    power_of = {name: values for name, _, _, values in rows}
    spare_registers = {name for name, _, kind, _ in rows if kind == 'register' and SPARE.match(name)}

    netlist = arguments.netlist
    traced, unit_clock, gating = {}, {}, None
    if netlist:
        traced, unit_clock, joined, idle = clock_paths(rows, kinds, spare_registers, netlist)
        gating = gating_of(rows, kinds, spare_registers, traced, power_of, joined, idle)

    # By class
    totals = {kind: [[], [], [], []] for kind in CLASSES}
    cells = defaultdict(Counter)
    for name, cell, _, values in rows:
        add(totals[kinds[name]], values)
        cells[kinds[name]][cell] += 1
    classes = {}
    for kind in CLASSES:
        classes[kind] = figures(sum(cells[kind].values()), totals[kind], total_mw)
        classes[kind]['cells'] = dict(sorted(cells[kind].items()))
    spare_totals = [[], [], [], []]
    for name in spare_registers:
        add(spare_totals, power_of[name])
    combined = [a + b for a, b in zip(totals['combinational'], totals['timing-repair buffer'])]

    units, groups = by_unit(rows, kinds, spare_registers, traced, unit_clock, netlist, total_mw)
    chosen = [unit for unit in arguments.units_of.split(',') if unit]
    for unit in chosen:
        if unit not in groups:
            stop(f'--units-of: no registers in unit {unit}')

    result = {
        'table': arguments.table,
        'netlist': netlist,
        'instances': len(rows),
        'total_w': total_w,
        'total_mw': total_mw,
        'classes': classes,
        'spare_flops': figures(len(spare_registers), spare_totals, total_mw),
        'combinational_with_repair': figures(classes['combinational']['instances']
                                             + classes['timing-repair buffer']['instances'], combined, total_mw),
        'units': units,
        'gating': gating,
        'register_groups': {
            unit: {group: {'registers': record['registers'],
                           'register_mw': math.fsum(record['register_w']) * 1e3,
                           **({'gated_registers': record['gated']} if netlist else {})}
                   for group, record in sorted(groups[unit].items())}
            for unit in chosen},
    }
    report(result, netlist)
    if arguments.json:
        with open(arguments.json, 'w') as handle:
            json.dump(result, handle, indent=2)
            handle.write('\n')


if __name__ == '__main__':
    main()
