#!/usr/bin/env python3
"""The echo windows' SRAM schedule check, run on a copy of the RTL that reads on the phase 2 edge."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

MESSAGE = 'capture not two cycles after its read'
EDITS = [
    ('assign sram_enable = phase[1] | phase[3];', 'assign sram_enable = phase[2] | phase[3];'),
    ('assign sram_read = phase[1];', 'assign sram_read = phase[2];'),
]


def fail(text):
    print(f'sram-schedule-bad: {text}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', default='build/bench/schedule_bad', help='scratch folder, emptied first')
    parser.add_argument('--test', default='echo_delays', help='bench run')
    parser.add_argument('--period-ns', default='8.333')
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    shutil.copytree('rtl', work / 'rtl')

    # read moved to the phase 2 edge
    window = work / 'rtl' / 'echo_window.sv'
    text = window.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f'the edit no longer applies to rtl/echo_window.sv, "{old}" is not there once')
        text = text.replace(old, new)
    window.write_text(text)
    print('sram-schedule-bad: the echo windows read on the phase 2 edge in the copy')

    # bench on the copy, built by the bench's own rule
    with open('design.json') as source:
        design = json.load(source)
    files = [str(work / name) if name.startswith('rtl/') else name for name in design['files']]
    environment = dict(os.environ)
    environment.setdefault('PDK_ROOT', '/opt/pdk')
    build = subprocess.run(['make', '--no-print-directory', '-f', 'tb/bench.mk', f'BENCH_DIR={work}',
                            f'BENCH_RTL={" ".join(files)}', 'bench-build'], env=environment)
    binary = work / 'obj' / f'V{design["bench"]["top"]}'
    if build.returncode != 0 or not binary.is_file():
        fail(f'the bench did not build on the copy, see {work}/build.log')

    log = work / f'{args.test}.log'
    with open(log, 'w') as output:
        run = subprocess.run([str(binary), f'+test={args.test}', f'+period_ns={args.period_ns}'],
                             stdout=output, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    caught = [line for line in lines if MESSAGE in line]
    bench_lines = [line for line in lines if not line.startswith('- ')]
    passed = bool(bench_lines) and bench_lines[-1] == 'BENCH PASS'

    if caught and not passed and run.returncode != 0:
        print(f'sram-schedule-bad: the {args.test} run stopped on the schedule check (exit {run.returncode})')
        print(caught[0])
        return
    fail(f'the read on the phase 2 edge went unseen (exit {run.returncode}), see {log}')


if __name__ == '__main__':
    main()
