"""Sections, nets, wires and fill of a routed DEF, for the ECO's scripts."""

import re
import sys

import klayout.db as db

FROZEN = ('Via3', 'Metal4', 'Via4', 'Metal5', 'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2')


class Tech:
    """Layer order, default widths and via shapes of the technology LEF, in DEF units."""

    def __init__(self, lef, units):
        with open(lef) as handle:
            text = handle.read()
        self.layers = []
        self.width = {}
        for name, body in re.findall(r'^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$', text, re.M | re.S):
            kind = re.search(r'^\s*TYPE\s+(\S+)\s*;', body, re.M)
            if not kind or kind[1] not in ('ROUTING', 'CUT'):
                continue
            self.layers.append(name)
            if kind[1] == 'ROUTING':
                width = re.search(r'^\s*WIDTH\s+([\d.]+)\s*;', body, re.M)
                self.width[name] = round(float(width[1]) * units)
        self.vias = {}
        for name, body in re.findall(r'^(?:VIA|Via)\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
            shapes = []
            for layer, rects in re.findall(r'LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)', body):
                for rect in re.findall(r'RECT\s+([-\d.\s]+);', rects):
                    x0, y0, x1, y1 = (round(float(value) * units) for value in rect.split())
                    shapes.append((layer, x0, y0, x1, y1))
            self.vias[name] = shapes

    def via_layers(self, name):
        """Metal layers of a via, bottom first."""
        metals = [layer for layer in self.layers if layer in self.width]
        used = {shape[0] for shape in self.vias[name]}
        return [layer for layer in metals if layer in used]


def units(text):
    """Database units per micron of the DEF."""
    match = re.search(r'^UNITS DISTANCE MICRONS (\d+)\s*;', text, re.M)
    if not match:
        sys.exit('DEF: no UNITS line')
    return int(match[1])


def sections(text):
    """Character spans of the DEF's sections: {name: (start, end)}, the END line included."""
    found = {}
    for match in re.finditer(r'^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|FILLS|SPECIALNETS|NETS)\s+\d+\s*;\s*$', text, re.M):
        end = re.compile(rf'^END {match[1]}\s*$', re.M).search(text, match.end())
        if not end:
            sys.exit(f'DEF: section {match[1]} has no end')
        found[match[1]] = (match.start(), end.end())
    return found


def entries(text, span):
    """Entries of a NETS, SPECIALNETS or COMPONENTS section: {name: text}, in order."""
    body = text[span[0]:span[1]]
    body = body[body.index('\n') + 1:body.rindex('\nEND ') + 1]
    found = {}
    for chunk in re.split(r'(?m)^(?=    - )', body):
        if chunk.strip():
            found[chunk.split(None, 2)[1]] = chunk
    return found


def header(entry):
    """An entry's part ahead of its wiring, without the closing semicolon."""
    return re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b', entry)[0].rstrip().removesuffix(';')


def statements(entry):
    """Routing statements of a regular net, each as its list of words."""
    match = re.search(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*)', entry, re.S)
    if not match:
        return []
    routing = re.split(r'\+ (?!ROUTED|FIXED|COVER|NOSHIELD)', match[1])[0].replace(';', ' ')
    parts = re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b', routing)
    return [part.split() for part in parts if part.strip()]


def nondefault_widths(text, span):
    """Widths of each non-default rule: {rule: {layer: width}}."""
    if span is None:
        return {}
    body = text[span[0]:span[1]]
    rules = {}
    for rule, rule_body in re.findall(r'^\s*-\s+(\S+)(.*?);\s*$', body, re.M | re.S):
        rules[rule] = {layer: int(width) for layer, width in re.findall(r'\+ LAYER\s+(\S+)\s+WIDTH\s+(\d+)', rule_body)}
    return rules


def wire_shapes(entry, tech, rules=None):
    """Shapes of a regular net's wiring: [(layer, x0, y0, x1, y1)]."""
    rule = re.search(r'\+ NONDEFAULTRULE\s+(\S+)', header(entry))
    widths = dict(tech.width)
    if rule and rules:
        widths.update(rules.get(rule[1], {}))
    shapes = []
    for words in statements(entry):
        layer = words[0]
        width = widths[layer]
        point = None
        at = 1
        while at < len(words):
            word = words[at]
            if word in ('TAPER', 'TAPERRULE', 'STYLE', 'MASK'):
                if word == 'TAPER':
                    width = tech.width[layer]
                at += 1 if word == 'TAPER' else 2
                continue
            if word == '(':
                close = words.index(')', at)
                values = words[at + 1:close]
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    (x0, y0, e0), (x1, y1) = point, (x, y)
                    if x0 != x1 and y0 != y1:
                        sys.exit(f'DEF: diagonal wire in {entry.split()[1]}')
                    half = width // 2
                    if x0 == x1:
                        low, high = sorted(((y0, e0), (y1, extension)))
                        shapes.append((layer, x0 - half, low[0] - low[1], x0 + half, high[0] + high[1]))
                    else:
                        low, high = sorted(((x0, e0), (x1, extension)))
                        shapes.append((layer, low[0] - low[1], y0 - half, high[0] + high[1], y0 + half))
                point = (x, y, extension)
                at = close + 1
            elif word == 'RECT':
                close = words.index(')', at)
                dx0, dy0, dx1, dy1 = (int(value) for value in words[at + 2:close])
                shapes.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                at = close + 1
            elif word == 'VIRTUAL':
                close = words.index(')', at)
                point = None
                at = close + 1
            elif word in tech.vias:
                for via_layer, x0, y0, x1, y1 in tech.vias[word]:
                    shapes.append((via_layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                metals = tech.via_layers(word)
                layer = metals[1] if layer == metals[0] else metals[0]
                width = widths[layer]
                point = (point[0], point[1], width // 2)
                at += 1
            else:
                sys.exit(f'DEF: unknown word {word} in the wiring of {entry.split()[1]}')
    return shapes


def region(shapes, layer):
    found = db.Region()
    for name, x0, y0, x1, y1 in shapes:
        if name == layer:
            found.insert(db.Box(x0, y0, x1, y1))
    found.merge()
    return found


def wire_vias(entry, tech):
    """Vias of a regular net's wiring: [(cut layer, x, y)]."""
    found = []
    for words in statements(entry):
        point = None
        at = 1
        while at < len(words):
            word = words[at]
            if word == '(':
                close = words.index(')', at)
                values = words[at + 1:close]
                point = (point[0] if values[0] == '*' else int(values[0]), point[1] if values[1] == '*' else int(values[1]))
                at = close + 1
            elif word in ('RECT', 'VIRTUAL'):
                at = words.index(')', at) + 1
            else:
                if word in tech.vias:
                    cut = [shape[0] for shape in tech.vias[word] if shape[0] not in tech.width][0]
                    found.append((cut, *point))
                at += 1
    return found


def fills(text, span):
    """Fill lines of the DEF: [(line, layer, (x0, y0, x1, y1))]."""
    if span is None:
        return []
    found = []
    for line in text[span[0]:span[1]].splitlines()[1:-1]:
        match = re.match(r'\s*- LAYER (\S+)(?: \+ MASK \d+)?(?: \+ OPC)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', line)
        if not match:
            sys.exit(f'DEF: fill line not understood: {line}')
        found.append((line, match[1], tuple(int(value) for value in match.groups()[1:])))
    return found


def changed_nets(path):
    """The ECO's changed nets and the kind of each: {name: kind}."""
    kinds = ('signal', 'spared', 'clock')
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#')[0].split()
            if not words:
                continue
            kind = words[1] if len(words) > 1 else 'signal'
            if kind not in kinds or len(words) > 2:
                sys.exit(f'{path}:{number}: expected a net name and one of {", ".join(kinds)}')
            found[words[0]] = kind
    if not found:
        sys.exit(f'{path}: no net')
    return found
