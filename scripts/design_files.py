#!/usr/bin/env python3
"""Rewrites the source lists of design.json from rtl/ and tb/.

Packages come first, castlegar_pkg.sv ahead of the others, then every other
file in name order. Only files that git tracks are listed. The bench runs
are those that the bench's make include names.
"""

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


def main():
    with open('design.json') as text:
        design = json.load(text)
    design['files'] = ordered(tracked('rtl'), 'rtl/castlegar_pkg.sv')
    design['bench']['files'] = ordered(tracked('tb'), '')
    if os.path.exists('tb/bench.mk'):
        text = open('tb/bench.mk').read().replace('\\\n', ' ')
        runs = re.search(r'^BENCH_RUNS\s*\??=\s*(.*)$', text, re.M)
        if runs:
            design['bench']['plusargs'] = [f'+test={name}' for name in runs.group(1).split()]
    with open('design.json', 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')
    print(f'{len(design["files"])} RTL files, {len(design["bench"]["files"])} bench files')


if __name__ == '__main__':
    main()
