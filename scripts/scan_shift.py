#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of the final netlist in gate-level simulation."""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, Lef, scan_chains  # noqa: E402

PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;')
CHAINS = 9
PERIOD_NS = 40
EXTRA_CYCLES = 64
Q_DELAY_NS = 0.1


def ports(netlist):
    found = {}
    with open(netlist) as text:
        for line in text:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                found[name] = (direction, int(high) - int(low) + 1 if high else 1)
            elif re.match(r'^\s*(wire|assign|sg13g2_|RM_)', line):
                break
    return found


def cell_models(source, target):
    """A copy of the kit's cell models for a zero-delay simulation: no timing
    checks, inputs taken straight, and the outputs of flip-flops a little late,
    so that a register behind a deeper branch of the clock tree still samples
    the value from before the edge."""
    text = open(source).read()
    text = re.sub(r'^\s*specify\b.*?^\s*endspecify\b', '', text, flags=re.S | re.M)
    text = text.replace('delayed_', '')
    modules = re.split(r'(?=^module\s)', text, flags=re.M)
    for index, module in enumerate(modules):
        name = re.match(r'module\s+(\w+)', module)
        if name and re.match(r'sg13g2_s?df', name.group(1)):
            modules[index] = re.sub(r'\bbuf\s*\((Q|Q_N)\s*,', rf'buf #{Q_DELAY_NS} (\1,', module)
    with open(target, 'w') as out:
        out.write('`timescale 1ns/10ps\n' + ''.join(modules))


def bench(path, top, ports_found, cycles, stimulus, observed):
    lines = ['`timescale 1ns/10ps', 'module scan_tb;']
    held = {'core_rst_n': 1, 'hresetn': 1, 'scan_mode': 1, 'scan_en': 1}
    connections = []
    for name, (direction, width) in ports_found.items():
        kind = 'reg' if direction == 'input' else 'wire'
        lines.append(f'  {kind} [{width - 1}:0] {name};')
        connections.append(f'.{name}({name})')
    lines += [f'  {top} dut ({", ".join(connections)});',
              f'  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];',
              '  integer cycle, out;',
              '  initial begin',
              f'    $readmemb("{stimulus}", pattern);',
              f'    out = $fopen("{observed}", "w");']
    for name, (direction, width) in ports_found.items():
        if direction == 'input':
            lines.append(f"    {name} = {held.get(name, 0)};")
    lines += [f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
              f'      #{PERIOD_NS // 4} scan_in = pattern[cycle];',
              f'      #{PERIOD_NS // 4} core_clk = 1; hclk = 1;',
              f'      #{PERIOD_NS // 4} $fdisplay(out, "%b", scan_out);',
              f'      #{PERIOD_NS // 4} core_clk = 0; hclk = 0;',
              '    end',
              '    $fclose(out);',
              '    $finish;',
              '  end',
              'endmodule', '']
    open(path, 'w').write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('--top', default='castlegar_dfe', help="the netlist's top module")
    parser.add_argument('--def', dest='def_file', required=True, help='the layout, whose chains set the expected lengths')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--cells', required=True, help="the kit's cell models")
    parser.add_argument('--models', action='append', default=[], help='primitives and SRAM models')
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.def_file, args.cells, *args.lef, *args.models]:
        if not os.path.isfile(path):
            sys.exit(f'no file {path}')
    os.makedirs(args.work, exist_ok=True)

    misses = []
    layout = Def(args.def_file)
    orders, _ = scan_chains(layout, Lef(args.lef), misses.append)
    if len(orders) != CHAINS:
        misses.append(f'{len(orders)} chains traced in the layout, not {CHAINS}')
    lengths = {chain: len(order) for chain, order in orders.items()}

    found = ports(args.netlist)
    for name in ('scan_in', 'scan_out', 'scan_en', 'scan_mode', 'core_clk', 'hclk'):
        if name not in found:
            sys.exit(f'{args.netlist}: no port {name}')

    cycles = max(lengths.values(), default=0) + EXTRA_CYCLES
    draw = random.Random(args.seed)
    pattern = [[draw.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    stimulus = os.path.join(args.work, 'pattern.mem')
    observed = os.path.join(args.work, 'scan_out.txt')
    with open(stimulus, 'w') as out:
        for bits in pattern:
            out.write(''.join(str(bit) for bit in reversed(bits)) + '\n')
    if os.path.exists(observed):
        os.remove(observed)

    cells = os.path.join(args.work, 'cells.v')
    cell_models(args.cells, cells)
    tb = os.path.join(args.work, 'scan_tb.v')
    bench(tb, args.top, found, cycles, stimulus, observed)
    binary = os.path.join(args.work, 'scan_tb.vvp')
    log = os.path.join(args.work, 'simulation.log')
    with open(log, 'w') as out:
        built = subprocess.run(['iverilog', '-g2012', '-DFUNCTIONAL', '-o', binary, '-s', 'scan_tb', tb, cells,
                                *args.models, args.netlist], stdout=out, stderr=subprocess.STDOUT)
        if built.returncode:
            sys.exit(f'the netlist did not compile; see {log}')
        ran = subprocess.run(['vvp', '-n', binary], stdout=out, stderr=subprocess.STDOUT)
    if ran.returncode or not os.path.exists(observed):
        sys.exit(f'the simulation stopped (exit {ran.returncode}); see {log}')

    # After edge k the chain's last register holds the bit shifted in before
    # edge k - length + 1.
    rows = [line.strip() for line in open(observed) if line.strip()]
    if len(rows) != cycles:
        sys.exit(f'{observed}: {len(rows)} samples, not {cycles}')
    print(f'{"chain":>5} {"registers":>9} {"shifted":>8}  result')
    for chain in range(CHAINS):
        length = lengths.get(chain)
        if not length:
            continue
        outputs = [row[CHAINS - 1 - chain] for row in rows]
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if outputs[cycle] != str(pattern[cycle - length + 1][chain])]
        # A chain of another length shows where the pattern does come out
        seen = next((delay for delay in range(1, cycles - EXTRA_CYCLES // 2)
                     if all(outputs[cycle] == str(pattern[cycle - delay + 1][chain]) for cycle in range(delay - 1, cycles))), None)
        result = 'pass' if not wrong else f'{len(wrong)} wrong bits, first after edge {wrong[0] + 1}' + (
            f'; the pattern comes out after {seen} registers' if seen else '')
        print(f'{chain:5d} {length:9d} {cycles - length + 1:8d}  {result}')
        if wrong:
            misses.append(f'chain {chain}: {result}')
    for text in misses:
        print(f'MISS {text}')
    print(f'scan shift: {len(misses)} misses')
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
