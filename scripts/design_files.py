#!/usr/bin/env python3
"""Rewrites the source lists of design.json and designs/*.json from rtl/ and tb/.

Packages come first, castlegar_pkg.sv ahead of the others, then every other
file in name order. Only files that git tracks are listed. Both levels build
from the same sources, so every design file gets the same lists. The bench
runs are those that the bench's make include names.
"""

import glob
import json
import os
import re
import subprocess


def tracked(folder):
    names = subprocess.run(['git', 'ls-files', f'{folder}/*.sv'], capture_output=True, text=True, check=True)
    return sorted(names.stdout.split())


def ordered(files, first):
    packages = [name for name in files if name.endswith('_pkg.sv')]
    packages.sort(key=lambda name: (name != first, name))
    return packages + [name for name in files if name not in packages]


def bench_runs():
    if not os.path.exists('tb/bench.mk'):
        return None
    text = open('tb/bench.mk').read().replace('\\\n', ' ')
    runs = re.search(r'^BENCH_RUNS\s*\??=\s*(.*)$', text, re.M)
    return runs.group(1).split() if runs else None


def main():
    rtl = ordered(tracked('rtl'), 'rtl/castlegar_pkg.sv')
    bench = ordered(tracked('tb'), '')
    runs = bench_runs()
    for path in ['design.json'] + sorted(glob.glob('designs/*.json')):
        with open(path) as text:
            design = json.load(text)
        design['files'] = rtl
        design['bench']['files'] = bench
        if runs:
            design['bench']['plusargs'] = [f'+test={name}' for name in runs]
        with open(path, 'w') as out:
            json.dump(design, out, indent=2)
            out.write('\n')
        print(f'{path}: {len(rtl)} RTL files, {len(bench)} bench files, {len(design["bench"]["plusargs"])} runs')


if __name__ == '__main__':
    main()
