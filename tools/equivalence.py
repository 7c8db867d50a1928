#!/usr/bin/env python3
"""Proves the placed netlist equal to the RTL with eqcheck, through the synthesized netlist.

    [TOP=castlegar_dfe_lr DEFINES=CASTLEGAR_LONG_REACH] equivalence.py [--pairs FILE] NETLIST SYNTH_NETLIST WORK_DIR ECHO_TAPS STAGES FILE..

The RTL is proved against the synthesized netlist with the synthesis stages as
hints, and the synthesized netlist against the placed one with registers
paired by name. The hints alone lose their match where the placement repair
swaps the inputs of a gate, and a one-step proof of release 1.1 then searched
for about an hour.

gatesyn writes the reference from the RTL without scan_out, which the RTL
ties low and the layout drives from the chains. Both netlists are copied with
scan_out made an inner wire, and scan_en is held low, so the chains are out
of the comparison. After a metal-only ECO, --pairs names the register of the
synthesized netlist that each used spare flop has become (spare and register
on a line), and the flop takes that register's name for the paired step.
eqcheck refuses paths through symbolic links and inputs in
its working folder, so each step runs in a real folder with its inputs one
level below.
"""

import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ['FLOW_HOME'], 'platforms/ihp-sg13g2')
SRAM_VIEWS = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_sram')
TOP = os.environ.get('TOP') or 'castlegar_dfe'
DEFINES = os.environ.get('DEFINES', '').split()
SRAM = 'RM_IHPSG13_1P_1024x16_c2_bm_bist' if 'CASTLEGAR_LONG_REACH' in DEFINES else 'RM_IHPSG13_1P_512x16_c2_bm_bist'
LIBRARIES = [os.path.join(PLATFORM, 'lib/sg13g2_stdcell_slow_1p08V_125C.lib'),
             os.path.join(SRAM_VIEWS, f'lib/{SRAM}_slow_1p08V_125C.lib')]

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\n', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
SPARE_PREFIX = 'spare_'
SCAN_DATA_PIN = 'SCD'
SCAN_FLOP = 'sg13g2_sdf'
PATH_CELLS = ('sg13g2_buf_', 'sg13g2_inv_')
OUTPUT_OF = {'sg13g2_buf': 'X', 'sg13g2_inv': 'Y'}


