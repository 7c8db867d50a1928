#!/usr/bin/env python3
"""Antenna markers of the kit's stricter antenna deck, counted by rule and judged by their ratio."""

import argparse
import json
import os
import re
import sys

import klayout.rdb as rdb

# Edits that make the stricter copy: no net counts as protected, and a
# layer's ratio is dropped only once a diode joins the net on that layer
STRICT_EDITS = (
    "put('has_diode', 0)",
    '{ "d" => diode, var =>',
    'area(d) > 0.16 ? 0 : area(',
)


def read_deck(path):
    """Ratio property of each cumulative step, and every category name that the deck writes."""
    if not os.path.isfile(path):
        sys.exit(f'no deck {path}')
    with open(path) as deck:
        text = deck.read()
    for edit in STRICT_EDITS:
        if edit not in text:
            sys.exit(f'{path} lacks the strict edit "{edit}"')

    steps = {}
    for kind, name, prop in re.findall(r'(met|via)_name: \'(\w+)\',\s*ratio: "(\w+)"', text):
        steps[name] = (kind, prop)
    if not any(kind == 'met' for kind, _ in steps.values()) or not any(kind == 'via' for kind, _ in steps.values()):
        sys.exit(f'{path}: no metal or via steps found')

    categories = set()
    for name in re.findall(r'\.output\(\s*["\']([^"\']+)["\']', text):
        if '#{met_name}' in name:
            categories.update(name.replace('#{met_name}', step) for step, (kind, _) in steps.items() if kind == 'met')
        elif '#{via_name}' in name:
            categories.update(name.replace('#{via_name}', step) for step, (kind, _) in steps.items() if kind == 'via')
        elif '#{' not in name:
            categories.add(name)
    if not categories:
        sys.exit(f'{path}: no rule outputs found')
    return steps, categories


def ratio_of(database, item, prop):
    for value in item.each_value():
        if value.tag_id and database.tag_name(value.tag_id) == prop:
            if not value.is_float():
                return None
            return value.float()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('report', help='the .lyrdb that the deck wrote')
    parser.add_argument('--deck', required=True, help='the stricter copy of the deck that wrote it')
    parser.add_argument('--top', help='the top cell the report must name')
    parser.add_argument('--stand', action='append', default=[], metavar='RULE=RATIO',
                        help='markers of this rule up to this ratio may stand')
    parser.add_argument('--json')
    args = parser.parse_args()

    stand = {}
    for entry in args.stand:
        rule, _, ratio = entry.partition('=')
        try:
            stand[rule] = float(ratio)
        except ValueError:
            sys.exit(f'--stand {entry}: not RULE=RATIO')

    steps, expected = read_deck(args.deck)

    if not os.path.isfile(args.report):
        sys.exit(f'no report {args.report}')
    database = rdb.ReportDatabase('')
    try:
        database.load(args.report)
    except RuntimeError as error:
        sys.exit(f'{args.report}: unreadable ({error})')
    if args.top and database.top_cell_name != args.top:
        sys.exit(f'{args.report}: top cell {database.top_cell_name!r}, expected {args.top!r}')

    categories = {category.name(): category for category in database.each_category()}
    missing = sorted(expected - set(categories))
    if missing:
        sys.exit(f'{args.report}: no category for {", ".join(missing)}; the run did not end')

    rules = []
    failing_gates = set()
    for name in sorted(categories):
        category = categories[name]
        family, _, step = name.partition('_')
        limit = re.search(r'[=:] ([0-9]+(?:\.[0-9]+)?)\.?\s*$', category.description or '')
        prop = steps[step][1] if step in steps else None
        entry = {'rule': name, 'markers': category.num_items(), 'standing': 0, 'failing': 0, 'max_ratio': None,
                 'limit': float(limit.group(1)) if limit else None}
        for item in database.each_item_per_category(category.rdb_id()):
            ratio = ratio_of(database, item, prop) if prop else None
            if prop and ratio is None:
                sys.exit(f'{args.report}: a marker of {name} has no {prop} value')
            if ratio is not None:
                entry['max_ratio'] = ratio if entry['max_ratio'] is None else max(entry['max_ratio'], ratio)
            if ratio is not None and family in stand and ratio <= stand[family]:
                entry['standing'] += 1
            else:
                entry['failing'] += 1
                shape = next((str(value) for value in item.each_value() if not value.tag_id), name)
                failing_gates.add(shape)
        rules.append(entry)

    print(f'{"rule":<18} {"markers":>8} {"stand":>6} {"fail":>6} {"max ratio":>10} {"limit":>8}')
    for entry in rules:
        if entry['markers'] == 0:
            continue
        ratio = f'{entry["max_ratio"]:.1f}' if entry['max_ratio'] is not None else '-'
        limit = f'{entry["limit"]:g}' if entry['limit'] is not None else '-'
        print(f'{entry["rule"]:<18} {entry["markers"]:>8} {entry["standing"]:>6} {entry["failing"]:>6} {ratio:>10} {limit:>8}')
    markers = sum(entry['markers'] for entry in rules)
    failing = sum(entry['failing'] for entry in rules)
    allowed = ', '.join(f'{rule} up to {ratio:g}' for rule, ratio in sorted(stand.items())) or 'none'
    print(f'{len(rules)} rules, {markers} markers, {failing} failing on {len(failing_gates)} gates (may stand: {allowed})')

    if args.json:
        with open(args.json, 'w') as out:
            json.dump({'report': args.report, 'stand': stand, 'markers': markers, 'failing': failing,
                       'failing_gates': len(failing_gates), 'rules': rules}, out, indent=1)
            out.write('\n')
    return 1 if failing else 0


if __name__ == '__main__':
    sys.exit(main())
