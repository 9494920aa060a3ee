#!/usr/bin/env python3
"""Worst slack and Fmax of every clock, seed by seed, for two routed variants of the design."""
import argparse
import glob
import os
import re
import sys

CLOCK_ROW = re.compile(r'^\| (\S+) \| [^|]+ \| ([0-9.]+) \| ([0-9.]+) \| (-?[0-9.]+) \|$')
UTILISATION_ROW = re.compile(r'^\| (LUT4|FF|DP16KD) \| (\d+) \| \d+ \|$')


def read_report(path):
    clocks = {}
    resources = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = CLOCK_ROW.match(line)
            if match:
                clocks[match.group(1)] = (float(match.group(3)), float(match.group(4)))
                continue
            match = UTILISATION_ROW.match(line)
            if match:
                resources[match.group(1)] = int(match.group(2))
    if not clocks or not resources:
        raise ValueError(f'{path}: no clock or utilisation table')
    return clocks, resources


def seeds_of(folder):
    found = {}
    for report in sorted(glob.glob(os.path.join(folder, 'seed-*', 'report.md'))):
        seed = int(os.path.basename(os.path.dirname(report)).split('-')[1])
        found[seed] = read_report(report)
    if not found:
        raise ValueError(f'{folder}: no seed reports')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('built', help='place and route folder of the design as built')
    parser.add_argument('removed', help='place and route folder of the variant with the taps removed')
    args = parser.parse_args()
    try:
        built = seeds_of(args.built)
        removed = seeds_of(args.removed)
    except (OSError, ValueError) as error:
        print(f'compare_variants: {error}', file=sys.stderr)
        return 1
    seeds = sorted(set(built) & set(removed))
    missing = sorted(set(built) ^ set(removed))
    if not seeds:
        print('compare_variants: no seed routed in both variants', file=sys.stderr)
        return 1
    clocks = sorted(set().union(*(built[seed][0].keys() for seed in seeds)))
    print('| Clock | Seed | Fmax with taps (MHz) | Fmax without (MHz) | Slack with (ns) | Slack without (ns) |')
    print('|---|---|---|---|---|---|')
    for clock in clocks:
        for seed in seeds:
            with_taps = built[seed][0].get(clock)
            without = removed[seed][0].get(clock)
            if with_taps is None or without is None:
                print(f'compare_variants: clock {clock} missing on seed {seed}', file=sys.stderr)
                return 1
            print(f'| {clock} | {seed} | {with_taps[0]:.2f} | {without[0]:.2f} | {with_taps[1]:.2f} | {without[1]:.2f} |')
    print()
    print('| Resource | With taps | Without |')
    print('|---|---|---|')
    for resource in ('LUT4', 'FF', 'DP16KD'):
        print(f'| {resource} | {built[seeds[0]][1][resource]} | {removed[seeds[0]][1][resource]} |')
    if missing:
        print(f'\nSeeds routed in one variant only: {", ".join(map(str, missing))}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