def without_scan_out(text, source):
    text = re.sub(rf'(module\s+{TOP}\s*\()([^;]*)\);',
                  lambda m: m.group(1) + ', '.join(p.strip() for p in m.group(2).split(',') if p.strip() != 'scan_out') + ');',
                  text, count=1, flags=re.S)
    text, count = re.subn(r'^(\s*)output(\s+\[8:0\]\s+scan_out\s*;)', r'\1wire\2', text, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no scan_out port to take off')
    return text


def net_text(net):
    return net + ' ' if net.startswith('\\') else net


def without_spares(text, source):
    """Takes out the spare cells that no ECO has used, and joins the chains around their flops.

    A spare is unused when its outputs reach nothing but other unused spares
    and the scan path (scan data pins, and the buffers to scan_out), which
    scan_en held low keeps out of every compare point. A spare that drives
    anything else stays in and is compared as logic, so a used spare flop
    fails the layout step as a register with no partner.
    """
    instances = {m.group(2): (m.group(1), dict((k, v.strip()) for k, v in CONNECTION.findall(m.group(3))), m.start(), m.end())
                 for m in INSTANCE.finditer(text)}
    sinks, drivers = {}, {}
    for name, (cell, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell)
            else:
                sinks.setdefault(net, []).append((name, cell, pin))

    # scan data is out of the comparison only where the enable is scan_en
    # through buffers and pairs of inverters
    def shifts_on_scan_en(name):
        net, inverted = instances[name][1]['SCE'], False
        while net in drivers and drivers[net][1].startswith(PATH_CELLS):
            driver, cell = drivers[net]
            inverted ^= cell.startswith('sg13g2_inv_')
            net = instances[driver][1]['A']
        return net == 'scan_en' and not inverted

    def scan_data(user, cell, pin):
        return cell.startswith(SCAN_FLOP) and pin == SCAN_DATA_PIN and shifts_on_scan_en(user)

    ports = set(re.findall(r'^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;', text, re.M))

    # nets that reach nothing but the scan path
    scan_path = {}

    def on_scan_path(net):
        if net not in scan_path:
            scan_path[net] = False
            users = sinks.get(net, [])
            if net.startswith('scan_out['):
                scan_path[net] = not users
            else:
                scan_path[net] = bool(users) and all(
                    scan_data(user, cell, pin)
                    or (cell.startswith(PATH_CELLS) and not user.startswith(SPARE_PREFIX)
                        and on_scan_path(instances[user][1][OUTPUT_OF[cell.rsplit('_', 1)[0]]]))
                    for user, cell, pin in users)
        return scan_path[net]

    unused = {name for name in instances if name.startswith(SPARE_PREFIX)}
    changed = True
    while changed:
        changed = False
        for name in sorted(unused):
            for pin, net in instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                users = [user for user in sinks.get(net, []) if user[0] not in unused]
                scan_only = all(
                    scan_data(user, cell, pin_)
                    or (cell.startswith(PATH_CELLS) and on_scan_path(instances[user][1][OUTPUT_OF[cell.rsplit('_', 1)[0]]]))
                    for user, cell, pin_ in users)
                if net.split('[')[0] in ports or not scan_only:
                    unused.discard(name)
                    changed = True
                    break

    # each removed flop hands its scan data on to what it fed
    passed = {}
    for name in unused:
        cell, pins, _, _ = instances[name]
        if cell.startswith(SCAN_FLOP):
            passed[pins['Q']] = pins[SCAN_DATA_PIN]

    def chain_source(net):
        seen = set()
        while net in passed:
            if net in seen:
                sys.exit(f'{source}: spare flops form a ring at {net}')
            seen.add(net)
            net = passed[net]
        return net

    edits = {}
    for net in passed:
        for user, cell, pin in sinks.get(net, []):
            if user not in unused:
                edits.setdefault(user, {})[pin] = chain_source(net)

    pieces, last = [], 0
    for name in sorted(unused | set(edits), key=lambda n: instances[n][2]):
        _, _, start, end = instances[name]
        pieces.append(text[last:start])
        if name not in unused:
            block = text[start:end]
            for pin, net in edits[name].items():
                block, count = re.subn(r'\.' + pin + r'\([^()]*\)', lambda m: f'.{pin}({net_text(net)})', block)
                if count != 1:
                    sys.exit(f'{source}: {name} has no single pin {pin}')
            pieces.append(block)
        last = end
    pieces.append(text[last:])

    spares = sum(1 for name in instances if name.startswith(SPARE_PREFIX))
    flops = sum(1 for name in unused if instances[name][0].startswith(SCAN_FLOP))
    print(f'{source}: {len(unused)} of {spares} spare cells unused and taken out, {flops} of them flops')
    return ''.join(pieces)


def plain(name):
    return name[1:] if name.startswith('\\') else name


def with_pairs(layout_text, synth_text, pairs_file):
    """Renames each used spare flop to the synthesized register it became."""
    registers = [plain(m.group(2)) for m in INSTANCE.finditer(synth_text) if re.match(r'sg13g2_s?df', m.group(1))]
    layout_names = {plain(m.group(2)) for m in INSTANCE.finditer(layout_text)}
    pairs = [line.split() for line in open(pairs_file) if line.strip()]
    if not pairs:
        sys.exit(f'{pairs_file}: no pair')
    for column, what in ((0, 'spare'), (1, 'register')):
        names = [pair[column] for pair in pairs if len(pair) == 2]
        if len(set(names)) != len(names):
            sys.exit(f'{pairs_file}: a {what} is named twice')
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f'{pairs_file}: unparsed line {" ".join(pair)}')
        spare, register = pair
        found = [name for name in registers if name == register or name.startswith(register + '$')]
        if len(found) != 1:
            sys.exit(f'{pairs_file}: register {register} matches {len(found)} flops of the synthesized netlist')
        if spare not in layout_names:
            sys.exit(f'{pairs_file}: {spare} is not a cell of the layout')
        layout_text, count = re.subn(r'^(\s*sg13g2_\w+\s+)' + re.escape(spare) + r'(\s*\()',
                                     lambda m: m.group(1) + '\\' + found[0] + ' ' + m.group(2).lstrip(),
                                     layout_text, flags=re.M)
        if count != 1:
            sys.exit(f'{pairs_file}: {spare} found {count} times in the layout netlist')
        print(f'{spare} takes the name of {found[0]}')
    return layout_text


