#!/usr/bin/env python3
"""Proves a layout netlist equal to the RTL with eqcheck, in functional mode.

    equivalence.py NETLIST WORK_DIR ECHO_TAPS STAGES FILE..

gatesyn writes the reference from the RTL without scan_out, which the RTL
ties low and the layout drives from the chains. The netlist is copied with
scan_out made an inner wire, and scan_en is held low, so the chains are out
of the comparison. eqcheck refuses paths through symbolic links and inputs
in its working folder, so it runs in the real folder with its inputs one
level below.
"""

import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ['FLOW_HOME'], 'platforms/ihp-sg13g2')
SRAM_VIEWS = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_sram')
LIBRARIES = [os.path.join(PLATFORM, 'lib/sg13g2_stdcell_slow_1p08V_125C.lib'),
             os.path.join(SRAM_VIEWS, 'lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib')]


def without_scan_out(source, target):
    text = open(source).read()
    text = re.sub(r'(module\s+castlegar_dfe\s*\()([^;]*)\);',
                  lambda m: m.group(1) + ', '.join(p.strip() for p in m.group(2).split(',') if p.strip() != 'scan_out') + ');',
                  text, count=1, flags=re.S)
    text, count = re.subn(r'^(\s*)output(\s+\[8:0\]\s+scan_out\s*;)', r'\1wire\2', text, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no scan_out port to take off')
    open(target, 'w').write(text)


def main():
    netlist, work, echo_taps, stages = sys.argv[1:5]
    sources = [os.path.realpath(path) for path in sys.argv[5:]]
    work = os.path.realpath(work)
    inputs = os.path.join(work, 'inputs')
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    without_scan_out(netlist, os.path.join(inputs, 'layout.v'))
    if os.path.isdir(stages):
        shutil.copytree(os.path.realpath(stages), os.path.join(inputs, 'stages'))
    libraries = []
    for library in LIBRARIES:
        libraries.append(os.path.join(inputs, os.path.basename(library)))
        shutil.copy(library, libraries[-1])

    reference = [
        'gatesyn', 'ref', '--top', 'castlegar_dfe', '-G', f'ECHO_TAPS={echo_taps}',
        '--remove-port', 'scan_out', '-o', 'inputs/reference.v', '--findings', 'inputs/reference.found',
    ]
    for library in libraries:
        reference += ['--lib', os.path.relpath(library, work)]
    subprocess.run(reference + sources, cwd=work, check=True)

    findings = open(os.path.join(inputs, 'reference.found')).read()
    loose = re.search(r'^(x|undriven|full_case|parallel_case)\b', findings, re.M)
    lines = [
        'input_paths:',
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/layout.v', 'inputs/reference.v.boxes']",
        "verilog_design1_top: 'castlegar_dfe'",
        "verilog_design2_top: 'castlegar_dfe'",
        'liberty_files: [' + ', '.join(f"'{os.path.relpath(library, work)}'" for library in libraries) + ']',
        'mode: replace',
        f'golden_x: {"dont_care" if loose else "free"}',
        'coarse_cells: true',
        "clock: ['core_clk', 'hclk']",
        'control_rule: off',
        'constants: {scan_en: 0}',
        'budget_wall_s: 7200',
        'threads: 8',
        'report_json: report.json',
        'log_file: eqcheck.log',
    ]
    if os.path.isdir(os.path.join(inputs, 'stages')):
        lines.append("hints: ['inputs/stages']")
    open(os.path.join(work, 'job.yaml'), 'w').write('\n'.join(lines) + '\n')
    result = subprocess.run(['eqcheck', '--config', 'job.yaml'], cwd=work)
    sys.exit(result.returncode)


if __name__ == '__main__':
    main()
