#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

SCAN_FLOP = re.compile(r'^sg13g2_sdfrbpq?_\d$')
BUFFER = re.compile(r'^sg13g2_(buf_|dlygate|inv_)')

# Spare cells: spare_CLUSTER_KIND_N
SPARE = re.compile(r'^spare_(\d+)_([a-z]+)_(\d+)$')
SPARE_KINDS = {'nand': r'^sg13g2_nand2_\d$', 'nor': r'^sg13g2_nor2_\d$', 'inv': r'^sg13g2_inv_\d$',
               'mux': r'^sg13g2_mux2_\d$', 'flop': SCAN_FLOP.pattern, 'tielow': r'^sg13g2_tielo$',
               'tiehigh': r'^sg13g2_tiehi$'}
SPARE_GATES = ('nand', 'nor', 'inv', 'mux')
SPARE_SHARE = (0.008, 0.012)
SPARE_SPAN_UM = 50.0
SPARE_REACH_UM = 175.0
SPARE_ROW_STEP_UM = 5.0
ROW_HEIGHT_UM = 3.78
# Liberty's default_max_fanout, which sign-off's electrical check holds
TIE_FANOUT = 8


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.signal_pins = defaultdict(list)
        for path in paths:
            macro = pin = None
            direction = use = layer = None
            with open(path) as text:
                for line in text:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == 'MACRO':
                        macro = words[1]
                    elif words[0] == 'SIZE' and macro:
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif words[0] == 'PIN' and macro:
                        pin, direction, use = words[1], None, 'SIGNAL'
                    elif words[0] == 'DIRECTION' and pin:
                        direction = words[1]
                    elif words[0] == 'USE' and pin:
                        use = words[1]
                    elif words[0] == 'LAYER' and pin:
                        layer = words[1]
                    elif words[0] == 'RECT' and pin and use == 'SIGNAL':
                        self.signal_pins[macro].append(tuple(float(value) for value in words[1:5]))
                    elif words[0] == 'END' and len(words) > 1:
                        if pin and words[1] == pin:
                            if direction == 'OUTPUT':
                                self.outputs[macro].add(pin)
                            elif direction == 'INPUT' and use == 'SIGNAL':
                                self.inputs[macro].add(pin)
                            pin = None
                        elif words[1] == macro:
                            macro = None


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        die = re.search(r'DIEAREA(.*?);', text, re.S).group(1)
        self.die = [self.point(x, y) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', die)]
        self.rows = [(self.point(x, y), int(count), float(step) / self.units)
                     for x, y, count, step in re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M)]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r'^\s*- (\S+) (\S+)(?:\s+\+ SOURCE \S+)?\s+\+ (PLACED|FIXED|FIRM|UNPLACED|COVER)(?: \( (-?\d+) (-?\d+) \) (\S+))?',
                self.section(text, 'COMPONENTS'), re.M):
            self.components[self.name(name)] = (master, status, None if not x else self.point(x, y), orient)
        self.pins = {}
        self.inputs = set()
        for block in self.section(text, 'PINS').split('\n    - ')[1:]:
            name = self.name(block.split()[0])
            layer = re.search(r'\+ LAYER (\S+)', block)
            placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', block)
            self.pins[name] = (layer.group(1) if layer else None, self.point(*placed.groups()) if placed else None,
                               '+ USE POWER' in block or '+ USE GROUND' in block)
            if '+ DIRECTION INPUT' in block:
                self.inputs.add(name)
        self.nets = {}
        self.wiring = {}
        for block in re.split(r'\n\s*- ', self.section(text, 'NETS'))[1:]:
            name = self.name(block.split()[0])
            connections, _, wires = block.partition('+ ')
            self.nets[name] = [(self.name(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections)]
            if re.search(r'\b(ROUTED|FIXED|COVER)\b', wires):
                self.wiring[name] = self.wires(wires)
        self.special_layers = set(re.findall(r'(?:ROUTED|NEW|FIXED) (\w+) \d+', self.section(text, 'SPECIALNETS')))
        self.obstructions = [(layer, [self.point(x, y) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', rect)])
                             for layer, rect in re.findall(r'- LAYER (\S+)[^;]*?RECT ([^;]*);', self.section(text, 'BLOCKAGES'))]

    def wires(self, text):
        """Layers of a net's wiring, and the points of its wires and vias in um."""
        layers, points = set(), []
        for statement in re.split(r'\b(?:ROUTED|FIXED|COVER|NEW)\b', text)[1:]:
            words = statement.split()
            if not words:
                continue
            layers.add(words[0])
            statement = re.sub(r'RECT\s*\([^)]*\)', '', statement)
            x = y = None
            for first, second in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)', statement):
                x = x if first == '*' else int(first)
                y = y if second == '*' else int(second)
                points.append((x / self.units, y / self.units))
        return layers, points

    def point(self, x, y):
        return (int(x) / self.units, int(y) / self.units)

    @staticmethod
    def name(text):
        return text.replace('\\', '')

    @staticmethod
    def section(text, name):
        found = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
        return found.group(1) if found else ''


class Connections:
    """The driver and loads of each net, and the net of each pin."""

    def __init__(self, layout, lef):
        self.layout = layout
        self.driver_of = {}
        self.loads_of = defaultdict(list)
        self.net_of = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == 'PIN':
                    if pin in layout.inputs:
                        self.driver_of[net] = ('PIN', pin)
                    else:
                        self.loads_of[net].append(('PIN', pin))
                elif pin in lef.outputs[layout.components[inst][0]]:
                    self.driver_of[net] = (inst, pin)
                else:
                    self.loads_of[net].append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst][0] if inst != 'PIN' else ''

    def clock_of(self, inst):
        """The clock port behind a register's clock pin, through the tree and its gates."""
        seen = 0
        net = self.net_of.get((inst, 'CLK'))
        while net and seen < 64:
            driver = self.driver_of.get(net)
            if driver is None:
                return None
            if driver[0] == 'PIN':
                return driver[1]
            through = 'CLK' if 'gcp' in self.master(driver[0]) else 'A'
            net = self.net_of.get((driver[0], through))
            seen += 1
        return None

    def source_of(self, net):
        """The port or output behind buffers and inverters, and the inverters on the way."""
        inverted = 0
        for _ in range(64):
            driver = self.driver_of.get(net)
            if driver is None or driver[0] == 'PIN' or not BUFFER.match(self.master(driver[0])):
                return driver, inverted
            inverted += 'inv' in self.master(driver[0])
            net = self.net_of.get((driver[0], 'A'))
        return None, inverted

    # Repair may put buffers, delay cells or pairs of inverters into a chain
    def loads_through_buffers(self, net, depth=0):
        found = []
        for inst, pin in self.loads_of.get(net, []):
            master = self.master(inst)
            if BUFFER.match(master) and depth < 32:
                output = 'Y' if 'inv' in master else 'X'
                found += self.loads_through_buffers(self.net_of.get((inst, output)), depth + 1)
            else:
                found.append((inst, pin))
        return found


def scan_chains(layout, lef, miss, wiring=None):
    """Traces the nine chains from their inputs: {chain: registers in order}, and the scan flops."""
    wiring = wiring or Connections(layout, lef)
    net_of = wiring.net_of
    clock_of = wiring.clock_of
    loads_through_buffers = wiring.loads_through_buffers

    flops = {name for name, item in layout.components.items() if SCAN_FLOP.match(item[0])}
    follows = {}
    for inst in flops:
        net = net_of.get((inst, 'Q'))
        loads = loads_through_buffers(net)
        if len(loads) == 2 and all(load[0] in flops for load in loads):
            pins = sorted(pin for _, pin in loads)
            if pins == ['D', 'SCD'] and loads[0][0] == loads[1][0]:
                follows[inst] = loads[0][0]
        elif len(loads) == 1 and loads[0][1] == 'D' and loads[0][0] in flops:
            follows[inst] = loads[0][0]
    chained = set()
    orders = {}
    for chain in range(9):
        start = net_of.get(('PIN', f'scan_in[{chain}]'))
        clock = 'hclk' if chain == 8 else 'core_clk'
        order = []
        net = start
        while net:
            nexts = [inst for inst, pin in loads_through_buffers(net) if pin == 'SCD']
            if len(nexts) != 1:
                break
            inst = nexts[0]
            if inst in chained or inst in order:
                miss(f'chain {chain} loops at {inst}')
                break
            order.append(inst)
            net = net_of.get((inst, 'Q'))
        if not order:
            miss(f'chain {chain} is not stitched')
            continue
        chained.update(order)
        orders[chain] = order
        if ('PIN', f'scan_out[{chain}]') not in loads_through_buffers(net_of.get((order[-1], 'Q'))):
            miss(f'chain {chain} does not end on scan_out[{chain}]')
        if order[-1] in follows:
            miss(f'chain {chain} ends on {order[-1]}, which feeds a synchronizer or delay stage')
        for inst, after in zip(order, order[1:] + [None]):
            if inst in follows and follows[inst] != after:
                miss(f'chain {chain} parts {inst} from {follows[inst]}, the register it alone feeds')
        clocks = {clock_of(inst) for inst in order}
        if clocks != {clock}:
            miss(f'chain {chain} holds registers of {sorted(str(c) for c in clocks)}, not only {clock}')
    if flops - chained:
        miss(f'{len(flops - chained)} scan flops are on no chain, such as {sorted(flops - chained)[0]}')
    return orders, flops


def spare_cells(layout, lef, wiring, orders, miss, used=frozenset()):
    """Holds the spare clusters to their mix, ties, clocks, chains and spread.

    A spare that an ECO has used is judged by its new connections: it drives
    logic, every input is connected, and a flop keeps its clock, scan enable
    and place in its chain. Every other spare must still be tied and unloaded.
    """
    clusters = defaultdict(dict)
    for name in sorted(used - set(layout.components)):
        miss(f'used spare {name} is not in the layout')
    for name, (master, status, place, orient) in layout.components.items():
        if not name.startswith('spare_'):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in SPARE_KINDS:
            miss(f'{name} is not named spare_CLUSTER_KIND_N with a known kind')
            continue
        cluster, kind, _ = match.groups()
        if not re.match(SPARE_KINDS[kind], master):
            miss(f'{name} is a {master}, not a spare {kind}')
        if place is None:
            miss(f'{name} is not placed')
            continue
        w, h = lef.size[master]
        clusters[int(cluster)][name] = (kind, master, (place[0] + w / 2, place[1] + h / 2))

    placed = [name for name, item in layout.components.items()
              if not item[0].startswith(('sg13g2_fill', 'sg13g2_decap', 'RM_'))]
    count = sum(len(cells) for cells in clusters.values())
    share = count / len(placed) if placed else 0.0
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        miss(f'{count} spare cells are {share:.2%} of {len(placed)} cells, not {SPARE_SHARE[0]:.1%} to {SPARE_SHARE[1]:.1%}')

    chain_of = {inst: chain for chain, order in orders.items() for inst in order}
    centres = {}
    summary = []
    flop_clocks = defaultdict(int)
    for cluster, cells in sorted(clusters.items()):
        kinds = {kind for kind, _, _ in cells.values()}
        for kind in SPARE_KINDS:
            if kind not in kinds:
                miss(f'spare cluster {cluster} has no {kind}')
        x = sum(point[0] for _, _, point in cells.values()) / len(cells)
        y = sum(point[1] for _, _, point in cells.values()) / len(cells)
        centres[cluster] = (x, y)
        for name, (kind, master, point) in cells.items():
            if ((point[0] - x) ** 2 + (point[1] - y) ** 2) ** 0.5 > SPARE_SPAN_UM:
                miss(f'{name} lies over {SPARE_SPAN_UM:g} um from the centre of spare cluster {cluster}')

        def tie_of(name, pin):
            driver = wiring.driver_of.get(wiring.net_of.get((name, pin)))
            if driver and driver[0] in cells and cells[driver[0]][0] in ('tielow', 'tiehigh'):
                return cells[driver[0]][0]
            return None

        flops = []
        for name, (kind, master, point) in sorted(cells.items()):
            if name in used:
                for pin in sorted(lef.inputs[master]):
                    if wiring.net_of.get((name, pin)) is None:
                        miss(f'used spare {name}/{pin} is not connected')
                output = 'Q' if kind == 'flop' else sorted(lef.outputs[master])[0]
                logic = [(inst, pin) for inst, pin in wiring.loads_through_buffers(wiring.net_of.get((name, output)))
                         if pin != 'SCD' and not (inst == 'PIN' and pin.startswith('scan_out'))]
                if not logic:
                    miss(f'used spare {name}/{output} drives no logic')
                if kind == 'flop':
                    if tie_of(name, 'D'):
                        miss(f'used spare {name}/D is still tied')
                    clock = wiring.clock_of(name)
                    if clock not in ('core_clk', 'hclk'):
                        miss(f'used spare {name} is clocked from {clock}, not core_clk or hclk')
                    source, inverted = wiring.source_of(wiring.net_of.get((name, 'SCE')))
                    if source != ('PIN', 'scan_en') or inverted % 2:
                        miss(f'used spare {name}/SCE is not scan_en')
                    if name not in chain_of:
                        miss(f'used spare {name} is on no chain')
                    flop_clocks[clock] += 1
                    flops.append([name, clock, chain_of.get(name)])
                continue
            if kind in SPARE_GATES:
                for pin in sorted(lef.inputs[master]):
                    if not tie_of(name, pin):
                        miss(f'{name}/{pin} is not tied in its cluster')
                for pin in lef.outputs[master]:
                    if wiring.loads_of.get(wiring.net_of.get((name, pin))):
                        miss(f'{name}/{pin} drives a load')
            elif kind in ('tielow', 'tiehigh'):
                for pin in lef.outputs[master]:
                    loads = wiring.loads_of.get(wiring.net_of.get((name, pin)), [])
                    if len(loads) > TIE_FANOUT:
                        miss(f'{name} drives {len(loads)} pins, over {TIE_FANOUT}')
                    strangers = [inst for inst, _ in loads if inst not in cells]
                    if strangers:
                        miss(f'{name} drives {strangers[0]}, outside its cluster')
            elif kind == 'flop':
                if tie_of(name, 'D') != 'tielow':
                    miss(f'{name}/D is not tied low in its cluster')
                if tie_of(name, 'RESET_B') != 'tiehigh':
                    miss(f'{name}/RESET_B is not tied high in its cluster')
                clock = wiring.clock_of(name)
                if clock not in ('core_clk', 'hclk'):
                    miss(f'{name} is clocked from {clock}, not core_clk or hclk')
                source, inverted = wiring.source_of(wiring.net_of.get((name, 'SCE')))
                if source != ('PIN', 'scan_en') or inverted % 2:
                    miss(f'{name}/SCE is not scan_en')
                if name not in chain_of:
                    miss(f'{name} is on no chain')
                for inst, pin in wiring.loads_through_buffers(wiring.net_of.get((name, 'Q'))):
                    if pin != 'SCD' and not (inst == 'PIN' and pin.startswith('scan_out')):
                        miss(f'{name}/Q drives {inst}/{pin}, not only the chain')
                flop_clocks[clock] += 1
                flops.append([name, clock, chain_of.get(name)])
        summary.append({'cluster': cluster, 'x_um': round(x, 1), 'y_um': round(y, 1), 'cells': len(cells), 'flops': flops})

    # Every logic cell and every place on the rows has a cluster within reach
    farthest = row_farthest = 0.0
    if centres:
        points = list(centres.values())
        for name in placed:
            master, status, place, orient = layout.components[name]
            if place is None or name.startswith('spare_'):
                continue
            nearest = min((place[0] - x) ** 2 + (place[1] - y) ** 2 for x, y in points)
            farthest = max(farthest, nearest)
        farthest **= 0.5
        if farthest > SPARE_REACH_UM:
            miss(f'a cell lies {farthest:.0f} um from the nearest spare cluster, over {SPARE_REACH_UM:g} um')
        worst = None
        for (x0, y0), sites, step in layout.rows:
            length = sites * step
            for index in range(int(length // SPARE_ROW_STEP_UM) + 2):
                place = (x0 + min(index * SPARE_ROW_STEP_UM, length), y0 + ROW_HEIGHT_UM / 2)
                nearest = min((place[0] - x) ** 2 + (place[1] - y) ** 2 for x, y in points)
                if nearest > row_farthest:
                    row_farthest, worst = nearest, place
        row_farthest **= 0.5
        if row_farthest > SPARE_REACH_UM:
            miss(f'the rows at ({worst[0]:.0f}, {worst[1]:.0f}) um lie {row_farthest:.0f} um from the nearest '
                 f'spare cluster, over {SPARE_REACH_UM:g} um')
    else:
        miss('no spare cell')

    figures = {'spare_cells': count, 'spare_share': round(share, 4), 'spare_clusters': len(clusters),
               'spare_reach_um': round(farthest, 1), 'spare_row_reach_um': round(row_farthest, 1)}
    for clock, flops in sorted(flop_clocks.items(), key=lambda item: str(item[0])):
        figures[f'spare_flops_{clock}'] = flops
    return figures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('--outline', required=True)
    parser.add_argument('--settings', action='append', required=True, help='flow settings, later files over earlier')
    parser.add_argument('--limits', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--routed', action='store_true', help='also hold the wiring and fill to the targets')
    parser.add_argument('--json', help='write the figures here')
    parser.add_argument('--used-spares', help='spare cells that an ECO has used, one a line (first word)')
    args = parser.parse_args()

    misses = []
    miss = misses.append
    layout = Def(args.def_file)
    lef = Lef(args.lef)
    outline = json.load(open(args.outline))
    settings_text = '\n'.join(open(path).read() for path in args.settings)

    def setting(name, default=None):
        found = re.findall(rf'^set {name} (.*)$', settings_text, re.M)
        if not found and default is None:
            sys.exit(f'{" ".join(args.settings)}: no setting {name}')
        return found[-1].strip() if found else default

    limits = tomllib.load(open(args.limits, 'rb'))
    width, height = outline['width_um'], outline['height_um']
    (notch_x1, notch_y1), (notch_x2, notch_y2) = outline['notch']
    close = lambda a, b: abs(a - b) < 0.01

    # Outline: an L with the notch at the northwest, W/3 x 2H/5 or of a fixed
    # size reaching the top edge
    xs = sorted({x for x, _ in layout.die})
    ys = sorted({y for _, y in layout.die})
    if len(layout.die) != 6 or xs != [0, notch_x2, width] or ys != [0, notch_y1, height]:
        miss(f'die is not the planned L: {layout.die}')
    if float(setting('notch_fixed', '0')):
        if not close(notch_x1, 0) or not close(notch_y2, height):
            miss(f'notch ({notch_x1:g}, {notch_y1:g}) to ({notch_x2:g}, {notch_y2:g}) is not at the die\'s northwest corner')
    elif not close(notch_x2, width / 3) or abs(notch_y2 - notch_y1 - 2 * height / 5) > 3.78:
        miss(f'notch {notch_x2:g} x {notch_y2 - notch_y1:g} um is not W/3 x 2H/5 of {width:g} x {height:g}')
    if not close(notch_x2 - notch_x1, float(setting('notch_width'))) \
            or not close(notch_y2 - notch_y1, float(setting('notch_height'))):
        miss(f'notch {notch_x2 - notch_x1:g} x {notch_y2 - notch_y1:g} um is not the frozen '
             f'{setting("notch_width")} x {setting("notch_height")} um')

    # Utilization over the L
    cells = macros = 0.0
    for name, (master, status, place, orient) in layout.components.items():
        w, h = lef.size[master]
        if master.startswith('RM_'):
            macros += w * h
        elif not master.startswith(('sg13g2_fill', 'sg13g2_decap')):
            cells += w * h
    # Starting utilization is the synthesized cells with their scan twins and
    # the SRAMs; the tree, buffering and repair come on top of it.
    core = outline['core_area_um2']
    starting = outline['starting_utilization']
    placed = (cells + macros) / core
    ceiling = float(setting('utilization_ceiling'))
    if starting > ceiling:
        miss(f'starting utilization {starting:.1%} over the L, above {ceiling:.0%}')
    if not close(width, float(setting('die_width'))) or not close(height, float(setting('die_height'))):
        miss(f'die {width:g} x {height:g} um is not the pinned outline')
    for goal in limits.get('goal', []):
        if goal.get('figure') == 'die_area_um2' and 'max' in goal and width * height > goal['max']:
            miss(f'die area {width * height:.0f} um2 is above the limit of {goal["max"]:g} um2')

    def in_notch(x, y):
        return x < notch_x2 and y > notch_y1

    # Notch: no rows, no cells, blocked on every layer
    for (x, y), count, step in layout.rows:
        if in_notch(x + 0.001, y + 0.001) or in_notch(x + count * step - 0.001, y + 0.001):
            miss(f'row at ({x:g}, {y:g}) reaches into the notch')
    for name, (master, status, place, orient) in layout.components.items():
        if place and in_notch(place[0] + 0.001, place[1] + lef.size[master][1] - 0.001):
            miss(f'{name} lies in the notch')
    blocked = {layer for layer, points in layout.obstructions
               if points[0][0] <= notch_x1 + 0.001 and points[1][0] >= notch_x2 - 1
               and points[0][1] <= notch_y1 + 1 and points[1][1] >= notch_y2 - 0.001}
    for layer in setting('all_layers').strip('{}').split():
        if layer not in blocked:
            miss(f'the notch is open on {layer}')

    # SRAMs: slots, orientation, keep-out, no signal over them on Metal5
    srams = sorted((name for name, item in layout.components.items() if item[0].startswith('RM_')),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)])
    if len(srams) != 4:
        miss(f'{len(srams)} SRAMs, not 4')
    halo = float(setting('macro_halo'))
    boxes = {}
    for index, name in enumerate(srams):
        master, status, (x, y), orient = layout.components[name]
        w, h = lef.size[master]
        boxes[name] = (x, y, x + w, y + h)
        if status not in ('FIXED', 'FIRM'):
            miss(f'{name} is {status}, not fixed')
        if orient not in ('FS', 'S'):
            miss(f'{name} faces {orient}: its pins point away from its window')
        pin_y = max(rect[3] for rect in lef.signal_pins[master])
        if pin_y > 1.0:
            miss(f'{master} has signal pins off its bottom edge')
        west = x + w / 2 < width / 2
        if west != (index < 2):
            miss(f'window {index} ({name}) is not in the {"west" if index < 2 else "east"} pair')
        if y > outline['core'][0][1] + 0.01:
            miss(f'{name} does not stand on the south edge of the core')
        if not any(layer == 'Metal5' and close(points[0][0], x) and close(points[1][0], x + w)
                   and close(points[0][1], y) and close(points[1][1], y + h) for layer, points in layout.obstructions):
            miss(f'{name} has no Metal5 obstruction over it')
    for name, (master, status, place, orient) in layout.components.items():
        if not place or master.startswith('RM_'):
            continue
        w, h = lef.size[master]
        for sram, (x1, y1, x2, y2) in boxes.items():
            if place[0] < x2 + halo - 0.01 and place[0] + w > x1 - halo + 0.01 and place[1] < y2 + halo - 0.01 and place[1] + h > y1 - halo + 0.01:
                miss(f'{name} lies in the keep-out of {sram}')
                break

    # Pin sides
    def side(point):
        x, y = point
        if close(y, 0) or y < 1.0:
            return 'south'
        if x > width - 1.0:
            return 'east'
        if abs(x - notch_x2) < 1.0 and y > notch_y1:
            return 'notch east'
        if abs(y - notch_y1) < 1.0 and x < notch_x2:
            return 'notch south'
        return 'inside'
    wanted = [(r'^(in_|core_clk$|core_rst_n$)', 'notch east'), (r'^te_', 'notch south'),
              (r'^vid_', 'east'), (r'^(h|scan_)', 'south')]
    for name, (layer, place, supply) in layout.pins.items():
        if supply:
            if layer != limits['routing']['top_supply_layer']:
                miss(f'supply pin {name} is on {layer}')
            continue
        if place is None:
            miss(f'pin {name} is not placed')
            continue
        edge = next(edge for pattern, edge in wanted if re.match(pattern, name))
        if side(place) != edge:
            miss(f'pin {name} is on the {side(place)} side, not the {edge}')

    # Layers
    layer_order = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
    top = limits['routing']['top_layer']
    low, high = setting('signal_layers').split('-')
    if layer_order.index(high) > layer_order.index(top):
        miss(f'signals may reach {high}, above {top}')
    if any(layer_order.index(layer) > layer_order.index(limits['routing']['top_supply_layer'])
           for layer in layout.special_layers if layer in layer_order):
        miss(f'the grid uses {sorted(layout.special_layers)}, above {limits["routing"]["top_supply_layer"]}')
    for name, (layer, place, supply) in layout.pins.items():
        if layer and layer_order.index(layer) > layer_order.index(top):
            miss(f'pin {name} is on {layer}, above {top}')

    # Wiring: signal nets on Metal1 to the top layer, none over the notch;
    # decap and plain fill in the rows
    wired_layers = set()
    if args.routed:
        if not layout.wiring:
            miss('no net is routed')
        allowed = layer_order[:layer_order.index(top) + 1]
        over_notch = []
        for net, (layers, points) in layout.wiring.items():
            wired_layers |= layers
            above = sorted(layer for layer in layers if layer in layer_order and layer not in allowed)
            if above:
                miss(f'net {net} is routed on {", ".join(above)}, above {top}')
            if any(in_notch(x, y) for x, y in points):
                over_notch.append(net)
        if over_notch:
            miss(f'{len(over_notch)} nets are routed over the notch, such as {over_notch[0]}')
        masters = [item[0] for item in layout.components.values()]
        if not any(master.startswith('sg13g2_decap') for master in masters):
            miss('no decap cell is placed')
        if not any(master.startswith('sg13g2_fill') for master in masters):
            miss('no fill cell is placed')

    # Scan chains and spare cells
    wiring = Connections(layout, lef)
    orders, flops = scan_chains(layout, lef, miss, wiring)
    chain_count = len(orders)
    used = frozenset()
    if args.used_spares:
        used = frozenset(line.split()[0] for line in open(args.used_spares) if line.strip())
        if not used:
            miss(f'{args.used_spares} lists no spare cell')
    spare_figures, spare_clusters = spare_cells(layout, lef, wiring, orders, miss, used)
    if args.used_spares:
        spare_figures['spare_cells_used'] = len(used)

    figures = {'die_area_um2': round(width * height), 'starting_utilization': starting, 'placed_utilization': round(placed, 4),
               'l_core_um2': core, 'cell_area_um2': round(cells, 1), 'scan_flops': len(flops), 'chains': chain_count,
               **spare_figures}
    if args.routed:
        figures['signal_layers'] = sorted(wired_layers, key=lambda layer: layer_order.index(layer) if layer in layer_order else -1)
    if args.json:
        json.dump({**figures, 'spares': spare_clusters}, open(args.json, 'w'), indent=1)
    print(' '.join(f'{key}={value}' for key, value in figures.items()))
    for text in misses:
        print(f'MISS {text}')
    print(f'floorplan check: {len(misses)} misses')
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
