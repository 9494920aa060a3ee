#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys

GROUPS = [
    ('label and start logic', r'^subsystem\.capture\[{n}\]\.front_end_capture\.(label|start|sample_aligned)'),
    ('capture unit without taps', r'^subsystem\.capture\[{n}\]\.front_end_capture\.(?!trace\.)'),
    ('tap registers', r'^subsystem\.capture\[{n}\]\.front_end_capture\.trace\.'),
    ('trace FIFO, all cells', r'^subsystem\.trace\.crossing\[{n}\]\.'),
    ('trace FIFO, write side', r'^subsystem\.trace\.crossing\[{n}\]\.fifo\.(write|read_pointer_sync|read_held)'),
    ('trace FIFO, storage', r'^subsystem\.trace\.crossing\[{n}\]\.fifo\.(entries|storage)'),
]


def location(cell):
    bel = cell['attributes'].get('NEXTPNR_BEL') or cell['attributes'].get('BEL')
    match = re.match(r'X(\d+)/Y(\d+)/', bel or '')
    return (int(match.group(1)), int(match.group(2))) if match else None


def main():
    parser = argparse.ArgumentParser(description='Median placement of the capture and trace cells of a front end')
    parser.add_argument('routed', nargs='+')
    parser.add_argument('--front-end', type=int, default=0)
    args = parser.parse_args()
    print('| Routed netlist | Group | Cells | Median X | Median Y |')
    print('|---|---|---|---|---|')
    for path in args.routed:
        with open(path) as handle:
            cells = next(iter(json.load(handle)['modules'].values()))['cells']
        for name, pattern in GROUPS:
            pattern = re.compile(pattern.format(n=args.front_end))
            found = [location(cell) for key, cell in cells.items() if pattern.match(key)]
            if None in found:
                print(f'unplaced cell in group {name} of {path}', file=sys.stderr)
                return 1
            if not found:
                print(f'| {path} | {name} | 0 | - | - |')
                continue
            print(f'| {path} | {name} | {len(found)} | {statistics.median(x for x, _ in found):g} | '
                  f'{statistics.median(y for _, y in found):g} |')
    return 0


if __name__ == '__main__':
    sys.exit(main())