def run_job(folder, lines):
    open(os.path.join(folder, 'job.yaml'), 'w').write('\n'.join(lines) + '\n')
    result = subprocess.run(['eqcheck', '--config', 'job.yaml'], cwd=folder)
    return result.returncode


def copy_libraries(inputs, folder):
    libraries = []
    for library in LIBRARIES:
        libraries.append(os.path.join(inputs, os.path.basename(library)))
        shutil.copy(library, libraries[-1])
    return [os.path.relpath(library, folder) for library in libraries]


def synthesis_step(folder, synth_text, echo_taps, stages, sources):
    inputs = os.path.join(folder, 'inputs')
    os.makedirs(inputs)
    open(os.path.join(inputs, 'synthesis.v'), 'w').write(synth_text)
    if os.path.isdir(stages):
        shutil.copytree(os.path.realpath(stages), os.path.join(inputs, 'stages'))
    libraries = copy_libraries(inputs, folder)

    reference = [
        'gatesyn', 'ref', '--top', TOP, '-G', f'ECHO_TAPS={echo_taps}', *(f'-D{name}' for name in DEFINES),
        '--remove-port', 'scan_out', '-o', 'inputs/reference.v', '--findings', 'inputs/reference.found',
    ]
    for library in libraries:
        reference += ['--lib', library]
    subprocess.run(reference + sources, cwd=folder, check=True)

    findings = open(os.path.join(inputs, 'reference.found')).read()
    loose = re.search(r'^(x|undriven|full_case|parallel_case)\b', findings, re.M)
    lines = [
        'input_paths:',
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/synthesis.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        'liberty_files: [' + ', '.join(f"'{library}'" for library in libraries) + ']',
        'mode: replace',
        f'golden_x: {"dont_care" if loose else "free"}',
        'coarse_cells: true',
        "clock: ['core_clk', 'hclk']",
        'control_rule: off',
        'constants: {scan_en: 0}',
        'budget_wall_s: 1200',
        'threads: 8',
        'report_json: report.json',
        'log_file: eqcheck.log',
    ]
    if os.path.isdir(os.path.join(inputs, 'stages')):
        lines.append("hints: ['inputs/stages']")
    return run_job(folder, lines)


def layout_step(folder, synth_text, layout_text):
    inputs = os.path.join(folder, 'inputs')
    os.makedirs(inputs)
    open(os.path.join(inputs, 'synthesis.v'), 'w').write(synth_text)
    open(os.path.join(inputs, 'layout.v'), 'w').write(layout_text)
    libraries = copy_libraries(inputs, folder)
    lines = [
        "input_paths: ['inputs/synthesis.v', 'inputs/layout.v']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        'liberty_files: [' + ', '.join(f"'{library}'" for library in libraries) + ']',
        'registers: paired',
        "clock: ['core_clk', 'hclk']",
        'control_rule: off',
        'constants: {scan_en: 0}',
        'budget_wall_s: 600',
        'threads: 8',
        'report_json: report.json',
        'log_file: eqcheck.log',
    ]
    return run_job(folder, lines)


def main():
    arguments = sys.argv[1:]
    pairs = None
    if arguments[:1] == ['--pairs']:
        pairs = arguments[1]
        arguments = arguments[2:]
    netlist, synth_netlist, work, echo_taps, stages = arguments[:5]
    sources = [os.path.realpath(path) for path in arguments[5:]]
    work = os.path.realpath(work)
    shutil.rmtree(work, ignore_errors=True)

    synth_text = without_scan_out(open(synth_netlist).read(), synth_netlist)
    layout_text = without_spares(without_scan_out(open(netlist).read(), netlist), netlist)
    if pairs:
        layout_text = with_pairs(layout_text, synth_text, pairs)

    code = synthesis_step(os.path.join(work, 'synthesis'), synth_text, echo_taps, stages, sources)
    print(f'equivalence, RTL against the synthesized netlist: exit {code}')
    if code != 0:
        sys.exit(code)
    code = layout_step(os.path.join(work, 'layout'), synth_text, layout_text)
    print(f'equivalence, synthesized against the placed netlist: exit {code}')
    sys.exit(code)


if __name__ == '__main__':
    main()
