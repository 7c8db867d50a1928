#!/usr/bin/env python3
"""The RTL's schedule checks, each run on a copy of the RTL that breaks it.

Faults:
  read-phase2  the echo windows read on the phase 2 edge, one cycle before the capture
  sram-clock   the long-reach SRAMs' clock gate stays open, so the macro sees the idle phase 2 edge
  select       the feedforward multipliers' select registers start one phase late
"""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

FAULTS = {
    'read-phase2': ('echo_window.sv', [
        ('assign sram_enable = phase[1] | phase[3];', 'assign sram_enable = phase[2] | phase[3];'),
        ('assign sram_read = phase[1];', 'assign sram_read = phase[2];'),
    ], 'capture not two cycles after its read', 'the echo windows read on the phase 2 edge'),
    'sram-clock': ('echo_window.sv', [
        ('assign sram_clock_enable = sram_enable;', "assign sram_clock_enable = 1'b1;"),
    ], 'clock edge between a read and its capture', 'the SRAM clock gate stays open'),
    'select': ('feedforward_filter.sv', [
        ("        select <= 4'b0001;", "        select <= 4'b0010;"),
    ], 'select register apart from the phase', 'the feedforward selects start in phase 1'),
}


def fail(text):
    print(f'sram-schedule-bad: {text}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--work', default='build/bench/schedule_bad', help='scratch folder, emptied first')
    parser.add_argument('--fault', choices=sorted(FAULTS), default='read-phase2')
    parser.add_argument('--level', default='castlegar_dfe')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--test', default='echo_delays', help='bench run')
    parser.add_argument('--period-ns', default='8.333')
    args = parser.parse_args()

    source, edits, message, told = FAULTS[args.fault]
    work = pathlib.Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    shutil.copytree('rtl', work / 'rtl')

    broken = work / 'rtl' / source
    text = broken.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            fail(f'the edit no longer applies to rtl/{source}, "{old.strip()}" is not there once')
        text = text.replace(old, new)
    broken.write_text(text)
    print(f'sram-schedule-bad: {told} in the copy ({args.level})')

    # bench on the copy, built by the bench's own rule
    with open(args.design) as description:
        design = json.load(description)
    files = [str(work / name) if name.startswith('rtl/') else name for name in design['files']]
    environment = dict(os.environ)
    environment.setdefault('PDK_ROOT', '/opt/pdk')
    build = subprocess.run(['make', '--no-print-directory', '-f', 'tb/bench.mk', f'LEVEL={args.level}',
                            f'BENCH_DIR={work}', f'BENCH_RTL={" ".join(files)}', 'bench-build'], env=environment)
    binary = work / 'obj' / f'V{design["bench"]["top"]}'
    if build.returncode != 0 or not binary.is_file():
        fail(f'the bench did not build on the copy, see {work}/build.log')

    log = work / f'{args.test}.log'
    with open(log, 'w') as output:
        run = subprocess.run([str(binary), f'+test={args.test}', f'+period_ns={args.period_ns}'],
                             stdout=output, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    caught = [line for line in lines if message in line]
    bench_lines = [line for line in lines if not line.startswith('- ')]
    passed = bool(bench_lines) and bench_lines[-1] == 'BENCH PASS'

    if caught and not passed and run.returncode != 0:
        print(f'sram-schedule-bad: the {args.test} run stopped on the check (exit {run.returncode})')
        print(caught[0])
        return
    fail(f'{told}, and it went unseen (exit {run.returncode}), see {log}')


if __name__ == '__main__':
    main()
